# nbic_top global and detailed routing, with repair on the routes

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/vt_cap.tcl
source $flow_dir/top/repair.tcl

set ::clock_tree_built 1
set tile_views $build_dir/../$tile_cell/views
read_kit_lef
read_lef $tile_views/$tile_cell.lef
read_kit_corners
read_liberty -corner slow $tile_views/${tile_cell}_slow.lib
read_liberty -corner fast $tile_views/${tile_cell}_fast.lib
read_stage cts
set_extraction_rules_file $extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Global route, which stops on overflow
global_route {*}[run_hook global_route_options] -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
set report_stage global_route_first
source $flow_dir/report.tcl

# Repair on the global routes, in both modes from the slew repair on
# The slew repair keeps a margin of each limit in hand, since the detailed routes came out later than
# the global ones: test_mode's tree reached 350 ps at a buffer input at SS against the libraries'
# 320 ps (sign-off of the top's layout at commit 57a8199), where the global routes had kept it within.
global_route -start_incremental
repair_design_with_test_mode -slew_margin $route_slew_margin
strengthen_test_mode_tree $test_mode_buffer
add_capture_mode
set_extraction_rules_file $extraction_rules
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
repair_timing -setup
cap_slvt_share $slvt_cap
repair_hold -allow_setup_violations
repair_timing -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set report_stage global_route
source $flow_dir/report.tcl

# Detailed route and repair on extracted wires
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit
call_hook repair_routes -setup_margin $routed_setup_margin -extraction_rules $extraction_rules \
  -drc_report $report_dir/route_drc.rpt -skip_hold

# Hold on the routes goes by the libraries' hold times, as in the earlier stages. The negative setup
# margin keeps this pass from trading the setup that the pass before won.
run_hook before_hold_repair
unset_dont_use $hold_cells
call_hook repair_routes -hold_margin $hold_margin -setup_margin -20 -extraction_rules $extraction_rules \
  -drc_report $report_dir/route_drc.rpt
set_dont_use $hold_cells
run_hook after_hold_repair
set markers [call_hook mend_route_markers]
check_placement

write_stage route
extract_parasitics -ext_model_file $extraction_rules -for_timing
set report_stage route
source $flow_dir/report.tcl
set drc [open $report_dir/route_metrics.txt a]
puts $drc "router_violations $markers"
puts $drc "wiring_faults [call_hook count_wiring_faults]"
close $drc

# nbic_tile global and detailed routing, with repair on the routes

source [file dirname [info script]]/../common.tcl
source $flow_dir/tile/settings.tcl

set ::clock_tree_built 1
read_kit_lef
read_kit_corners
read_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $extraction_rules

# Global route, which stops on overflow
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set report_stage global_route
source $flow_dir/report.tcl

# Detailed route and repair on extracted wires
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit
unset_dont_use $hold_cells
call_hook repair_routes -setup_margin $routed_setup_margin -extraction_rules $extraction_rules \
  -drc_report $report_dir/route_drc.rpt
set_dont_use $hold_cells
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

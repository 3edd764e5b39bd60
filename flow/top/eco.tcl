# nbic_top timing ECO on the routed layout

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/flat_reading.tcl
source $flow_dir/vt_cap.tcl
source $flow_dir/top/repair.tcl
source $flow_dir/top/tile_clock.tcl

set ::clock_tree_built 1
set ::flat_input_budgets 1
set tile_views $build_dir/../$tile_cell/views
read_kit_lef
read_lef $tile_views/$tile_cell.lef
read_kit_corners
read_tile_timing {slow fast}
read_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Port budgets count from the mean arrival of the tree, so the constraints are read again once the
# routed wires are extracted.
extract_parasitics -ext_model_file $extraction_rules -for_timing
add_capture_mode
set_extraction_rules_file $extraction_rules
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -ext_model_file $extraction_rules -for_timing
set report_stage eco_before
source $flow_dir/report.tcl

# Tile clock balance
# The routes moved the tile tree's pins apart by 36 to 68 ps at SS, and no estimate before them
# foretold it, so the tree is balanced once more on the extracted routes.
global_route -start_incremental
strengthen_slow_clock_leaves $clock_leaf_slew_limit $clock_root_buffer
plan_tile_clocks
plan_fabric_feed
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit
extract_parasitics -ext_model_file $extraction_rules -for_timing
# The core's delay buffers move the mean arrival that the port budgets count from, so they are read again.
add_capture_mode
set_extraction_rules_file $extraction_rules
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "tile clock tree after the balance:"
report_tile_clocks
report_fabric_branch

# The ECO reads setup and hold by the libraries' tables alone, as hold repair does.
run_hook before_hold_repair

# Hold cells that setup cannot afford
# Hold repair before the routes put up to five delay cells (336 ps at SS) on sample inputs that had
# 80 ps of hold to spare at FF once routed, and setup repair keeps such cells. On each end within the
# setup margin, the cells of its worst hold path go, one behind the other, while its hold slack less
# their delays stays over the hold margin. Port buffers and cells that drive more than one pin stay.
# Hold repair also strings plain buffers, named hold*: eight of them left a scan input into tile 2
# 5 ps short of setup at SS with 175 ps of hold to spare at FF.
# The ends at the tiles' boundary are read as flat timing reads them (flat_reading.tcl), so that an
# end into a tile is judged on its flat figures here too.
set block [ord::get_db_block]
set trimmed {}
foreach setup_path [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
  set end [get_property $setup_path endpoint]
  set hold_path [lindex [find_timing_paths -path_delay min -to $end] 0]
  set spare [expr {[get_property $hold_path slack] - $eco_hold_margin}]
  set input_arrival ""
  foreach point [get_property $hold_path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || $input_arrival eq ""} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] && !([string match BUF* $master] && [string match hold* [$inst getName]])} {
      continue
    }
    set delay [expr {[get_property $point arrival] - $input_arrival}]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$input_net getBTerms]] || [llength [$output_net getITerms]] != 2
        || [$inst getName] in $trimmed || $delay > $spare} {
      continue
    }
    lappend trimmed [$inst getName]
    set spare [expr {$spare - $delay}]
  }
}
puts "hold cells taken out: [llength $trimmed]"
if {[llength $trimmed]} {
  global_route -start_incremental
  remove_buffers {*}$trimmed
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}

# Setup and hold in one repair, with the delay cells let in
unset_dont_use $hold_cells
call_hook repair_routes -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extraction_rules $extraction_rules -drc_report $report_dir/eco_drc.rpt
set_dont_use $hold_cells
run_hook after_hold_repair
set markers [call_hook mend_route_markers]
check_placement

write_stage eco
extract_parasitics -ext_model_file $extraction_rules -for_timing
set report_stage eco
source $flow_dir/report.tcl
set drc [open $report_dir/eco_metrics.txt a]
puts $drc "router_violations $markers"
puts $drc "wiring_faults [call_hook count_wiring_faults]"
close $drc

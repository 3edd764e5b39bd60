# nbic_top placement: global placement, scan stitching, repair and legalization

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/vt_cap.tcl

set tile_views $build_dir/../$tile_cell/views
read_kit_lef
read_lef $tile_views/$tile_cell.lef
read_kit_liberty $corner
read_liberty $tile_views/${tile_cell}_$view_corner.lib
read_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $placement_density

set chain_ports {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains $chain_ports $scan_axis $first_stage_pattern $lockup_cell $report_dir/scan_chains.txt

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

repair_timing -setup
cap_slvt_share $slvt_cap
detailed_placement
optimize_mirroring
check_placement

write_stage place
source $flow_dir/report.tcl

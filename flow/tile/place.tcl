# nbic_tile placement: global placement, scan stitching, repair and legalization

source [file dirname [info script]]/../common.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/vt_cap.tcl
source $flow_dir/spares.tcl

read_kit_lef
read_kit_liberty $corner
read_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $placement_density

# Spares go in once the cells are legal, so that their cover reads the cells' own places.
detailed_placement
place_spare_groups $spare_reach $spare_control_reach $spare_regions $spare_limit $report_dir/spares.txt

set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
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

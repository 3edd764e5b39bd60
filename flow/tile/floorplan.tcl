# nbic_tile floorplan: die, scan flops, pins, taps and grid

source [file dirname [info script]]/../common.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/scan_swap.tcl

read_kit_lef
read_kit_liberty $corner
read_verilog $build_dir/synth.v
link_design $design
read_constraints $project_dir/constraints/${design}_impl.sdc

# Side from the netlist area after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0
set scan_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_.*)$} [$master getName] -> variant]} {
    set master [$db findMaster SDFH$variant]
  }
  set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set scan_area [expr {$scan_area / double($dbu * $dbu)}]
set final_area [expr {$scan_area * (1.0 + $growth_after_placement)}]
set sized_side [expr {ceil(sqrt($final_area / $final_utilization) / $side_step) * $side_step + 2 * $core_margin}]
# The outline was fixed at RTL freeze; the area estimate only reports against it.
set side $tile_side
set core_side [expr {$side - 2 * $core_margin}]
puts [format "tile: %.0f um2 of cells, %.0f after scan, %.0f expected final, side %.2f um (%.2f um by the estimate, %.1f%% expected utilization)" \
  $cell_area $scan_area $final_area $side $sized_side [expr {100.0 * $final_area / ($core_side * $core_side)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin [expr {$side - $core_margin}] [expr {$side - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

swap_scan_flops $scan_exclude

source $flow_dir/tile/pins.tcl

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

source $flow_dir/tile/grid.tcl

write_stage floorplan
report_design_area

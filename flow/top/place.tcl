# nbic_top placement: global placement, scan stitching, repair and legalization

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/vt_cap.tcl
source $flow_dir/spares.tcl

set tile_views $build_dir/../$tile_cell/views
read_kit_lef
read_lef $tile_views/$tile_cell.lef
read_kit_liberty $corner
read_liberty $tile_views/${tile_cell}_$view_corner.lib
read_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Tile scan enables
# The tiles' scan_en pins get a net of their own behind one buffer at the port. On the shared net they
# hang at the far leaves of a tree of some 13,000 top flops and arrive late. The buffer is kept through
# placement, which would otherwise take it out as a netlist buffer.
set tile_enables {}
foreach cell [get_cells -filter "ref_name == $tile_cell" *] {
  lappend tile_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == scan_en"]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_pin [$block findBTerm scan_en]
set enable_box [$enable_pin getBBox]
set tile_enable_buffer [insert_buffer -buffer_cell $port_buffer -load_pins $tile_enables \
  -buffer_name tile_scan_en -net_name tile_scan_en \
  -location [list [expr {double([$enable_box xMin]) / $dbu}] $core_margin]]
set_dont_touch [get_cells [$tile_enable_buffer getName]]

# Tile bus return
# The gates of the return OR, which the floorplan holds at the centre, keep the form that synthesis
# gave them, four tiles to a gate. Rebuilt by repair, the OR was chained from tile 7 through the west
# end of the strip on its way to the centre, with 1,150 um of wire over 490 um of distance.
set return_gates {}
foreach inst [[$block findGroup tile_arbiter] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    lappend return_gates [get_cells [string map {\\ ""} [$inst getName]]]
  }
}
set_dont_touch $return_gates

global_placement -timing_driven -density $placement_density

# Spares go in once the cells are legal, so that their cover reads the cells' own places.
# The north margin holds only the output buffers at this point, and the clock leaves and slew buffers
# of its own spare flops come later, anywhere along it, so its rows are covered in full.
detailed_placement
set tiles_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    set tiles_top [expr {max($tiles_top, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
set north_margin_box [list 0 [expr {double($tiles_top) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
  [expr {double([$die yMax]) / $dbu}]]
place_spare_groups $spare_reach $spare_control_reach $spare_regions $spare_limit $report_dir/spares.txt \
  [list $north_margin_box]

set chain_ports {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains $chain_ports $scan_axis $first_stage_pattern $lockup_cell $report_dir/scan_chains.txt

# Long nets
# A net whose pins span more than the set length after global placement is routed on the two highest
# signal layers, which have about a third of the resistance of the average that estimates use. Repair
# then buffers it for those layers, and the nets behind its new buffers keep the assignment.
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span > $long_net_span} {
    lappend long_nets [string map {\\ ""} [$net getName]]
  }
}
puts "long nets: [llength $long_nets] over $long_net_span um, routed on $long_net_layers"
call_hook keep_on_layers $long_net_layers [get_nets $long_nets]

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

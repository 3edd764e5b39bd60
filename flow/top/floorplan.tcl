# nbic_top floorplan: outline, tiles, SRAMs, scan flops, regions, pins, taps and grid

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/scan_swap.tcl

set tile_views $build_dir/../$tile_cell/views
read_kit_lef
read_lef $tile_views/$tile_cell.lef
read_kit_liberty $corner
read_liberty $tile_views/${tile_cell}_$view_corner.lib
read_verilog $build_dir/synth.v
link_design $design
read_constraints $project_dir/constraints/${design}_impl.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Outline from the tile side
set tile_master [$db findMaster $tile_cell]
set tile_side [expr {double([$tile_master getWidth]) / $dbu}]
set sram_height 0.0
foreach cell $sram_masters {
  set sram_height [expr {max($sram_height, double([[$db findMaster $cell] getHeight]) / $dbu)}]
}
set least_strip [expr {$sram_height + 2 * $sram_halo + $least_strip_rows}]
set least_height [expr {$least_strip + $tile_halo + $core_margin + $north_margin + $tile_side}]
set row_width [expr {$tiles * $tile_side + ($tiles - 1) * $channel}]
set side_margin [expr {max($least_side_margin, ($aspect_ratio * $least_height - $row_width) / 2)}]
set die_width [snap_up [expr {$row_width + 2 * $side_margin}] 1.08]
set side_margin [expr {($die_width - $row_width) / 2}]
set die_height [snap_up [expr {$die_width / $aspect_ratio}] 1.08]
set tile_bottom [snap [expr {$die_height - $north_margin - $tile_side}] 0.54]
set strip_top [expr {$tile_bottom - $tile_halo}]
puts [format "top: die %.2f x %.2f um, tile side %.2f, side margins %.2f, strip %.2f um tall" \
  $die_width $die_height $tile_side $side_margin [expr {$strip_top - $core_margin}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/top/macros.tcl

swap_scan_flops $scan_exclude

source $flow_dir/top/regions.tcl

source $flow_dir/top/pins.tcl

# Row pieces too short for a tap, as in the channels between tiles, are dropped.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $short_row

source $flow_dir/top/grid.tcl

write_stage floorplan
report_design_area

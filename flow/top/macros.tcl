# nbic_top macro placement: tiles in a row along the north, SRAMs in the strip's middle half

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc instances_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return $found
}

# Lower left corner at x y in microns, whatever the orientation
proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation \
    [expr {2 * round($x * $dbu) - [$box xMin]}] \
    [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Tiles, on a pitch rounded down so that no channel exceeds its width
# The tiles' pins sit on M5 tracks of their own, 0.012 um past a multiple of 0.048 um, so each tile
# starts on a multiple of 0.432 um, which is a whole number of both placement sites and M5 tracks.
# Off that grid the router finds no way into the pins.
set tile_grid 0.432
set tile_pitch [expr {floor(($tile_side + $channel) / $tile_grid) * $tile_grid}]
set tile_x {}
foreach inst [instances_of $tile_cell] {
  regexp {g_tile\[([0-9]+)\]} [plain_name $inst] -> index
  set x [expr {[snap $side_margin $tile_grid] + $index * $tile_pitch}]
  dict set tile_x $index $x
  place_at $inst $x $tile_bottom R0
}
if {[dict size $tile_x] != $tiles} {
  error "found [dict size $tile_x] tiles, expected $tiles"
}

# SRAMs, each group spread evenly over its quarter with pins towards the centre
set sram_by_name [dict create]
foreach cell $sram_masters {
  foreach inst [instances_of $cell] {
    dict set sram_by_name [plain_name $inst] $inst
  }
}

# The SRAMs' pins lie on M4 tracks, so each SRAM starts on a multiple of 2.16 um, a whole number of
# rows and of M4 tracks.
set sram_grid 2.16

proc spread {names left right orient} {
  global sram_by_name strip_top sram_halo sram_grid dbu
  set widths 0.0
  foreach name $names {
    set master [[dict get $sram_by_name $name] getMaster]
    set widths [expr {$widths + double([$master getWidth]) / $dbu}]
  }
  set gap [expr {($right - $left - $widths) / [llength $names]}]
  set x [expr {$left + $gap / 2}]
  foreach name $names {
    set inst [dict get $sram_by_name $name]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {floor(($strip_top - $sram_halo - $height) / $sram_grid) * $sram_grid}]
    place_at $inst [snap $x 0.108] $y $orient
    set x [expr {$x + double([$master getWidth]) / $dbu + $gap}]
  }
}

set centre [expr {$die_width / 2}]
spread $west_srams [dict get $tile_x 2] [expr {$centre - $channel / 2}] MY
spread $east_srams [expr {$centre + $channel / 2}] [expr {[dict get $tile_x 5] + $tile_side}] R0

# The delay line's register file draws its 5 mW on a third of a large SRAM's area, the densest load
# of the strip, so it moves to sit midway between a VDD and a VSS bump column, which then share its
# current over equal distances. Bump columns lie at odd multiples of half the bump pitch.
set inst [dict get $sram_by_name $dense_sram]
set box [$inst getBBox]
set width [expr {double([$box getDX]) / $dbu}]
set middle [expr {round((double([$box xMin]) / $dbu + $width / 2) / $bump_pitch) * $bump_pitch}]
$inst setPlacementStatus PLACED
place_at $inst [snap [expr {$middle - $width / 2}] 0.108] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]

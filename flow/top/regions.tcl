# nbic_top placement regions: each tile's bus stage under its control pins, each March engine at its SRAM

# Registers by name, gathered once
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    lappend registers [plain_name $inst] $inst
  }
}

proc registers_under {prefix} {
  global registers
  set found {}
  foreach {name inst} $registers {
    if {[string first $prefix $name] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc area_of {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# One region and group from a list of boxes in microns
proc make_region {name boxes insts} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d registers, %.1f um2 in %d boxes" $name [llength $insts] [area_of $insts] [llength $boxes]]
}

# SRAM outlines with their halos, as x ranges
set blocked {}
foreach cell $sram_masters {
  foreach inst [instances_of $cell] {
    set box [$inst getBBox]
    lappend blocked [list [expr {double([$box xMin]) / $dbu - $sram_halo}] [expr {double([$box xMax]) / $dbu + $sram_halo}]]
  }
}

# Parts of a span that no SRAM halo covers
proc free_parts {from to} {
  global blocked
  set parts [list [list $from $to]]
  foreach cut $blocked {
    lassign $cut cut_from cut_to
    set kept {}
    foreach part $parts {
      lassign $part left right
      if {$cut_to <= $left || $cut_from >= $right} {
        lappend kept $part
        continue
      }
      if {$cut_from > $left} {
        lappend kept [list $left $cut_from]
      }
      if {$cut_to < $right} {
        lappend kept [list $cut_to $right]
      }
    }
    set parts $kept
  }
  return $parts
}

# Bus stages
# A band along the top of the strip under the tile's control pins, deep enough for the stage's
# registers at the region density, and split around any SRAM below it.
set row_height 0.27
for {set index 0} {$index < $tiles} {incr index} {
  set insts [registers_under "g_tile\[$index\].u_bus_stage."]
  lassign $control_span from to
  set x [dict get $tile_x $index]
  set parts [free_parts [expr {$x + $from * $tile_side}] [expr {$x + $to * $tile_side}]]
  set width 0.0
  foreach part $parts {
    set width [expr {$width + [lindex $part 1] - [lindex $part 0]}]
  }
  set depth [expr {ceil([area_of $insts] / $region_density / $width / $row_height) * $row_height}]
  set boxes {}
  foreach part $parts {
    lappend boxes [list [lindex $part 0] [expr {$strip_top - $depth}] [lindex $part 1] $strip_top]
  }
  make_region "bus_stage_$index" $boxes $insts
}

# March engines
# Each engine and its wrapper's registers sit in a column beside the SRAM's pin edge, outside the halo.
foreach {engine wrapper} $march_engines {
  set ram [dict get $sram_by_name "$wrapper.u_ram"]
  set box [$ram getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$ram getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]

  set insts [concat [registers_under "$engine."] [registers_under "$wrapper."]]
  set width [expr {ceil([area_of $insts] / $region_density / ($top - $bottom) / 0.054) * 0.054}]
  if {$pin_x > ($left + $right) / 2} {
    set column [list [expr {$right + $sram_halo}] $bottom [expr {$right + $sram_halo + $width}] $top]
  } else {
    set column [list [expr {$left - $sram_halo - $width}] $bottom [expr {$left - $sram_halo}] $top]
  }
  make_region "march_[string map {. _ [ _ ] {}} $wrapper]" [list $column] $insts
}

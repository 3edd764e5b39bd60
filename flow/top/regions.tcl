# nbic_top placement regions: bus stages under their control pins, the arbiter at the centre, March engines at their SRAMs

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

# Registers under a prefix that reach the data inputs of the given instances through at most
# a few gates, found by walking the netlist backwards from those inputs
proc registers_feeding {targets prefix levels} {
  set found [dict create]
  set front $targets
  for {set level 0} {$level <= $levels && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {CLOCK POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            set name [plain_name $source]
            if {[string first $prefix $name] == 0} {
              dict set found $name $source
            }
          } else {
            lappend next $source
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return [dict values $found]
}

# The union of instance lists, each instance once
proc union_of {args} {
  set seen [dict create]
  foreach insts $args {
    foreach inst $insts {
      dict set seen [plain_name $inst] $inst
    }
  }
  return [dict values $seen]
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
  puts [format "region %s: %d instances, %.1f um2 in %d boxes" $name [llength $insts] [area_of $insts] [llength $boxes]]
}

# SRAM outlines with their halos, as x ranges
set blocked {}
foreach cell $sram_masters {
  foreach inst [instances_of $cell] {
    set box [$inst getBBox]
    lappend blocked [list [expr {double([$box xMin]) / $dbu - $sram_halo}] [expr {double([$box xMax]) / $dbu + $sram_halo}]]
  }
}

# Parts of a span that no SRAM halo or march column covers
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

# March engines
# Each engine and its wrapper's registers sit in a column beside the SRAM's pin edge, outside the halo,
# together with the BIST select copy that switches that wrapper. The columns are blocked for the bus
# stages and the arbiter, which would otherwise overlap a column that reaches into the strip's centre.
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

  set select [registers_feeding [list $ram] $mbist_prefix $feed_levels]
  set insts [union_of [registers_under "$engine."] [registers_under "$wrapper."] $select]
  set width [expr {ceil([area_of $insts] / $region_density / ($top - $bottom) / 0.054) * 0.054}]
  if {$pin_x > ($left + $right) / 2} {
    set column [list [expr {$right + $sram_halo}] $bottom [expr {$right + $sram_halo + $width}] $top]
  } else {
    set column [list [expr {$left - $sram_halo - $width}] $bottom [expr {$left - $sram_halo}] $top]
  }
  make_region "march_[string map {. _ [ _ ] {}} $wrapper]" [list $column] $insts
  lappend blocked [list [lindex $column 0] [lindex $column 2]]
}

# Bus stages
# A band along the top of the strip under the tile's control pins, deep enough for the stage's
# registers at the region density, and split around any SRAM below it.
set row_height 0.27
set band_bottom $strip_top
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
  set band_bottom [expr {min($band_bottom, $strip_top - $depth)}]
}

# Tile arbiter
# The arbiter, its per-tile request copies and its return register sit at the centre of the strip,
# just below the bands. The grant takes most of a cycle in logic before it reaches the copies, so the
# copies stay beside it, and the wire to each tile goes on the register-to-register path behind them.
# The gates of the return OR are held there too, so that every tile's read data runs straight to the
# centre. Left free, one of them was placed at the west end and tile 7's data crossed the die twice.
set insts [registers_under $arbiter_prefix]
set return_data [get_pins -of_objects [get_cells $return_registers] -filter "lib_pin_name == D"]
foreach cell [get_fanin -to $return_data -flat -only_cells] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {![[$inst getMaster] isSequential]} {
    lappend insts $inst
  }
}
set centre [expr {$die_width / 2}]
set parts [free_parts [expr {$centre - $arbiter_width / 2}] [expr {$centre + $arbiter_width / 2}]]
set width 0.0
foreach part $parts {
  set width [expr {$width + [lindex $part 1] - [lindex $part 0]}]
}
set depth [expr {ceil([area_of $insts] / $region_density / $width / $row_height) * $row_height}]
set boxes {}
foreach part $parts {
  lappend boxes [list [lindex $part 0] [expr {$band_bottom - $depth}] [lindex $part 1] $band_bottom]
}
make_region tile_arbiter $boxes $insts

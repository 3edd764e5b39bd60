# Spare cell groups for metal-only changes

# Group mix, one cell of each kind, in the three rows that a group takes from the bottom up
# (doc/floorplan.rst, Spare cells)
set spare_rows {
  {inv4 INVx4_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L buf4 BUFx4_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
   nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L}
  {xnor2 XNOR2x1_ASAP7_75t_L nand3 NAND3x1_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L}
  {sdff SDFHx1_ASAP7_75t_L nor3 NOR3x1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L}
}
set spare_row_height 0.27

proc spare_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Centres in microns of the level's logic cells, each with the control region of a register or -,
# and the places of its port buffers
proc cell_centres {control_regions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [is_spare $inst]} {
      continue
    }
    set region -
    if {[$master isSequential]} {
      foreach {name pattern} $control_regions {
        if {[regexp $pattern [spare_plain_name $inst]]} {
          set region $name
          break
        }
      }
    }
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $region
  }

  # Signal ports, whose buffers go in after the spares, at the core's edge beside their pins
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
      lappend centres $x $y -
    }
  }
  return $centres
}

# Places that cover a set of cells, from flow/spare_cover.py: lists of region, x and y.
# Cells are given as x, y and the control region of a register or -.
proc cover_cells {cells reach control_reach} {
  global flow_dir report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_file $report_dir/spare_rows.txt
  set cell_file $report_dir/spare_cells.txt
  set target_file $report_dir/spare_targets.txt

  # Rows as areas: pieces of the same span stacked one over the other
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans "[$box xMin] [$box xMax]" [$box yMin] [$box yMax]
  }
  set out [open $row_file w]
  dict for {span heights} $spans {
    lassign $span left right
    set heights [lsort -integer -stride 2 -index 0 $heights]
    set bottom ""
    foreach {low high} $heights {
      if {$bottom eq ""} {
        lassign [list $low $high] bottom top
      } elseif {$low == $top} {
        set top $high
      } else {
        puts $out [format "%.3f %.3f %.3f %.3f" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
          [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
        lassign [list $low $high] bottom top
      }
    }
    puts $out [format "%.3f %.3f %.3f %.3f" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
      [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
  }
  close $out

  set out [open $cell_file w]
  foreach {x y region} $cells {
    puts $out [format "%.3f %.3f %s" $x $y $region]
  }
  close $out
  exec python3 $flow_dir/spare_cover.py --reach $reach --control-reach $control_reach \
    --group [expr {double([group_width]) / $dbu}] [group_height] $row_file $cell_file $target_file >@ stdout 2>@ stderr
  set in [open $target_file]
  set targets [read $in]
  close $in
  return [concat {*}[split [string trim $targets] "\n"]]
}

# Boxes in database units that a group may not overlap: fixed cells, blocks with their halos,
# placement blockages and the groups already placed
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo 0
    if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
      set halo [[$inst getHalo] xMax]
    }
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Row pieces by their bottom edge
proc spare_row_pieces {} {
  set block [ord::get_db_block]
  set pieces [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  return $pieces
}

proc row_piece_at {pieces y x1 x2} {
  if {![dict exists $pieces $y]} {
    return ""
  }
  foreach piece [dict get $pieces $y] {
    lassign $piece left right orient top
    if {$x1 >= $left && $x2 <= $right} {
      return $piece
    }
  }
  return ""
}

# Legal place of a group's rows nearest a target in microns: the lower left corner and the rows'
# orientations, or an empty list
proc find_group_place {target_x target_y width obstacles pieces search} {
  global spare_rows spare_row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set row_height [expr {round($spare_row_height * $dbu)}]
  set rows [llength $spare_rows]
  set height [expr {$rows * $row_height}]

  set near {}
  set reach [expr {round(($search + 4) * $dbu)}]
  set tx [expr {round($target_x * $dbu)}]
  set ty [expr {round($target_y * $dbu)}]
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x2 >= $tx - $reach && $x1 <= $tx + $reach && $y2 >= $ty - $reach && $y1 <= $ty + $reach} {
      lappend near $box
    }
  }

  set candidates {}
  foreach y [dict keys $pieces] {
    set dy [expr {$y + $height / 2 - $ty}]
    if {abs($dy) > $search * $dbu} {
      continue
    }
    for {set step [expr {-round($search * $dbu / $site / 4)}]} {$step <= round($search * $dbu / $site / 4)} {incr step} {
      set x [expr {(($tx - $width / 2) / $site + 4 * $step) * $site}]
      set dx [expr {$x + $width / 2 - $tx}]
      lappend candidates [list [expr {hypot($dx, $dy)}] $x $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    set orients {}
    for {set row 0} {$row < $rows} {incr row} {
      set piece [row_piece_at $pieces [expr {$y + $row * $row_height}] $x [expr {$x + $width}]]
      if {$piece eq ""} {
        break
      }
      lappend orients [lindex $piece 2]
    }
    if {[llength $orients] < $rows} {
      continue
    }
    set free 1
    foreach box $near {
      lassign $box x1 y1 x2 y2
      if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x $y $orients]
    }
  }
  return {}
}

# Root of a register's clock: up through buffers, inverters and clock gates to a port or to the
# first cell of another kind (a clock multiplexer)
proc clock_root_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $net
    }
  }
  error "register [$inst getName] has no clock"
}

# The scan register nearest a point, spares aside
proc nearest_scan_register {registers x y} {
  set best ""
  set best_distance 0
  foreach {inst rx ry} $registers {
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# One group at a legal place: its cells in two rows, one site apart, inputs on the group's tie cell,
# the flop on the scan enable and on the ungated clock of the nearest scan register
proc make_spare_group {name place clock_net enable_net} {
  global spare_rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set row_height [expr {round($::spare_row_height * $dbu)}]
  lassign $place x y orients

  set cells {}
  set offset 0
  foreach row $spare_rows orient $orients {
    set cell_x $x
    foreach {kind master_name} $row {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cell $master_name is in no library"
      }
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x [expr {$y + $offset * $row_height}]
      $inst setPlacementStatus FIRM
      lappend cells $kind $inst
      set cell_x [expr {$cell_x + [$master getWidth] + $site}]
    }
    incr offset
  }

  set tie [odb::dbNet_create $block ${name}_tie]
  foreach {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $tie
      } elseif {$kind eq "sdff"} {
        switch -- $pin {
          D {$iterm connect $tie}
          SE {$iterm connect $enable_net}
          CLK {$iterm connect $clock_net}
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    if {$kind ne "sdff"} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
}

proc group_height {} {
  global spare_rows spare_row_height
  return [expr {[llength $spare_rows] * $spare_row_height}]
}

proc group_width {} {
  global spare_rows
  set db [ord::get_db]
  set site [expr {round(0.054 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set widest 0
  foreach row $spare_rows {
    set width 0
    foreach {kind master_name} $row {
      set width [expr {$width + [[$db findMaster $master_name] getWidth] + $site}]
    }
    set widest [expr {max($widest, $width - $site)}]
  }
  return $widest
}

# Points a micron apart along the middle of every row within the given boxes (microns), which the
# cover takes as cells, so that a group reaches every place there
proc row_points {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach box $boxes {
    lassign $box left bottom right top
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set y [expr {([$row_box yMin] + [$row_box yMax]) / 2.0 / $dbu}]
      if {$y < $bottom || $y > $top} {
        continue
      }
      set from [expr {max($left, double([$row_box xMin]) / $dbu)}]
      set to [expr {min($right, double([$row_box xMax]) / $dbu)}]
      for {set x [expr {$from + 0.5}]} {$x < $to} {set x [expr {$x + 1.0}]} {
        lappend points $x $y -
      }
    }
  }
  return $points
}

# Cells by bins of two microns
proc bin_cells {centres} {
  set bins [dict create]
  foreach {x y region} $centres {
    dict lappend bins "[expr {(floor($x / 2.0) + 0.5) * 2.0}] [expr {(floor($y / 2.0) + 0.5) * 2.0}]" $x $y
  }
  return $bins
}

# Cells further than the limit from every complete group, read by bins and then one by one. Groups
# are lists of name, region and centre.
proc cells_out_of_reach {bins groups half_diagonal limit} {
  set missed {}
  dict for {key cells} $bins {
    lassign $key x y
    set covered 0
    foreach group $groups {
      if {hypot($x - [lindex $group 2], $y - [lindex $group 3]) + $half_diagonal + 1.5 <= $limit} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    foreach {cell_x cell_y} $cells {
      set covered 0
      foreach group $groups {
        if {hypot($cell_x - [lindex $group 2], $cell_y - [lindex $group 3]) + $half_diagonal <= $limit} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend missed $cell_x $cell_y -
      }
    }
  }
  return $missed
}

# Spare groups after global placement: a cover of every logic cell at the base reach, and a denser
# cover of each control unit's registers at the control reach. Each group goes to the nearest legal
# place, and any cell that its place leaves further than the limit from a complete group gets a
# group of its own. Regions are given as name and register pattern.
proc place_spare_groups {base_reach control_reach control_regions limit report_file {full_areas {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enable_net [[$block findBTerm scan_en] getNet]
  set width [group_width]
  set half_diagonal [expr {hypot(double($width) / $dbu, [group_height]) / 2.0}]

  # Targets
  set everything [concat [cell_centres $control_regions] [row_points $full_areas]]
  set bins [bin_cells $everything]
  set found [dict create]
  foreach {x y region} $everything {
    dict incr found $region
  }
  foreach {region pattern} $control_regions {
    if {![dict exists $found $region]} {
      error "no registers match the control region $region ($pattern)"
    }
  }
  set targets [cover_cells $everything $base_reach $control_reach]

  # Scan registers for the clocks
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
      set box [$inst getBBox]
      lappend registers $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }

  set obstacles [spare_obstacles]
  set pieces [spare_row_pieces]
  set groups {}
  set number 0
  set pending $targets
  set round 0
  while {[llength $pending]} {
    foreach {region x y} $pending {
      set place [find_group_place $x $y $width $obstacles $pieces 10.0]
      if {![llength $place]} {
        set place [find_group_place $x $y $width $obstacles $pieces 30.0]
      }
      if {![llength $place]} {
        error [format "no place for a spare group near (%.1f, %.1f) um" $x $y]
      }
      lassign $place px py
      set centre_x [expr {($px + $width / 2.0) / $dbu}]
      set centre_y [expr {double($py) / $dbu + [group_height] / 2.0}]
      set clock_net [clock_root_net [nearest_scan_register $registers $centre_x $centre_y]]
      set name [format "spare_%s_g%03d" $region $number]
      make_spare_group $name $place $clock_net $enable_net
      lappend groups [list $name $region $centre_x $centre_y [$clock_net getName] \
        [expr {hypot($centre_x - $x, $centre_y - $y)}]]
      lappend obstacles [list [expr {$px - round(0.054 * $dbu)}] $py \
        [expr {$px + $width + round(0.054 * $dbu)}] [expr {$py + round([group_height] * $dbu)}]]
      incr number
    }

    set missed [cells_out_of_reach $bins $groups $half_diagonal $limit]
    set pending {}
    if {[llength $missed]} {
      set pending [cover_cells $missed [expr {$limit - $half_diagonal - 1.0}] 0]
    }
    incr round
    if {$round > 4 && [llength $pending]} {
      set places [lmap {x y region} $missed {format "(%.1f, %.1f)" $x $y}]
      error "spare groups leave [expr {[llength $missed] / 3}] cells out of reach, at [join [lrange $places 0 9] {, }]"
    }
  }

  set report [open $report_file w]
  set regions [dict create]
  foreach group $groups {
    lassign $group name region x y clock moved
    puts $report [format "%s %s %.3f %.3f %s moved %.2f" $name $region $x $y $clock $moved]
    dict incr regions $region
  }
  close $report
  puts "spares: $number groups ([join [lmap {region count} $regions {list $region $count}] {, }])"
  return $groups
}

# Groups in the layout, as lists of name, region and centre in microns
proc placed_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_([a-z]+)_g\d+)_} [$inst getName] -> group region]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] region x1 y1 x2 y2
      set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    dict set boxes $group [list $region {*}$corners]
  }
  set groups {}
  dict for {group box} $boxes {
    lassign $box region x1 y1 x2 y2
    lappend groups [list $group $region [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  }
  return $groups
}

# The scan register nearest a point on an ungated clock branch whose output feeds the scan input of
# the next register of its chain directly, on the same branch: the register and that scan input
proc chain_link_near {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
      set box [$inst getBBox]
      lappend registers [list $inst [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x, \
        ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]]
    }
  }
  foreach entry [lsort -real -index 1 $registers] {
    set inst [lindex $entry 0]
    set branch [clock_branch $inst]
    if {![string match */ $branch]} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$next getMaster] getName]]
          && [clock_branch $next] eq $branch} {
        return [list $inst $iterm]
      }
    }
  }
  error [format "no scan register to link a spare flop into near (%.1f, %.1f) um" $x $y]
}

# Groups for the cells that the clock tree and the repairs put where no group reaches. Each new
# flop takes the clock leaf and scan enable of the nearest register of an ungated branch, and goes
# into that register's chain right behind it, so the tree and the chains need nothing else.
proc add_late_spare_groups {limit report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [group_width]
  set half_diagonal [expr {hypot(double($width) / $dbu, [group_height]) / 2.0}]
  set groups [placed_groups]
  set number 0
  foreach group $groups {
    regexp {_g(\d+)$} [lindex $group 0] -> index
    set number [expr {max($number, [scan $index %d] + 1)}]
  }
  set bins [bin_cells [cell_centres {}]]
  set obstacles [spare_obstacles]
  set pieces [spare_row_pieces]
  set report [open $report_file w]
  set added 0

  for {set round 0} {$round < 4} {incr round} {
    set missed [cells_out_of_reach $bins $groups $half_diagonal $limit]
    if {![llength $missed]} {
      break
    }
    foreach {region x y} [cover_cells $missed [expr {$limit - $half_diagonal - 1.0}] 0] {
      set place [find_group_place $x $y $width $obstacles $pieces 10.0]
      if {![llength $place]} {
        error [format "no place for a spare group near (%.1f, %.1f) um" $x $y]
      }
      lassign $place px py
      set centre_x [expr {($px + $width / 2.0) / $dbu}]
      set centre_y [expr {double($py) / $dbu + [group_height] / 2.0}]
      lassign [chain_link_near $centre_x $centre_y] register scan_input
      set name [format "spare_late_g%03d" $number]
      make_spare_group $name $place [[$register findITerm CLK] getNet] [[$register findITerm SE] getNet]

      # Into the chain between the register and the next one
      set flop [$block findInst ${name}_sdff]
      set link [odb::dbNet_create $block ${name}_scan]
      $scan_input disconnect
      [$flop findITerm SI] connect [[$register findITerm QN] getNet]
      [$flop findITerm QN] connect $link
      $scan_input connect $link

      lappend groups [list $name late $centre_x $centre_y]
      lappend obstacles [list [expr {$px - round(0.054 * $dbu)}] $py \
        [expr {$px + $width + round(0.054 * $dbu)}] [expr {$py + round([group_height] * $dbu)}]]
      puts $report [format "%s late %.3f %.3f %s after %s" $name $centre_x $centre_y \
        [[[$register findITerm CLK] getNet] getName] [$register getName]]
      incr number
      incr added
    }
  }
  close $report
  set missed [cells_out_of_reach $bins $groups $half_diagonal $limit]
  if {[llength $missed]} {
    error "spare groups leave [expr {[llength $missed] / 3}] cells out of reach after the clock tree"
  }
  puts "spares: $added groups added after the clock tree"
}

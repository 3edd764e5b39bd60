# Scan chains stitched in placement order

# Clock branch of a register: the port or mixing cell at the root of its clock,
# and the nearest clock gate on the way. Buffers and inverters are passed through.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  while {1} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]/$gate"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName]/$gate"
    }
  }
}

# Serpentine over a set of registers: bins across the long axis, each bin swept
# along the short one, alternating. Bins are about one register spacing wide.
proc serpentine {registers long_axis direction} {
  if {[llength $registers] < 2} {
    return $registers
  }
  set long_index [expr {$long_axis eq "x" ? 1 : 2}]
  set cross_index [expr {3 - $long_index}]
  set longs [lmap register $registers {lindex $register $long_index}]
  set crosses [lmap register $registers {lindex $register $cross_index}]
  set long_low [tcl::mathfunc::min {*}$longs]
  set long_span [expr {[tcl::mathfunc::max {*}$longs] - $long_low + 1}]
  set cross_span [expr {[tcl::mathfunc::max {*}$crosses] - [tcl::mathfunc::min {*}$crosses] + 1}]
  set bin [expr {max(1.0, sqrt(double($long_span) * $cross_span / [llength $registers]))}]

  set keyed {}
  foreach register $registers {
    set offset [expr {[lindex $register $long_index] - $long_low}]
    if {$direction < 0} {
      set offset [expr {$long_span - $offset}]
    }
    set row [expr {int($offset / $bin)}]
    set cross [lindex $register $cross_index]
    if {$row % 2} {
      set cross [expr {-$cross}]
    }
    lappend keyed [list $row $cross $register]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# One clock branch of one chain, out along one half and back along the other,
# so that the chain returns to its own ports.
proc order_branch {registers long_axis direction} {
  set cross_index [expr {$long_axis eq "x" ? 2 : 1}]
  set sorted [lsort -integer -index $cross_index $registers]
  set half [expr {[llength $sorted] / 2}]
  set outward [serpentine [lrange $sorted 0 [expr {$half - 1}]] $long_axis $direction]
  set inward [serpentine [lrange $sorted $half end] $long_axis [expr {-$direction}]]
  return [concat $outward $inward]
}

# Position in a chain of the register of one branch that lies nearest a pin
proc nearest_register {order branch pin_box} {
  set best -1
  set best_distance 0
  set index 0
  foreach register $order {
    lassign $register inst x y register_branch
    if {$register_branch eq $branch} {
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads any more loses its driver, and so on back through
# buffers and tie cells.
proc remove_unread {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $block $input
    }
  }
}

# The RTL ties each scan output low. The port moves to the chain's last register,
# and the tie logic goes.
proc drive_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_unread $block $old
  }
  $bterm connect $net
}

proc stitch_scan_chains {chain_ports long_axis first_stage_pattern lockup_cell report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lockup_master [$db findMaster $lockup_cell]
  set chain_count [llength $chain_ports]

  # Scan registers with place and branch
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend registers [list $inst $x $y [clock_branch $inst]]
    }
  }
  set total [llength $registers]
  if {$total < $chain_count} {
    error "only $total scan registers for $chain_count chains"
  }

  # Bands of equal count across the die, one per chain
  set band_index [expr {$long_axis eq "x" ? 2 : 1}]
  set registers [lsort -integer -index $band_index $registers]
  set report [open $report_file w]
  set lockups 0

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $registers $first $last]
    lassign [lindex $chain_ports $chain] scan_in scan_out

    # Start at the end of the band nearest the scan input
    set pin_box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
    set pin_long [expr {$long_axis eq "x" ? [$pin_box xMin] : [$pin_box yMin]}]
    set long_index [expr {$long_axis eq "x" ? 1 : 2}]
    set longs [lmap register $band {lindex $register $long_index}]
    set middle [expr {([tcl::mathfunc::min {*}$longs] + [tcl::mathfunc::max {*}$longs]) / 2}]
    set direction [expr {$pin_long <= $middle ? 1 : -1}]

    # Branches one after the other, so that lockups sit only between them
    # Each branch starts and ends at its own end nearest the ports. The branch that reaches
    # nearest them opens and closes the chain, and the others hang in at its far turn.
    set branches [dict create]
    foreach register $band {
      dict lappend branches [lindex $register 3] $register
    }
    set reaches {}
    foreach branch [lsort [dict keys $branches]] {
      set distances [lmap register [dict get $branches $branch] {expr {abs([lindex $register $long_index] - $pin_long)}}]
      lappend reaches [list $branch [tcl::mathfunc::min {*}$distances]]
    }
    set reaches [lsort -integer -index 1 $reaches]
    set nearest [order_branch [dict get $branches [lindex $reaches 0 0]] $long_axis $direction]
    set turn [expr {[llength $nearest] / 2}]
    set order [lrange $nearest 0 [expr {$turn - 1}]]
    foreach reach [lrange $reaches 1 end] {
      lappend order {*}[order_branch [dict get $branches [lindex $reach 0]] $long_axis $direction]
    }
    lappend order {*}[lrange $nearest $turn end]

    # The chain opens and closes on the flops of its first and last branch that lie nearest its
    # ports, since the serpentine can end a branch far along the band where its half is empty.
    set index [nearest_register $order [lindex $order end 3] $pin_box]
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    set index [nearest_register [lrange $order 0 end-1] [lindex $order 0 3] $pin_box]
    set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]

    # No chain ends on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $first_stage_pattern [[lindex $order $index 0] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }

    # Wiring
    set net [port_net $block $scan_in]
    set previous ""
    set chain_lockups 0
    puts $report "chain $chain $scan_in"
    foreach register $order {
      lassign $register inst x y branch
      if {$previous ne "" && [lindex $previous 3] ne $branch} {
        set previous_inst [lindex $previous 0]
        set name "scan_lockup_${chain}_$chain_lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $net
        $latch setLocation [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
        $latch setPlacementStatus PLACED
        puts $report "  lockup $name"
        incr chain_lockups
      }
      [$inst findITerm SI] connect $net
      puts $report "  [$inst getName] $branch"
      set net [output_net $block $inst QN]
      set previous $register
    }
    drive_scan_out $block $scan_out $net
    puts $report "  $scan_out"
    puts "scan chain $chain: [llength $order] registers, $chain_lockups lockup latches"
    incr lockups $chain_lockups
  }
  close $report
  puts "scan: $total registers in $chain_count chains, $lockups lockup latches"
}

# Arrivals and delays of the tiles' own clock tree, which the clock tree and routing stages balance

# Clock arrival at SS, midway between early and late, as the port budgets count it
proc slow_arrival {pin {clock core_clk} {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc tile_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == $::tile_cell" *] -filter "name == $::tile_clock_pin"
}

proc clock_driver {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc instance_location {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}

# One more buffer ahead of the given cell's input
proc add_clock_delay {cell name} {
  insert_buffer -buffer_cell $::tile_clock_buffer -load_pins [get_pins [get_full_name $cell]/A] \
    -buffer_name $name -net_name $name -location [instance_location $cell]
}

proc remove_clock_buffer {cell} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $cell]]
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The tiles' registers should come with the strip's, so that the port budgets, which count from the
# mean arrival of the registers, read the same for the top alone and for both levels flat. The tile
# tree's pins aim at the strip's mean arrival at SS less the tiles' own register latency. Buffers at
# the tree's root move every pin, and buffers ahead of a tile's leaf move that tile alone, so the
# latest pin is brought to the aim first and the others are then delayed up to it.
proc balance_tile_clocks {estimate} {
  set half_step [expr {$::tile_clock_step / 2.0}]
  set target [expr {[mean_clock_arrival core_clk slow] - $::tile_register_latency}]
  set pins [tile_clock_pins]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {slow_arrival $pin}]]
  for {set round 0} {$round < $::tile_clock_rounds} {incr round} {
    set delays [get_cells -quiet tile_clock_delay*]
    if {$latest > $target + $half_step && [llength $delays]} {
      remove_clock_buffer [lindex $delays 0]
    } elseif {$latest < $target - $half_step} {
      add_clock_delay [get_cells tile_clock_root*] tile_clock_delay
    } else {
      break
    }
    eval $estimate
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {slow_arrival $pin}]]
  }

  for {set round 0} {$round < $::tile_clock_rounds} {incr round} {
    set early {}
    foreach pin $pins {
      if {[slow_arrival $pin] < $target - $half_step} {
        lappend early $pin
      }
    }
    if {![llength $early]} {
      break
    }
    foreach pin $early {
      add_clock_delay [clock_driver $pin] tile_clock_trim
    }
    eval $estimate
  }

  puts [format "tile clock tree aims at %.1f ps at SS, %d root and %d tile delay buffers" $target \
    [llength [get_cells -quiet tile_clock_delay*]] [llength [get_cells -quiet tile_clock_trim*]]]
  foreach pin $pins {
    puts [format "  %s %.1f" [get_full_name $pin] [slow_arrival $pin]]
  }
}

# Delay buffers ahead of a tile's leaf, nearest the leaf first
proc tile_trims {pin} {
  set trims {}
  set cell [clock_driver $pin]
  while {1} {
    set cell [clock_driver [get_pins [get_full_name $cell]/A]]
    if {![string match tile_clock_trim* [get_full_name $cell]]} {
      return $trims
    }
    lappend trims $cell
  }
}

# On the routes each edit needs a new detailed route, so one plan sets every buffer at once: the root
# takes the most buffers that no tile then needs fewer than none of its own, and each tile the rest.
proc plan_tile_clocks {} {
  set target [expr {[mean_clock_arrival core_clk slow] - $::tile_register_latency}]
  set pins [tile_clock_pins]
  set needs {}
  set root_change ""
  foreach pin $pins {
    set need [expr {round(($target - [slow_arrival $pin]) / $::tile_clock_step)}]
    lappend needs $need
    set most [expr {$need + [llength [tile_trims $pin]]}]
    if {$root_change eq "" || $most < $root_change} {
      set root_change $most
    }
  }
  set root_delays [get_cells -quiet tile_clock_delay*]
  set root_change [expr {max($root_change, -[llength $root_delays])}]
  puts [format "tile clock tree on the routes aims at %.1f ps at SS: root %+d buffers" $target $root_change]

  for {set count 0} {$count < -$root_change} {incr count} {
    remove_clock_buffer [lindex $root_delays $count]
  }
  for {set count 0} {$count < $root_change} {incr count} {
    add_clock_delay [get_cells tile_clock_root*] tile_clock_delay
  }
  foreach pin $pins need $needs {
    set change [expr {max($need - $root_change, -[llength [tile_trims $pin]])}]
    puts [format "  %s %.1f, %+d buffers" [get_full_name $pin] [slow_arrival $pin] $change]
    for {set count 0} {$count < -$change} {incr count} {
      remove_clock_buffer [lindex [tile_trims $pin] 0]
    }
    for {set count 0} {$count < $change} {incr count} {
      add_clock_delay [clock_driver $pin] tile_clock_trim
    }
  }
}

proc report_tile_clocks {} {
  foreach pin [tile_clock_pins] {
    puts [format "  %s %.1f" [get_full_name $pin] [slow_arrival $pin]]
  }
}

# Fabric branch in capture
# The multiplexer's feed chosen at the clock tree stage put the fabric registers 82 ps after the mean
# of the port registers in capture once routed, since the routes sped the core's tree up more than the
# fabric's. On the extracted routes the feed buffer moves to the tree net whose arrival is earlier by
# what the fabric is late, among the nets near the multiplexer and those on the way to the root.
proc plan_fabric_feed {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    if {[regexp {^(u_bridge_ahb|u_ahb_slave)\.} [get_full_name $pin]]} {
      lappend arrivals [slow_arrival $pin core_clk capture_slow]
    }
  }
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [mean_clock_arrival core_clk capture_slow]}]

  set feed [$block findInst [get_full_name [get_cells fabric_clock_feed*]]]
  set feed_pin [$feed findITerm A]
  set current [$feed_pin getNet]
  set driver [$current getFirstOutput]
  set wanted [expr {[slow_arrival [get_pins [string map {\\ ""} [[$driver getInst] getName]]/Y]] - $late}]

  set mux [$block findInst u_fabric_clock_mux.u_clock_ao]
  set mux_box [$mux getBBox]
  set trials {}
  foreach net [$block getNets] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]]
        || ![string match *core_clk* [$net getName]]} {
      continue
    }
    set box [[$output getInst] getBBox]
    if {(abs([$box xMin] - [$mux_box xMin]) + abs([$box yMin] - [$mux_box yMin])) / double($dbu) <= $::mux_feed_reach} {
      lappend trials $net
    }
  }
  set net $current
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match clk* [[$output getInst] getName]]} {
      break
    }
    lappend trials $net
    set net [[[$output getInst] findITerm A] getNet]
  }

  set best ""
  foreach net [lsort -unique $trials] {
    set output [$net getFirstOutput]
    set miss [expr {abs([slow_arrival [get_pins [string map {\\ ""} [[$output getInst] getName]]/Y]] - $wanted)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net]
    }
  }
  puts [format "fabric branch %.1f ps late in capture at SS; feed moved from %s to %s, %.1f ps from the wanted %.1f ps" \
    $late [$current getName] [[lindex $best 1] getName] [lindex $best 0] $wanted]
  if {[lindex $best 1] ne $current} {
    $feed_pin disconnect
    $feed_pin connect [lindex $best 1]
    $feed setLocation {*}[[[[lindex $best 1] getFirstOutput] getInst] getLocation]
  }
}

proc report_fabric_branch {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    if {[regexp {^(u_bridge_ahb|u_ahb_slave)\.} [get_full_name $pin]]} {
      lappend arrivals [slow_arrival $pin core_clk capture_slow]
    }
  }
  puts [format "fabric registers in capture at SS: %.1f to %.1f ps, core mean %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_arrival core_clk capture_slow]]
}

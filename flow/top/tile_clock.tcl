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

# The net of the root buffer behind the core_clk pin, which feeds the core's tree and the tiles'
proc core_root_net {} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        return [$output getNet]
      }
    }
  }
  error "no root buffer behind the core_clk pin"
}

# Delay buffers at the root of the core's own tree, nearest the root first
proc core_delays {} {
  set delays {}
  set net [core_root_net]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [string match core_clock_delay* $name]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $delays
    }
    lappend delays [get_cells [string map {\\ ""} [$next getName]]]
    set net [[$next findITerm Y] getNet]
  }
}

# One more buffer at the root of the core's own tree: it drives what the root net drove but the tiles'
# tree and the fabric's feed.
proc add_core_delay {} {
  set block [ord::get_db_block]
  set net [core_root_net]
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match tile_clock_* $name] && ![string match fabric_clock_feed* $name]} {
      lappend loads [get_pins "[string map {\\ ""} $name]/[[$iterm getMTerm] getName]"]
    }
  }
  set root [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]]
  insert_buffer -buffer_cell $::tile_clock_buffer -load_pins $loads -buffer_name core_clock_delay \
    -net_name core_clock_delay -location [instance_location $root]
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
  # The core's tree has no sink far off and comes out shorter than the tiles' tree, which has to span
  # the strip, plus their own latency: then the core's tree waits at its root.
  for {set round 0} {$round < $::core_clock_rounds} {incr round} {
    set delays [get_cells -quiet tile_clock_delay*]
    if {$latest > $target + $half_step && [llength $delays]} {
      remove_clock_buffer [lindex $delays 0]
    } elseif {$latest > $target + $half_step} {
      add_core_delay
    } elseif {$latest < $target - $half_step} {
      add_clock_delay [get_cells tile_clock_root*] tile_clock_delay
    } else {
      break
    }
    eval $estimate
    set target [expr {[mean_clock_arrival core_clk slow] - $::tile_register_latency}]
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

  puts [format "tile clock tree aims at %.1f ps at SS, %d core, %d root and %d tile delay buffers" $target \
    [llength [core_delays]] [llength [get_cells -quiet tile_clock_delay*]] [llength [get_cells -quiet tile_clock_trim*]]]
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
  # Tiles later than the aim with no root buffer left to take out make the core's tree wait longer,
  # and tiles earlier than it with core delays in place make the core's tree wait less. Each core
  # buffer moves the aim of every tile by one step.
  set root_delays [get_cells -quiet tile_clock_delay*]
  set core_change 0
  if {$root_change < -[llength $root_delays]} {
    set core_change [expr {-$root_change - [llength $root_delays]}]
  } elseif {$root_change > 0} {
    set core_change [expr {-min($root_change, [llength [core_delays]])}]
  }
  set root_change [expr {$root_change + $core_change}]
  set needs [lmap need $needs {expr {$need + $core_change}}]
  set root_change [expr {max($root_change, -[llength $root_delays])}]
  puts [format "tile clock tree on the routes aims at %.1f ps at SS: core %+d, root %+d buffers" $target $core_change $root_change]
  for {set count 0} {$count < -$core_change} {incr count} {
    remove_clock_buffer [lindex [core_delays] 0]
  }
  for {set count 0} {$count < $core_change} {incr count} {
    add_core_delay
  }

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
  # The tree builder hangs the multiplexer straight below the root, so the core's delay buffers at the
  # root are tried too: on the eleventh layout the fabric's aim lay among them, 45 ps ahead of the leaf.
  set net $current
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || (![string match clk* [[$output getInst] getName]]
                              && ![string match core_clock_delay* [[$output getInst] getName]])} {
      break
    }
    lappend trials $net
    set net [[[$output getInst] findITerm A] getNet]
  }

  # The tree's levels lie 30 to 40 ps apart, so the feed takes a net no later than the aim and delay
  # buffers ahead of the feed buffer make up the rest, one step each.
  set best ""
  foreach net [lsort -unique $trials] {
    set output [$net getFirstOutput]
    set arrival [slow_arrival [get_pins [string map {\\ ""} [[$output getInst] getName]]/Y]]
    set trims [expr {max(0, round(($wanted - $arrival) / $::tile_clock_step))}]
    if {$trims > $::tile_clock_rounds} {
      continue
    }
    set miss [expr {abs($arrival + $trims * $::tile_clock_step - $wanted)}]
    if {$best eq "" || $miss < [lindex $best 0] - 0.5
        || ($miss < [lindex $best 0] + 0.5 && $trims < [lindex $best 2])} {
      set best [list $miss $net $trims]
    }
  }
  if {$best eq ""} {
    error "no clock net for the fabric's feed within $::tile_clock_rounds buffers of $wanted ps"
  }
  puts [format "fabric branch %.1f ps late in capture at SS; feed moved from %s to %s with %d delay buffers, %.1f ps from the wanted %.1f ps" \
    $late [$current getName] [[lindex $best 1] getName] [lindex $best 2] [lindex $best 0] $wanted]
  if {[lindex $best 1] ne $current} {
    $feed_pin disconnect
    $feed_pin connect [lindex $best 1]
    $feed setLocation {*}[[[[lindex $best 1] getFirstOutput] getInst] getLocation]
  }
  for {set count 0} {$count < [lindex $best 2]} {incr count} {
    add_clock_delay [get_cells [string map {\\ ""} [$feed getName]]] fabric_clock_trim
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

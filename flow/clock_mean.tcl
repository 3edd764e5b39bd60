# Registers that the port budgets count their mean clock arrival over, and that mean
#
# The budgets count from the mean arrival of the rising-edge registers of a clock, each at the midpoint
# of its early and late arrival, with macros and cells that drive a clock (clock gates) left out.

proc budget_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# Early and late arrival of the clock's rising edge at a pin, in a scene or in the only one
proc clock_arrivals {pin clock {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc clock_midpoint {pin clock {scene ""}} {
  lassign [clock_arrivals $pin $clock $scene] early late
  return [expr {($early + $late) / 2.0}]
}

# {count mean} of the registers' midpoints; a register that the clock does not reach in this mode,
# such as one behind a clock multiplexer set to another clock, does not count.
proc mean_register_clock {clock {scene ""}} {
  set count 0
  set sum 0.0
  foreach pin [budget_register_clock_pins $clock] {
    if {[catch {clock_midpoint $pin $clock $scene} middle]} {
      continue
    }
    incr count
    set sum [expr {$sum + $middle}]
  }
  if {!$count} {
    error "no register counts into the mean arrival of $clock"
  }
  return [list $count [expr {$sum / $count}]]
}

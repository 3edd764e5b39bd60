# The tiles as flat timing reads them, in the timing ECO and the final report
#
# The top's stages see each tile through its timing view, and flat timing, which the layout must also
# meet, reads the ends at the tiles' boundary worse in two ways:
# - It derates the tile's own paths, so an input's setup and hold checks are harder by 5% of the tile's
#   data and clock latency there (14 ps on the scan inputs at SS). The ECO therefore reads the views
#   written with the derates, and takes the top's derates off the tile, which those views already carry.
# - It counts the tiles' registers into the mean clock arrival that the port budgets count from, and
#   they arrive later than the top's own (by 12 to 15 ps at SS on the layouts of release 1.2.1). The
#   ECO moves the late side of every core_clk input budget by that difference, so that an input's setup
#   reads as in flat timing. The early side stays, where flat timing reads more slack.
# The ECO's trim of hold cells and its setup and hold repair then judge every end at the boundary on
# flat figures, whichever stage put its hold cells there. The stages before it read the plain views:
# read from the floorplan on, the derated views gave a layout whose fabric registers in capture spread
# 18 ps at SS against 11.5, and a fabric path in capture missed setup by 22.6 ps after the ECO. Nor is
# the difference of the mean arrivals a guide before the ECO balances the tile clock tree on the
# extracted routes: on the global routes the tiles' registers read 57 ps later than the top's.
# Sign-off reads the plain views, which give these ends at least as much slack.

source $flow_dir/clock_mean.tcl

# The derated views of the corners named, each under the scene of its name where there are scenes
proc read_tile_timing {corners {scenes 1}} {
  global tile_cell build_dir
  set views $build_dir/../$tile_cell/views
  foreach corner $corners {
    if {$scenes} {
      read_liberty -corner $corner $views/${tile_cell}_${corner}_flat.lib
    } else {
      read_liberty $views/${tile_cell}_${corner}_flat.lib
    }
  }
}

# Registers behind a tile's clock pin and their mean latency there, at SS
proc tile_clock_figures {} {
  global tile_cell build_dir
  set figures {}
  set file [open $build_dir/../$tile_cell/views/${tile_cell}_slow_clock.txt]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  foreach key {registers mean_latency_ps} {
    if {![dict exists $figures $key]} {
      error "the tile's clock figures lack $key"
    }
  }
  return $figures
}

# How much later flat timing's port budgets count from at SS, in the late arrival of the reference pin
proc flat_budget_shift {reference} {
  global tile_cell
  set tile [tile_clock_figures]
  lassign [mean_register_clock core_clk slow] top_registers top_mean
  set registers $top_registers
  set sum [expr {$top_registers * $top_mean}]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell" *] -filter "name == core_clk"] {
    set registers [expr {$registers + [dict get $tile registers]}]
    set sum [expr {$sum + [dict get $tile registers] * ([clock_midpoint $pin core_clk slow] + [dict get $tile mean_latency_ps])}]
  }
  set flat_mean [expr {$sum / $registers}]
  lassign [clock_arrivals $reference core_clk slow] early late
  set middle [expr {($early + $late) / 2.0}]
  set shift [expr {($flat_mean - $middle) * $late / $middle}]
  puts [format "flat budget reference: top %d registers at %.1f ps, with the tiles' %d at %.1f ps; reference %s at %.1f ps; late side +%.1f ps" \
          $top_registers $top_mean [expr {$registers - $top_registers}] $flat_mean [get_full_name $reference] $middle $shift]
  return $shift
}

# The mode's core_clk input budgets as the constraints set them: {value reference options port} each
proc core_input_budgets {} {
  global report_dir
  set file $report_dir/flat_reading.sdc
  write_sdc $file
  set channel [open $file]
  set budgets {}
  foreach line [split [read $channel] \n] {
    if {![string match "set_input_delay *" $line] || ![string match "*{core_clk}*" $line]
        || [string match "* -min *" $line]} {
      continue
    }
    if {![regexp {^set_input_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> value options reference port]} {
      close $channel
      error "a core_clk input budget that this reading does not know: $line"
    }
    lappend budgets [list $value $reference $options $port]
  }
  close $channel
  return $budgets
}

set flat_shift ""

proc flat_reading {file} {
  global tile_cell flat_shift
  set_timing_derate -early 1.0 [get_lib_cells */$tile_cell]
  set_timing_derate -late 1.0 [get_lib_cells */$tile_cell]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built
      || ![info exists ::flat_input_budgets] || !$::flat_input_budgets} {
    return
  }
  set budgets [core_input_budgets]
  if {![llength $budgets]} {
    error "no core_clk input budget in $file"
  }
  # The shift is measured in the layout's own mode, and the capture mode, read after it, takes it over.
  if {[string match *_impl.sdc $file] || $flat_shift eq ""} {
    set flat_shift [flat_budget_shift [get_pins [lindex $budgets 0 1]]]
  }
  if {$flat_shift <= 0} {
    return
  }
  foreach budget $budgets {
    lassign $budget value reference options port
    set options [string map {" -add_delay" ""} " $options"]
    if {![string match "* -max*" $options]} {
      append options " -max"
    }
    eval "set_input_delay [expr {$value + $flat_shift}] $options -add_delay -reference_pin \[get_pins {$reference}\] \[get_ports {$port}\]"
  }
  puts [format "flat reading: %d core_clk input budgets %.1f ps later on their late side" [llength $budgets] $flat_shift]
}

# Every reading of the constraints in the top's stages ends with the flat reading.
rename read_constraints read_constraints_as_written
proc read_constraints {file} {
  read_constraints_as_written $file
  flat_reading $file
}

# Hold repair of the top's stages from the clock tree on

# Hold is repaired on the libraries' own hold times with a small margin, with the delay cells let in
# for the repair alone.
proc repair_hold {args} {
  global hold_cells hold_margin
  run_hook before_hold_repair
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}$args
  set_dont_use $hold_cells
  run_hook after_hold_repair
}

# Capture mode beside the layout's own
# In capture the fabric registers run on core_clk at 741 ps, where the layout constraints time them
# on ahb_clk at 2.5 ns, and the lockup latches of the scan chains open on core_clk. With the capture
# constraints read as a second mode, timing and repair take the worse of the two. The first mode
# named replaces the default one and drops its constraints, so the layout's are read again.
# A new mode has no scene, so capture gets one for each corner, from the libraries of that corner.
proc corner_libraries {corner} {
  global tile_cell
  set names {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match "*_${corner}_*" $name] || [string match fake* $name]
        || $name eq "${tile_cell}_[dict get {SS slow FF fast} $corner]"} {
      lappend names $name
    }
  }
  return $names
}

proc add_capture_mode {} {
  global project_dir design
  set_mode impl
  read_constraints $project_dir/constraints/${design}_impl.sdc
  set_mode capture
  read_constraints $project_dir/constraints/${design}_capture.sdc
  define_scene capture_slow -mode capture -liberty [corner_libraries SS]
  define_scene capture_fast -mode capture -liberty [corner_libraries FF]
  set_mode impl
}

# test_mode is constant in every mode, so repair leaves the nets that it drives as they are, and
# its inverted copy reached 570 ps of slew at SS. Its case is lifted for the slew repair alone.
proc repair_design_with_test_mode {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}

# Buffers of test_mode's tree at one strong size
# Its nets run the length of the tile row, and the global routes read their slew low: even with 15%
# of the limit in hand, one buffer input on the detailed routes read 328 ps at SS against 320 ps.
proc strengthen_test_mode_tree {cell} {
  set db [ord::get_db]
  set master [$db findMaster $cell]
  set nets [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
  set resized 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster $master
        incr resized
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "test_mode tree: $resized buffers made $cell"
}

# Clock leaves that the routes left slow
# A leaf buffer whose register clock pins read over the limit at SS on the extracted routes is made
# the given size. Sign-off limits clock pin slew to 60 ps at TT; one leaf of 44 sinks read 79.0 ps at
# SS here and 61.1 ps at TT in sign-off, where the next leaves read 72 ps at SS.
proc strengthen_slow_clock_leaves {limit cell} {
  set master [[ord::get_db] findMaster $cell]
  set leaves {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    if {[get_property $pin slew_max] > $limit} {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  set resized {}
  dict for {name inst} $leaves {
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $cell} {
      $inst swapMaster $master
      lappend resized $name
    }
  }
  puts "slow clock leaves made $cell: [expr {[llength $resized] ? [join $resized {, }] : {none}}]"
}

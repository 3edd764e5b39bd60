# Share of SLVT cells held under the cap after setup repair

proc core_cell {master} {
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"}]
}

# Worst setup slack at any output of an instance
proc output_slack {inst} {
  set worst 1e9
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    return $worst
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Fast cells with their LVT twins and slack, and the count of all cells
proc slvt_cells {} {
  set db [ord::get_db]
  set cells 0
  set fast {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![core_cell $master]} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      set twin [$db findMaster "[string range $name 0 end-2]L"]
      if {$twin ne "NULL"} {
        lappend fast [list $inst $twin [output_slack $inst]]
      }
    }
  }
  return [list $fast $cells]
}

# Repair swaps thresholds by slack alone and knows no share. Where it went over the cap, power
# recovery first gives back the slack that paths do not need, and then the SLVT cells with the
# most slack go to their LVT twins.
proc cap_slvt_share {cap} {
  lassign [slvt_cells] fast cells
  if {[llength $fast] <= $cap * $cells} {
    puts [format "slvt: %d of %d cells, under the cap" [llength $fast] $cells]
    return
  }
  repair_timing -recover_power 100

  lassign [slvt_cells] fast cells
  set excess [expr {[llength $fast] - int(floor($cap * $cells))}]
  puts [format "slvt: %d of %d cells, %d over a cap of %.0f%%" [llength $fast] $cells [expr {max(0, $excess)}] [expr {100 * $cap}]]
  if {$excess <= 0} {
    return
  }
  # Cells that the flow keeps by hand stay as they are.
  set candidates {}
  foreach item [lsort -real -decreasing -index 2 $fast] {
    if {![[lindex $item 0] isDoNotTouch]} {
      lappend candidates $item
    }
  }
  foreach item [lrange $candidates 0 [expr {$excess - 1}]] {
    lassign $item inst twin
    $inst swapMaster $twin
  }
}

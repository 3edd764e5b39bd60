# Placed timing and area, with failing endpoints grouped by unit

proc unit_of {pin} {
  if {[string first / $pin] < 0} {
    return "(ports)"
  }
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set parts [split $name .]
  set cut 0
  set depth 0
  for {set index 0} {$index < [llength $parts] && $depth < 2} {incr index} {
    if {[string match u_* [lindex $parts $index]]} {
      set cut [expr {$index + 1}]
      incr depth
    }
  }
  if {$cut == 0} {
    return "(own logic)"
  }
  return [join [lrange $parts 0 [expr {$cut - 1}]] .]
}

set stage [expr {[info exists report_stage] ? $report_stage : "place"}]

report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup.txt

# Hold is read from the libraries' own tables, as hold repair reads it. On the routed tile the
# router's estimate of sign-off took a port input's hold path 7.7 ps faster than the tables did,
# and sign-off read the tables' delays.
run_hook before_hold_reading
report_checks -path_delay min -digits 1 > $report_dir/${stage}_hold.txt
set hold_wns [worst_slack -min]
set hold_by_scene {}
if {[info exists ::scenes]} {
  foreach scene $::scenes {
    dict set hold_by_scene $scene [list [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
}
run_hook after_hold_reading
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt

set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [unit_of [get_full_name [$path endpoint]]]
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack ""]
  }
  lassign [dict get $units $unit] count worst from
  if {$slack <= $worst} {
    set worst $slack
    set from [get_full_name [$path startpoint]]
  }
  dict set units $unit [list [incr count] $worst $from]
}
set report [open $report_dir/${stage}_units.txt w]
puts $report [format "%-36s %9s %10s  %s" unit endpoints "worst ps" "worst path from"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst from
  puts $report [format "%-36s %9d %10.1f  %s" $unit $count $worst $from]
}
close $report
puts "failing endpoints by unit: [dict size $units] units"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

set lines [list \
  [format "setup_wns_ps %.1f" [worst_slack -max]] \
  [format "setup_tns_ps %.1f" [total_negative_slack -max]] \
  [format "hold_wns_ps %.1f" $hold_wns] \
  [format "cells %d" $cells] \
  [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
# Each corner, and the clock arrival at the registers once the tree is built
if {[info exists ::scenes]} {
  foreach scene $::scenes {
    lappend lines [format "setup_wns_ps_%s %.1f" $scene [worst_slack -max -corner $scene]]
    lappend lines [format "setup_tns_ps_%s %.1f" $scene [total_negative_slack -max -corner $scene]]
    lassign [dict get $hold_by_scene $scene] hold_scene_wns hold_scene_tns
    lappend lines [format "hold_wns_ps_%s %.1f" $scene $hold_scene_wns]
    lappend lines [format "hold_tns_ps_%s %.1f" $scene $hold_scene_tns]
  }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  dict for {scene pins} [::clock_arrival::sinks core_clk] {
    set arrivals [dict values $pins]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    lappend lines [format "insertion_ps_%s %.1f" $scene $latest]
    lappend lines [format "skew_ps_%s %.1f" $scene [expr {$latest - $earliest}]]
  }
}

set metrics [open $report_dir/${stage}_metrics.txt w]
puts $metrics [join $lines \n]
close $metrics
puts [join $lines \n]

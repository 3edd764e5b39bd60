# Port lists and edge spans for pin placement

# Ports whose names match a regular expression, buses in bit order
proc ports_in_order {expression} {
  set keyed {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {![regexp $expression $name]} {
      continue
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Edge region from a start and end in microns
proc edge_span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

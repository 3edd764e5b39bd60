# Settings and libraries of the level named by LEVEL, for the hand-off sessions

source $flow_dir/[dict get {nbic_tile tile nbic_top top} $::env(LEVEL)]/settings.tcl
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

# The top reads the tile's views of the corner, as its layout and sign-off do.
proc read_level_views {corner} {
  global build_dir design view_corner
  read_kit_lef
  read_kit_liberty $corner
  if {$design eq "nbic_top"} {
    set tile_views $build_dir/../$::tile_cell/views
    read_lef $tile_views/$::tile_cell.lef
    read_liberty $tile_views/${::tile_cell}_$view_corner.lib
  }
  read_db $build_dir/finish.odb
}

# A port budget counted from a register's clock pin (-reference_pin), as a number counted from the
# clock's edge at the port: the pin's late arrival goes into -max budgets and its early arrival into
# -min budgets, outputs included, as sign-off's timer reads a reference pin. Timers differ on an output
# budget against such a pin (one takes the pin as a capture clock, early for setup), so a number reads
# the same in all of them. Other lines come back unchanged.
proc budget_as_number {line} {
  set delay {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$}
  if {![regexp $delay $line -> direction value clock options pin ports]} {
    return $line
  }
  set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
  set edge_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$edge eq "fall"}]]]
  set late [string match "*-max*" $options]
  set arrival [get_property [get_pins $pin] arrival_[expr {$late ? "max" : "min"}]_$edge]
  set latency [expr {$arrival - $edge_time}]
  set value [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
  return [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s%s" $direction $value $clock $options $ports]
}

# Timing model of the top's ports at one corner, with the tile's view of that corner

source [file dirname [info script]]/../common.tcl
source $flow_dir/views/level.tcl

set mode $::env(VIEW_MODE)
read_level_views $corner
# Sign-off's parasitics of the corner, so that the model reads the port nets as sign-off did: the
# flow's own extraction read the west edge's AHB and JTAG port nets with up to 16% more capacitance.
read_spef $::env(VIEW_SPEF)

# The model reads the mode's plain constraints without the driving cells, which would count into every
# arc, and without clock uncertainty, which the chip's own clocks carry.
set plain [open $build_dir/handoff_${mode}_$view_corner.sdc]
set lines [split [read $plain] \n]
close $plain
set model_sdc $build_dir/handoff_model_$mode.sdc
set kept [open $model_sdc w]
foreach line $lines {
  if {![regexp {^set_(driving_cell|clock_uncertainty) } $line]} {
    puts $kept $line
  }
}
close $kept
read_sdc $model_sdc

write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib

# Port budgets of the model
# The plain constraints count each budget from a register's clock pin. The model has no such pin, so
# the pin's latency at this corner moves into the budget: the late latency into -max budgets and the
# early one into -min budgets, outputs included, as the timer reads a reference pin.
# The model's setup and hold arcs carry the derates and its delay arcs take the chip's own, so the
# global derates stay, and those of the SRAMs, which are inside the model, go. The clock ports lose
# their driving cells, since the model's clock arcs start at its own pin.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set budgets [open $view_dir/${design}_model_$view_corner.sdc w]
foreach line $lines {
  if {[regexp {^set_timing_derate -cell_delay } $line]} {
    continue
  }
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    continue
  }
  puts $budgets [budget_as_number $line]
}
close $budgets

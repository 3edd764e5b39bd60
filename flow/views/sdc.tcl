# Plain constraints of one mode, with the port budgets resolved on the final layout

source [file dirname [info script]]/../common.tcl
source $flow_dir/views/level.tcl

set mode $::env(VIEW_MODE)
read_level_views $corner

# A corner's own constraints read sign-off's parasitics of that corner, so that each budget counts
# from the arrival that sign-off reads; the mode's constraints take the flow's extraction.
proc read_parasitics {} {
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  } else {
    extract_parasitics -ext_model_file $::extraction_rules -for_timing
  }
}
read_parasitics

# The budgets count from the mean clock arrival of the built tree, as sign-off reads them. Loads set
# after the parasitics are timed only once they are read again.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# The top's model takes each corner's own reading, as sign-off does, since the register nearest the
# mean arrival differs between corners. Beside it, the hand-off's constraints of the corner hold each
# budget as the number that sign-off reads from that register.
if {[info exists ::env(VIEW_SDC)]} {
  write_sdc -digits 4 $::env(VIEW_SDC)
  if {[info exists ::env(VIEW_NUMERIC_SDC)]} {
    set written [open $::env(VIEW_SDC)]
    set lines [split [string trimright [read $written] \n] \n]
    close $written
    set numeric [open $::env(VIEW_NUMERIC_SDC) w]
    foreach line $lines {
      puts $numeric [budget_as_number $line]
    }
    close $numeric
  }
} else {
  write_sdc -digits 4 $view_dir/${design}_$mode.sdc
}

# Plain constraints of one mode, with the port budgets resolved on the final layout

source [file dirname [info script]]/../common.tcl
source $flow_dir/views/level.tcl

set mode $::env(VIEW_MODE)
read_level_views $corner
extract_parasitics -ext_model_file $extraction_rules -for_timing

# The budgets count from the mean clock arrival of the built tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# The top's model takes each corner's own reading, as sign-off does, since the register nearest the
# mean arrival differs between corners.
if {[info exists ::env(VIEW_SDC)]} {
  write_sdc -digits 4 $::env(VIEW_SDC)
} else {
  write_sdc -digits 4 $view_dir/${design}_$mode.sdc
}

# nbic_tile abstract and timing view for one corner

source [file dirname [info script]]/../common.tcl
source $flow_dir/tile/settings.tcl

foreach stage {finish route cts place} {
  if {[file exists $build_dir/$stage.odb]} {
    break
  }
}
set view_dir $build_dir/views
file mkdir $view_dir

read_kit_lef
read_kit_liberty $corner
read_db $build_dir/$stage.odb
read_constraints $project_dir/constraints/${design}_view.sdc

# Before the tree the clock stays ideal, and the model's clock arcs carry no insertion.
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}

# Routed wires are extracted, and earlier ones estimated.
if {$stage in {finish route}} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

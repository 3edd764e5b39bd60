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

# The top's layout reads the tile as flat timing does, which the views above do not give in two ways.
# Flat timing derates the tile's own paths: its late data and early clock make each input's setup check
# 5% of their sum harder (14 ps on the scan inputs at SS), and hold alike, where the views' checks carry
# no derate. And it counts the tile's registers into the mean clock arrival that the top's port budgets
# count from. So the slow and fast corners also get a view written with the derates, under the same
# library name, and the count and mean clock latency of the registers behind the clock pin.
if {$corner in {SS FF}} {
  source $flow_dir/clock_mean.tcl
  lassign [mean_register_clock core_clk] registers latency
  set figures [open $view_dir/${design}_${view_corner}_clock.txt w]
  puts $figures "registers $registers"
  puts $figures [format "mean_latency_ps %.3f" $latency]
  close $figures
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_${view_corner}_flat.lib
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

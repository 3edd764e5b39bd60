# nbic_top hand-off views: abstract, netlist and parasitics of the final layout

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set view_dir [file dirname $build_dir]/views
file mkdir $view_dir
set tile_views $build_dir/../$tile_cell/views

read_kit_lef
read_lef $tile_views/$tile_cell.lef
read_kit_liberty $corner
read_liberty $tile_views/${tile_cell}_$view_corner.lib
read_db $build_dir/finish.odb
read_constraints $project_dir/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/$design.spef
write_verilog $view_dir/$design.v
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

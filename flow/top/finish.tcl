# nbic_top fill and final layout, netlist and GDS with the tile's layout

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/flat_reading.tcl

set ::clock_tree_built 1
set tile_views $build_dir/../$tile_cell/views
read_kit_lef
read_lef $tile_views/$tile_cell.lef
read_kit_corners
read_tile_timing {slow fast}
read_stage eco

filler_placement $filler_cells
global_connect
check_placement

write_stage finish
write_gds_merged finish [list $tile_views/$tile_cell.lef $build_dir/../$tile_cell/finish.gds]

extract_parasitics -ext_model_file $extraction_rules -for_timing
set report_stage finish
source $flow_dir/report.tcl

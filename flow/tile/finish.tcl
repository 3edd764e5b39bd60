# nbic_tile fill and final layout, netlist and GDS

source [file dirname [info script]]/../common.tcl
source $flow_dir/tile/settings.tcl

set ::clock_tree_built 1
read_kit_lef
read_kit_corners
read_stage route

filler_placement $filler_cells
global_connect
check_placement

write_stage finish
write_gds_merged finish

extract_parasitics -ext_model_file $extraction_rules -for_timing
set report_stage finish
source $flow_dir/report.tcl

# Abstract, netlist and parasitics of a level's final layout

source [file dirname [info script]]/../common.tcl
source $flow_dir/views/level.tcl

read_level_views $corner

write_verilog $view_dir/$design.v

# The tile's abstract is the one that the top was laid out with, which make copies.
if {$design eq "nbic_top"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# The parasitics are sign-off's own, one file a corner, which make copies.

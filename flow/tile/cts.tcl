# nbic_tile clock tree and repair at the slow and fast corners

source [file dirname [info script]]/../common.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/vt_cap.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

read_kit_lef
read_kit_corners
read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Tree from the clock pin at the centre of the south edge
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_slew -max_skew $clock_skew
estimate_parasitics -placement

# Port budgets count from the mean arrival of the tree just built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $project_dir/constraints/${design}_impl.sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Setup, then hold with the delay cells
repair_design
repair_timing -setup
cap_slvt_share $slvt_cap
detailed_placement

# Spare groups for the cells that the tree and repair put out of reach of every group
add_late_spare_groups $spare_limit $report_dir/spares_late.txt
detailed_placement

# The scan enable has a narrow window at its flops, between the top's 400 ps budget and its
# -20 ps early arrival, so hold repair may take setup slack there and setup repair wins it back.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use $hold_cells
repair_timing -setup
cap_slvt_share $slvt_cap
detailed_placement
check_placement

write_stage cts
set report_stage cts
source $flow_dir/report.tcl

# nbic_tile layout settings

# Floorplan
set design nbic_tile
# Outline fixed at RTL freeze (the sign-off die-area goal); 68% utilization sized it
set tile_side 106.92
set final_utilization 0.68
set growth_after_placement 0.055
set core_margin 1.08
set side_step 1.08
set site asap7sc7p5t
set signal_layers M2-M6
set clock_layers M4-M6

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set sample_span {0.06 0.40}
set test_span {0.42 0.48}
set reset_span {0.52 0.58}
set control_span {0.60 0.94}

# Grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_pitch 4.32
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# Placement
set placement_density 0.68
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
# SLVT share after repair, three points under the target to leave room for the tree and hold repair
set slvt_cap 0.25

# Spares
# Every cell lies within the base reach of a group's centre, which leaves 1.2 um for the group's own
# size and 1.3 um for later moves under the 20 um limit. The control units' registers get a denser
# cover, which brings the groups to 1% of the cells (doc/floorplan.rst, Spare cells).
set spare_reach 17.5
set spare_control_reach 5.0
set spare_limit 19.0
set spare_regions {
  regs {^u_regs\.}
  sequencer {\.u_sequencer\.}
  track {\.u_track\.}
}

# Scan
set scan_chains 4
set scan_axis y
set scan_exclude {}
set first_stage_pattern *first_stage*
set lockup_cell DLLx1_ASAP7_75t_R

# Clock tree
# Clock wires are estimated on M5, where the router takes them, not at the platform's average
# of all layers, which is 2.7 times as resistive.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_slew 60
set clock_skew 25

# Hold repair
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 0

# Routing
set extraction_rules $platform_dir/rcx_patterns.rules
set route_time_limit 2400
# Sign-off's extraction read a scan input path 0.1 ps worse than the router's, so repair keeps 2 ps in hand.
set routed_setup_margin 2

# Finish
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

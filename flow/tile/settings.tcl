# nbic_tile layout settings

# Floorplan
set design nbic_tile
set final_utilization 0.68
set growth_after_placement 0.12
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

# Scan
set scan_chains 4
set scan_axis y
set scan_exclude {}
set first_stage_pattern *first_stage*
set lockup_cell DLLx1_ASAP7_75t_R

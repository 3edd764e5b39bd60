# nbic_top layout settings

# Floorplan
set design nbic_top
set tile_cell nbic_tile
set tiles 8
set aspect_ratio 5.5
set channel 12.0
set least_side_margin 5.4
set north_margin 5.4
set core_margin 1.08
set tile_halo 2.16
set sram_halo 2.16
set short_row 14.0
set least_strip_rows 10.8
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7

# Macros
set west_srams {g_capture[0].u_bank.u_ram g_capture[1].u_bank.u_ram g_bin[0].u_bank.u_ram u_delay_line.u_ram}
set east_srams {g_bin[1].u_bank.u_ram g_capture[2].u_bank.u_ram g_capture[3].u_bank.u_ram}
set dense_sram u_delay_line.u_ram

# Regions
set region_density 0.5
set feed_levels 3
set mbist_prefix u_mbist_ctrl.
set arbiter_prefix u_tile_arbiter.
set arbiter_width 40.0
set return_registers u_tile_arbiter.return_rdata*
set control_span {0.60 0.94}
set march_engines {
  u_mbist_ctrl.g_capture[0].u_march g_capture[0].u_bank
  u_mbist_ctrl.g_capture[1].u_march g_capture[1].u_bank
  u_mbist_ctrl.g_capture[2].u_march g_capture[2].u_bank
  u_mbist_ctrl.g_capture[3].u_march g_capture[3].u_bank
  u_mbist_ctrl.g_bin[0].u_march g_bin[0].u_bank
  u_mbist_ctrl.g_bin[1].u_march g_bin[1].u_bank
  u_mbist_ctrl.u_delay_march u_delay_line
}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set sample_span {0.06 0.40}
set test_span {0.42 0.48}
set centre_span 12.0

# Grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_pitch 4.32
set m7_strap_width 0.544
set m7_strap_pitch 10.8
# M8 and M9 at the kit's widest (2 um), with the 1 um spacing that wide metal needs
set m8_strap_width 2.0
set m8_strap_pitch 6.0
set m8_strap_spacing 1.0
set m9_strap_width 2.0
set bump_pitch 50.0
set bump_pad 16.0
# Feed points along each M9 strap under a bump pad
set pad_feed_points 5
# Dense M5 over the SRAMs, which draw 5 mW each through their M4 pins
set sram_strap_width 0.216
set sram_strap_pitch 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# Placement
set placement_density 0.60
set port_buffer BUFx12f_ASAP7_75t_SL
set long_net_span 100.0
set long_net_layers M6-M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
# SLVT share after repair, three points under the target to leave room for the tree and hold repair
set slvt_cap 0.25

# Spares
# As in the tile, with a looser control cover, since the base cover alone takes 2% of the cells here
set spare_reach 17.5
set spare_control_reach 14.0
set spare_limit 19.0
set spare_regions {
  ahb {^u_ahb_slave\.}
  bridge {^u_bridge_(ahb|core)\.}
  tap {^u_tap\.}
  mbist {^u_mbist_ctrl\.}
  allocator {^u_allocator\.}
  arbiter {^u_tile_arbiter\.}
}

# Scan
set scan_chains 4
set scan_first_chain 32
set scan_axis x
# The TAP and the reset synchronizers run the test and stay off the chains
set scan_exclude {u_tap.* u_core_reset_sync.* u_fabric_reset_sync.*}
set first_stage_pattern *first_stage*
set lockup_cell DLLx1_ASAP7_75t_R

# Clock tree
# Clock wires are estimated on M5, where the router takes the tree's lower levels. The skew limit is
# the top's share of the 120 ps across both levels, with the tiles' own skew of about 14 ps on top.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_slew 60
# Sink slew at SS on the routes above which a clock leaf is made stronger, about 60 ps at TT
set clock_leaf_slew_limit 75
set clock_skew 40
# Skew that the tree may spend on late paths. The polyphase filter's paths part early in the tree and
# lose 25 to 45 ps to the derate on the branches that they do not share.
set clock_useful_skew 40
set sram_clock_pins {clk wclk rclk}
# Tile clock tree along the tile row, a row below the tiles' south edge
set tile_clock_pin core_clk
set tile_clock_buffer BUFx12f_ASAP7_75t_SL
set tile_clock_offset 1.5
set tile_clock_layers M6-M7
# Sinks of the test clock multiplexer further than this from the fabric registers' median move to it
set fabric_gather_reach 60.0
# Clock nets within this reach of the test clock multiplexer, and how many of them are tried as its feed
set mux_feed_reach 80.0
set mux_feed_trials 8
set mux_feed_buffer BUFx12f_ASAP7_75t_SL
# Delay of one buffer of the tile tree at SS, and the most buffers that a balance adds or takes out
set tile_clock_step 13.0
set tile_clock_rounds 8
# The most buffers that the core's tree may wait at its root
set core_clock_rounds 24
# Mean clock latency of the tile's registers behind its clock pin at SS, from the flat run of the
# seventh tile and sixth top sign-off runs (146 to 166 ps); the tile's view gives 137 to 162 ps.
set tile_register_latency 157.0
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
# From the tree on, estimates follow the extraction rules rather than each layer's own values.
set extraction_rules $platform_dir/rcx_patterns.rules

# Hold repair
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 5

# Routing
set route_time_limit 2400
# Slew repair on the global routes keeps a quarter of each limit in hand. With 15%, sign-off read the
# detailed routes of the first layout with spares at 328 ps at SS against 320 ps, on the buffer chain
# of a TAP tie-high and on test_mode's tree, both nets the length of a tile or more.
set route_slew_margin 25
set test_mode_buffer BUFx12f_ASAP7_75t_R
# Sign-off's extraction reads the strip's paths about 16 ps slower than the router's since the M8
# straps cover two thirds of the die, so the routes are repaired with that much margin.
set routed_setup_margin 20

# Timing ECO
# On the routed top sign-off read setup up to 14 ps and hold up to 9 ps worse than the router on a few
# port and scan paths, so the ECO aims at 10 ps of each.
set eco_setup_margin 10
set eco_hold_margin 10

# Finish
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

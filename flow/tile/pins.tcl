# nbic_tile pins: samples in and control on the south edge, samples out on the north

source $flow_dir/pins.tcl

proc tile_span {edge span} {
  global side
  lassign $span from to
  return [edge_span $edge [expr {$from * $side}] [expr {$to * $side}]]
}

set samples_in [ports_in_order {^din(_valid)?(\[|$)}]
set samples_out [ports_in_order {^dout(_valid)?(\[|$)}]
set test_ports [ports_in_order {^scan_(in|out)\[}]
set reset_ports [ports_in_order {^(core_rst_n|scan_en|test_mode)$}]
set control_ports [ports_in_order {^ctl_}]

set_io_pin_constraint -pin_names $samples_in -region [tile_span bottom $sample_span] -group -order
set_io_pin_constraint -pin_names $samples_out -region [tile_span top $sample_span] -group -order
set_io_pin_constraint -pin_names $test_ports -region [tile_span bottom $test_span]
set_io_pin_constraint -pin_names $reset_ports -region [tile_span bottom $reset_span]
set_io_pin_constraint -pin_names $control_ports -region [tile_span bottom $control_span]

# The clock pin sits at the centre of the south edge, where the top's tree taps it.
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$side / 2}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

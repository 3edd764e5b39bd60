# nbic_top pins: each chain's samples and scan under and over its tile, bus ports west

source $flow_dir/pins.tcl

proc tile_span {edge index span} {
  global tile_x tile_side
  lassign $span from to
  set x [dict get $tile_x $index]
  return [edge_span $edge [expr {$x + $from * $tile_side}] [expr {$x + $to * $tile_side}]]
}

for {set index 0} {$index < $tiles} {incr index} {
  set first [expr {4 * $index}]
  set last [expr {$first + 3}]
  set samples_in [ports_in_order "^din${index}(_valid)?(\\\[|\$)"]
  set samples_out [ports_in_order "^dout${index}(_valid)?(\\\[|\$)"]
  set test_ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend test_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $samples_in -region [tile_span bottom $index $sample_span] -group -order
  set_io_pin_constraint -pin_names $samples_out -region [tile_span top $index $sample_span] -group -order
  set_io_pin_constraint -pin_names $test_ports -region [tile_span bottom $index $test_span]
}

# The clock enters at the centre of the south edge, with the test controls beside it.
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $centre 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_in_order {^(core_rst_n|scan_en|test_mode)$}] \
  -region [edge_span bottom [expr {$centre + 1}] [expr {$centre + $centre_span}]]

set own_scan {}
for {set bit $scan_first_chain} {$bit < $scan_first_chain + $scan_chains} {incr bit} {
  lappend own_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set west_ports [concat \
  [ports_in_order {^(ahb_clk|ahb_rst_n|hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hwdata|hready|hreadyout|hrdata|hresp)(\[|$)}] \
  [ports_in_order {^(tck|trst_n|tms|tdi|tdo)$}] \
  $own_scan]
set_io_pin_constraint -pin_names $west_ports -region [edge_span left $core_margin $strip_top]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

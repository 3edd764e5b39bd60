# nbic_top clock tree, balanced against the tiles' own insertion, and repair at the slow and fast corners

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/vt_cap.tcl
source $flow_dir/top/repair.tcl

set tile_views $build_dir/../$tile_cell/views
read_kit_lef
read_lef $tile_views/$tile_cell.lef
read_kit_corners
read_liberty -corner slow $tile_views/${tile_cell}_slow.lib
read_liberty -corner fast $tile_views/${tile_cell}_fast.lib
read_stage place
set_extraction_rules_file $extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# SRAM clock pins off the tree
# Left on the clock net, the SRAMs get a macro branch of their own, clocked well ahead of the
# registers around them, so they are taken off for the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
      dict lappend sram_clocks $inst $iterm
      $iterm disconnect
    }
  }
}

# Tile clock pins off the tree
# The tree builder took the tiles' pins as sinks with their views' insertion, but balanced them only
# within its skew limit, and the routes moved them further apart: 242 to 314 ps at SS, so that the
# tiles' registers spread over 130 ps in the flat run. The tiles get a tree of their own below.
set tile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    set iterm [$inst findITerm $tile_clock_pin]
    set box [$iterm getBBox]
    lappend tile_clocks [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] $iterm]
    $iterm disconnect
  }
}
set tile_clocks [lsort -real -index 0 $tile_clocks]

# Tree from the clock pin at the centre of the south edge
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_slew -max_skew $clock_skew -useful_skew $clock_useful_skew

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree two levels above the
# leaf of its wrapper's read register. Its own buffer is slower than a leaf under the SRAM's 25 fF
# pin, so the earlier tap clocks it with that register or a little ahead, which eases the SRAM's
# 50 ps hold and its 218 ps read. Hung straight on the leaf, the pin slowed the leaf by 50 ps and
# missed hold by 160 ps.
set sram_index 0
dict for {ram iterms} $sram_clocks {
  set wrapper [string range [plain_name $ram] 0 end-[string length .u_ram]]
  set leaf ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string first "$wrapper." [plain_name $inst]] != 0} {
      continue
    }
    foreach clock_pin [$inst getITerms] {
      if {[$clock_pin isClocked]} {
        set leaf [$clock_pin getNet]
      }
    }
    break
  }
  if {$leaf eq ""} {
    error "no clocked register in $wrapper for [plain_name $ram]"
  }

  set feed [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL"} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend pins [get_pins "[$ram getName]/[[$iterm getMTerm] getName]"]
  }
  set pin_box [[lindex $iterms 0] getBBox]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
    -buffer_name sram_clock_$sram_index -net_name sram_clock_$sram_index \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
  incr sram_index
}

# Test clock multiplexer
# In shift and capture the fabric tree hangs behind the multiplexer, which the tree builder clocks as
# a plain sink. The fabric registers then came 40 to 55 ps after the mean of the core's port registers,
# over the port skew limit, and a lockup latch from a fabric register to a core one missed setup in
# capture by 19 ps. The multiplexer's core_clk input is fed from the net above its leaf buffer.
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq {u_fabric_clock_mux.u_clock_ao}} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [string match *core_clk* [$net getName]]} {
        set mux_pin $iterm
      }
    }
  }
}
set leaf [$mux_pin getNet]
set feed [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
$mux_pin disconnect
$mux_pin connect $feed
puts "test clock multiplexer fed from [$feed getName]"
estimate_parasitics -placement

# Tile clock tree
# A symmetric tree along the south edge of the tile row, fed from the root buffer's net, gives every
# tile's pin the same arrival: a buffer below each pin, one between each pair, one for each half of
# the row, a repeater halfway to the centre on each side and one at the centre.
set root_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      set root_net [$output getNet]
    }
  }
}
set row_y [expr {[lindex $tile_clocks 0 1] - $tile_clock_offset}]
set level {}
foreach tile $tile_clocks {
  lassign $tile x y iterm
  $iterm connect $root_net
  set pin [get_pins "[[$iterm getInst] getName]/$tile_clock_pin"]
  set buffer [insert_buffer -buffer_cell $tile_clock_buffer -load_pins $pin \
    -buffer_name tile_clock_leaf -net_name tile_clock_leaf -location [list $x $row_y]]
  lappend level [list $x [get_full_name $buffer]]
}
foreach name {pair half} {
  set next {}
  foreach {left right} $level {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
    set buffer [insert_buffer -buffer_cell $tile_clock_buffer \
      -load_pins [get_pins [list [lindex $left 1]/A [lindex $right 1]/A]] \
      -buffer_name tile_clock_$name -net_name tile_clock_$name -location [list $x $row_y]]
    lappend next [list $x [get_full_name $buffer]]
  }
  set level $next
}
set centre [expr {([lindex $level 0 0] + [lindex $level 1 0]) / 2.0}]
set repeaters {}
foreach node $level {
  set x [expr {([lindex $node 0] + $centre) / 2.0}]
  set buffer [insert_buffer -buffer_cell $tile_clock_buffer -load_pins [get_pins [lindex $node 1]/A] \
    -buffer_name tile_clock_repeater -net_name tile_clock_repeater -location [list $x $row_y]]
  lappend repeaters [get_full_name $buffer]/A
}
set tile_root [insert_buffer -buffer_cell $tile_clock_buffer -load_pins [get_pins $repeaters] \
  -buffer_name tile_clock_root -net_name tile_clock_root -location [list $centre $row_y]]
estimate_parasitics -placement

# Tile clock delay
# The tiles' registers should come with the strip's, so that the port budgets, which count from the
# mean arrival of the registers, read the same for the top alone and for both levels flat. Delay
# buffers go ahead of the tile tree's root until its pins reach the strip's mean arrival at SS less the
# tiles' own latency.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}
set ::clock_tree_built 1
set strip_mean [mean_clock_arrival core_clk slow]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell" *] -filter "name == $tile_clock_pin"]
proc tile_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}
set tile_target [expr {$strip_mean - $tile_register_latency}]
set delays 0
set arrival [tile_arrival $tile_pins]
while {$delays < $tile_clock_delays} {
  set delay_buffer [insert_buffer -buffer_cell $tile_clock_buffer -load_pins [get_pins [get_full_name $tile_root]/A] \
    -buffer_name tile_clock_delay -net_name tile_clock_delay -location [list $centre $row_y]]
  estimate_parasitics -placement
  set later [tile_arrival $tile_pins]
  if {abs($later - $tile_target) >= abs($arrival - $tile_target)} {
    set inst [$block findInst [get_full_name $delay_buffer]]
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  set tile_root $delay_buffer
  set arrival $later
  incr delays
}
puts [format "tile clock tree: %d delay buffers, pins at %.1f ps at SS against %.1f (strip mean %.1f)" \
  $delays [tile_arrival $tile_pins] $tile_target $strip_mean]
foreach pin [get_pins $tile_pins] {
  puts [format "  %s %.1f" [get_full_name $pin] [slow_arrival $pin]]
}
detailed_placement

# Port budgets count from the mean arrival of the tree just built, so the constraints are read again,
# with the capture mode beside them.
set ::clock_tree_built 1
add_capture_mode
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Setup, then hold with the delay cells
repair_design
repair_timing -setup
cap_slvt_share $slvt_cap
detailed_placement

repair_hold -allow_setup_violations
repair_timing -setup
cap_slvt_share $slvt_cap
detailed_placement
check_placement

write_stage cts
set report_stage cts
source $flow_dir/report.tcl

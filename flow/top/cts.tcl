# nbic_top clock tree, balanced against the tiles' own insertion, and repair at the slow and fast corners

source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/vt_cap.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl
source $flow_dir/top/repair.tcl
source $flow_dir/top/tile_clock.tcl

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
# registers around them, so they are taken off for the tree. An SRAM behind its clock gate stays on
# the gate, and the gate's clock input comes off the tree instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clocks [dict create]
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} {
      continue
    }
    dict lappend sram_clocks $inst $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set sram_gates $inst [$driver getInst]
    } else {
      $iterm disconnect
    }
  }
}
dict for {ram gate} $sram_gates {
  [$gate findITerm CLK] disconnect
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

# Fabric branch beside its registers
# The placer put the test clock multiplexer beside the ahb_clk pin on the west edge, 290 um from the
# fabric's registers in the middle of the strip, so the branch behind it took 330 ps at SS once routed.
# In capture its core_clk feed then had to come from next to the root, 320 um east of it, and one
# buffer on that wire left the fabric 72 ps after the port registers' mean. The multiplexer, and those
# registers behind it that lie away from the fabric (the fabric's reset synchronizer by the bus pins),
# move to the fabric registers' median, so that the branch is short and its feed comes from a tree net
# beside it. The wire from the ahb_clk pin is buffered by the tree. Scan lockup latches stay where the
# chains put them: one moved to the fabric left its output 250 um from the next register of its chain,
# and that path missed setup in capture by 35 ps. Spare flops stay in their groups.
set fabric_mux [$block findInst u_fabric_clock_mux.u_clock_ao]
set fabric_sinks {}
set fabric_front [list [[$fabric_mux findITerm Y] getNet]]
while {[llength $fabric_front]} {
  set next {}
  foreach net $fabric_front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend fabric_sinks $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set fabric_front $next
}
set xs {}
set ys {}
foreach inst $fabric_sinks {
  if {[regexp {^(u_bridge_ahb|u_ahb_slave)\.} [plain_name $inst]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set fabric_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set fabric_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set moved {}
foreach inst $fabric_sinks {
  lassign [$inst getLocation] x y
  if {![string match scan_lockup* [$inst getName]] && ![string match spare_* [$inst getName]]
      && (abs($x - $fabric_x) + abs($y - $fabric_y)) / double($dbu) > $fabric_gather_reach} {
    $inst setLocation $fabric_x $fabric_y
    lappend moved [plain_name $inst]
  }
}
lassign [$fabric_mux getLocation] x y
puts [format "test clock multiplexer moved from (%.1f, %.1f) to the fabric's median (%.1f, %.1f) um, with %s" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($fabric_x) / $dbu}] \
  [expr {double($fabric_y) / $dbu}] [expr {[llength $moved] ? [join $moved {, }] : "no other cell"}]]
$fabric_mux setLocation $fabric_x $fabric_y
detailed_placement

# Tree from the clock pin at the centre of the south edge
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_slew -max_skew $clock_skew -useful_skew $clock_useful_skew

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree two levels above the
# leaf of its wrapper's read register. Its own buffer is slower than a leaf under the SRAM's 25 fF
# pin, so the earlier tap clocks it with that register or a little ahead, which eases the SRAM's
# 50 ps hold and its 218 ps read. Hung straight on the leaf, the pin slowed the leaf by 50 ps and
# missed hold by 160 ps. An SRAM's clock gate moves beside its pin and takes the tap, and the buffer
# goes between the gate and the pin.
set sram_index 0
dict for {ram iterms} $sram_clocks {
  set wrapper [string range [plain_name $ram] 0 end-[string length .u_ram]]
  set leaf ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string first "$wrapper." [plain_name $inst]] != 0
        || [string match ICG* [$master getName]]} {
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
  set pin_box [[lindex $iterms 0] getBBox]
  if {[dict exists $sram_gates $ram]} {
    set gate [dict get $sram_gates $ram]
    [$gate findITerm CLK] connect $feed
    $gate setLocation [$pin_box xMin] [$pin_box yMin]
  }
  foreach iterm $iterms {
    if {![dict exists $sram_gates $ram]} {
      $iterm connect $feed
    }
    lappend pins [get_pins "[$ram getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
    -buffer_name sram_clock_$sram_index -net_name sram_clock_$sram_index \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
  incr sram_index
}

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
insert_buffer -buffer_cell $tile_clock_buffer -load_pins [get_pins $repeaters] \
  -buffer_name tile_clock_root -net_name tile_clock_root -location [list $centre $row_y]
estimate_parasitics -placement

# The long nets of the tile tree keep to the upper layers, where mirrored nets get the same resistance.
call_hook keep_on_layers $tile_clock_layers [get_nets {tile_clock_pair* tile_clock_half* tile_clock_repeater* tile_clock_root*}]
set ::clock_tree_built 1
balance_tile_clocks {estimate_parasitics -placement}

# Test clock multiplexer
# In shift and capture the fabric tree hangs behind the multiplexer, which the tree builder clocks as
# a plain sink. Its registers then came 40 to 63 ps after the mean of the core's port registers, over
# the port skew limit, and a lockup latch from a fabric register to a core one missed setup in
# capture by 19 ps. The multiplexer's core_clk input is moved to the net of the tree whose arrival,
# with the fabric tree's own delay behind the multiplexer, comes nearest the core's mean arrival. This
# comes after the tiles' tree, whose balance may make the core's tree wait at its root: a feed taken
# from the root net before that was left 130 ps early.
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq {u_fabric_clock_mux.u_clock_ao}} {
    set mux $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [string match *core_clk* [$net getName]]} {
        set mux_pin $iterm
      } elseif {[$iterm isInputSignal] && $net ne "NULL" && [string match *ahb_clk* [$net getName]]} {
        set mux_fabric_pin $iterm
      }
    }
  }
}
estimate_parasitics -placement
set ::clock_tree_built 1
set fabric_input [get_pins [plain_name $mux]/[[$mux_fabric_pin getMTerm] getName]]
set fabric_delays {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  if {[regexp {^(u_bridge_ahb|u_ahb_slave)\.} [get_full_name $pin]]} {
    lappend fabric_delays [expr {[slow_arrival $pin ahb_clk] - [slow_arrival $fabric_input ahb_clk]}]
  }
}
set fabric_delay [expr {[tcl::mathop::+ {*}$fabric_delays] / [llength $fabric_delays]}]
set wanted [expr {[mean_clock_arrival core_clk slow] - $fabric_delay}]
set mux_box [$mux getBBox]
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
      || ![string match *core_clk* [$net getName]]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set distance [expr {(abs([$box xMin] - [$mux_box xMin]) + abs([$box yMin] - [$mux_box yMin])) / double($dbu)}]
  if {$distance > $mux_feed_reach} {
    continue
  }
  set arrival [slow_arrival [get_pins [plain_name [$driver getInst]]/[[$driver getMTerm] getName]]]
  lappend candidates [list [expr {abs($arrival - $wanted)}] $net]
}
set trials [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$mux_feed_trials - 1}]] {
  lindex $candidate 1
}]

# The nets on the way from the root to the multiplexer's own leaf are tried too, the core's delay
# buffers at the root among them.
set net [$mux_pin getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || (![string match clkbuf_* [[$driver getInst] getName]]
                            && ![string match core_clock_delay* [[$driver getInst] getName]])} {
    break
  }
  lappend trials $net
  set net [[[$driver getInst] findITerm A] getNet]
}

# The feed goes through a buffer of its own beside the tried net's driver, which keeps the long wire to
# the multiplexer off that net: hung on a net near the root without one, it slowed the tree by 60 ps.
set mux_input [get_pins [plain_name $mux]/[[$mux_pin getMTerm] getName]]
set feed_buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $mux_feed_buffer \
  -load_pins $mux_input -buffer_name fabric_clock_feed -net_name fabric_clock_feed]]]
set feed_pin [$feed_buffer findITerm A]
set best ""
foreach candidate [lsort -unique $trials] {
  $feed_pin disconnect
  $feed_pin connect $candidate
  $feed_buffer setLocation {*}[[[$candidate getFirstOutput] getInst] getLocation]
  estimate_parasitics -placement
  set miss [expr {abs([slow_arrival $mux_input] - $wanted)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $candidate]
  }
}
$feed_pin disconnect
$feed_pin connect [lindex $best 1]
$feed_buffer setLocation {*}[[[[lindex $best 1] getFirstOutput] getInst] getLocation]
puts [format "test clock multiplexer fed from %s, %.1f ps from the wanted %.1f ps (fabric tree %.1f ps)" \
  [[lindex $best 1] getName] [lindex $best 0] $wanted $fabric_delay]
estimate_parasitics -placement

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

# Spare groups for the cells that the tree and repair put out of reach of every group, such as the
# leaves and slew buffers of the spare flops in the north margin
add_late_spare_groups $spare_limit $report_dir/spares_late.txt
detailed_placement

repair_hold -allow_setup_violations
repair_timing -setup
cap_slvt_share $slvt_cap
detailed_placement
check_placement

write_stage cts
set report_stage cts
source $flow_dir/report.tcl

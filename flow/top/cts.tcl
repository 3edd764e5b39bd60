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

# Tree from the clock pin at the centre of the south edge
# The tiles' clock pins are sinks with the insertion of their timing views, which the tree balances.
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

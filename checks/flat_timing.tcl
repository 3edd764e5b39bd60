# Flat timing of nbic_top with every tile's netlist and parasitics, one corner a session

set corner $::env(FLAT_CORNER)
set lib_dir $::env(FLAT_LIB_DIR)

# Kit and SRAM views of the corner
foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$sram.lib
}

# Both levels linked flat
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nbic_top

# Parasitics, each tile's under its instance
proc read_parasitics {} {
  set tiles 0
  if {$::env(FLAT_TOP_SPEF) eq ""} {
    return $tiles
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance [get_cells -filter "ref_name == nbic_tile" *] {
    read_spef -path [get_full_name $instance] $::env(FLAT_TILE_SPEF)
    incr tiles
  }
  return $tiles
}

# The port budgets follow the built tree, so the constraints see it as built. The parasitics are read
# again after the constraints, because loads set after a SPEF are not timed until it is read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set annotated [read_parasitics]
puts "figure tiles_annotated $annotated"

# Drivers without parasitics, where their nets have loads
# Unread outputs, such as a full adder's spare carry, carry no parasitics and time nothing.
if {$annotated > 0} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $listing \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]

      # The listing also names outputs that the netlist leaves unconnected, which have no net at all
      if {$net eq ""} {
        continue
      }
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
      if {$unannotated <= 5} {
        puts "no parasitics on the net of $name"
      }
    }
  }
  puts "figure unannotated_drivers $unannotated"
}

puts [format "figure setup_wns_ps %.1f" [worst_slack -max]]
puts [format "figure setup_tns_ps %.1f" [total_negative_slack -max]]
puts [format "figure hold_wns_ps %.1f" [worst_slack -min]]
puts [format "figure hold_tns_ps %.1f" [total_negative_slack -min]]

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# A lockup latch that borrows reads zero, and its output path carries the time borrowed
set latch_outputs [all_registers -level_sensitive -output_pins]
if {[llength $latch_outputs] > 0} {
  set path [lindex [find_timing_paths -from $latch_outputs -path_delay max] 0]
  if {$path ne ""} {
    puts [format "latch_path %.1f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Clock latency at every register of both levels
# Read with the derates off, which is the midpoint of the early and late arrivals, so that the skew
# leaves out the derate of the shared tree.
unset_timing_derate
report_clock_latency -clock core_clk -digits 1

# Read-back of the hand-off views in the timer, one task a session, named by VIEWS_TASK

set task $::env(VIEWS_TASK)
set platform_dir $::env(VIEWS_PLATFORM)
set lib_dir $platform_dir/lib/NLDM

proc read_kit_liberty {corner} {
  global lib_dir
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
}

# The cell's pins, as the abstract and each timing model give them
if {$task eq "load"} {
  set cell $::env(VIEWS_CELL)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEWS_LEF)
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "$::env(VIEWS_LEF) holds no $cell"
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        puts [format "lef_pin %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [$term getSigType] \
          [[$box getTechLayer] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
  }
  foreach {corner file} $::env(VIEWS_LIBERTY) {
    read_liberty $file
    set library [file rootname [file tail $file]]
    set found [get_lib_cells -quiet $library/$cell]
    if {$found eq ""} {
      error "$file holds no cell $cell"
    }
    foreach pin [get_lib_pins -of_objects $found] {
      puts "lib_pin $corner [get_name $pin] [get_property $pin direction]"
    }
  }
}

# Plain constraints of one mode on the level's netlist; the log is searched for warnings after the marker.
if {$task eq "sdc"} {
  read_kit_liberty SS
  foreach file $::env(VIEWS_LIBERTY) {
    read_liberty $file
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_CELL)
  puts "views: reading $::env(VIEWS_SDC)"
  read_sdc $::env(VIEWS_SDC)
  puts "views: read"
  puts "figure clocks [llength [all_clocks]]"
  puts "figure input_delays [llength [get_ports -quiet [all_inputs]]]"
}

# The top's model as the chip sees it: the wrapper holds one instance of the model, the constraints are
# sign-off's budgets at the port with the reference latency added, and every port's worst slack is listed.
if {$task eq "model"} {
  read_kit_liberty $::env(VIEWS_CORNER)
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_WRAPPER_CELL)
  puts "views: reading $::env(VIEWS_WRAPPER_SDC)"
  read_sdc $::env(VIEWS_WRAPPER_SDC)
  puts "views: read"
  set instance [get_cells $::env(VIEWS_WRAPPER_INSTANCE)]
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    puts [format "slack input %s %s %s" [get_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  foreach port [all_outputs] {
    puts [format "slack output %s %s %s" [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
}

# The top's netlist timed flat with the tile's model of the corner, sign-off's parasitics and the plain
# constraints of the mode: every port's worst slack over all its paths. Sign-off's own records keep one
# path an endpoint, so a port whose worst path ends where another start is worse has no figure there.
if {$task eq "flat"} {
  read_kit_liberty $::env(VIEWS_CORNER)
  read_liberty $::env(VIEWS_TILE_MODEL)
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_CELL)
  read_spef $::env(VIEWS_SPEF)
  puts "views: reading $::env(VIEWS_SDC)"
  read_sdc $::env(VIEWS_SDC)
  puts "views: read"
  # Loads set after the parasitics are timed only once they are read again.
  read_spef $::env(VIEWS_SPEF)
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    puts [format "slack input %s %s %s" [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    foreach side {max min} {
      set path [lindex [find_timing_paths -from $port -path_delay $side] 0]
      if {$path ne ""} {
        puts [format "worst %s %s %s" [get_name $port] $side [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  foreach port [all_outputs] {
    puts [format "slack output %s %s %s" [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
}

# Kit, paths and stage hand-over shared by both levels

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set build_dir [file normalize $::env(RESULTS)]
set report_dir $build_dir/reports
file mkdir $report_dir

# Corners go by the kit's file names (SS for setup, FF for hold, TT for power),
# and the tile's views by the names that sign-off gives them.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view_corner [dict get {SS slow FF fast TT typical} $corner]

set sram_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

proc read_kit_lef {} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach cell $sram_masters {
    read_lef $platform_dir/lef/$cell.lef
  }
}

# With a scene name the libraries serve that scene only, as in a session of several corners.
proc read_kit_liberty {corner {scene ""}} {
  global platform_dir sram_masters
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach flavor {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, which serves every corner.
  foreach cell $sram_masters {
    lappend files $lib_dir/$cell.lib
  }

  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Setup at SS and hold at SS and FF, for the stages from the clock tree on
proc read_kit_corners {} {
  set ::scenes {slow fast}
  define_corners {*}$::scenes
  read_kit_liberty SS slow
  read_kit_liberty FF fast
}

# The hook lets the tool settings of the make include follow the constraints.
proc read_constraints {file} {
  global platform_dir
  read_sdc $file
  source $platform_dir/setRC.tcl
  run_hook after_read_sdc
}

# Hooks of the tool setup, where it defines them
proc run_hook {name args} {
  if {[llength [info procs $name]]} {
    return [$name {*}$args]
  }
  return ""
}

# Steps that only the tool setup knows how to run
proc call_hook {name args} {
  if {![llength [info procs $name]]} {
    error "the tool setup defines no $name"
  }
  return [$name {*}$args]
}

proc read_stage {stage} {
  global build_dir project_dir design
  read_db $build_dir/$stage.odb
  read_constraints $project_dir/constraints/${design}_impl.sdc
}

proc write_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

# GDS of a saved stage, streamed by KLayout with the cells' own layouts, and with those of the
# blocks named in gds_blocks (the tile's in the top)
proc write_gds_merged {stage {gds_blocks {}}} {
  global platform_dir build_dir flow_dir sram_masters
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  set cells {}
  foreach flavor {R L SL} {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend cells $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
  foreach cell $sram_masters {
    lappend lefs $platform_dir/lef/$cell.lef
  }
  foreach {lef gds} $gds_blocks {
    lappend lefs $lef
    lappend cells $gds
  }

  # The kit ships no layout for the SRAM models, which stay black boxes in the GDS.
  exec python3 $flow_dir/gds_merge.py --def $build_dir/$stage.def \
    --tech $platform_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$cells \
    --allow-empty [join $sram_masters |] --output $build_dir/$stage.gds >@ stdout 2>@ stderr
}

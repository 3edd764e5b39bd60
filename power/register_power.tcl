# Register power at the sign-off workload, then with only the clock pins toggling

set run $::env(POWER_RUN)
set kit $::env(KIT_LIBS)
suppress_message STA 1212

# TT libraries and the run's macro models
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
        foreach lib [glob $kit/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach lib [lsort [glob -nocomplain $run/power/macro*.lib]] {
    read_liberty $lib
}

# Layout, parasitics and activity
read_db $run/layout/final.odb
read_spef $run/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The activity file fills a table in ::so, which must exist before it is sourced.
namespace eval ::so {}
source $run/activity/activity.tcl

# Workload power
set registers [all_registers -cells]
set scene [sta::cmd_scene]
foreach inst $registers {
    set workload($inst) [sta::instance_power $inst $scene]
}
puts "WORKLOAD [llength $registers]"

# Data pins held
# Every pin but CLK keeps its duty and loses its toggles, so the internal power left is what the
# clock alone draws. All duties are read before the first is set, because each set makes the next
# read propagate the activities again.
set held {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
}
puts "HELD PINS [expr {[llength $held] / 2}]"

# Table
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
foreach inst $registers {
    lassign $workload($inst) internal switching leakage
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] $internal $switching $leakage $clock_internal] \t]
}
close $table
puts "REGISTERS [llength $registers]"

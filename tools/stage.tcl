# Router settings ahead of one layout stage from flow/, named by STAGE_SCRIPT

set_effort [expr {[info exists ::env(PNR_EFFORT)] ? $::env(PNR_EFFORT) : "normal"}]

# Stage scripts call this right after read_sdc, so that repair and reports aim at sign-off's reading.
# On the top's estimated and global routes the aim's crosstalk reads up to 190 ps on nets of under
# 1 fF beside the long bus wires (-591 ps at the first global route, +71 ps without it). The tile's
# routed layout read the same setup slack with the aim and without it, within 1 ps of sign-off, so the top's
# stages from the clock tree on aim without crosstalk. Nor do they cure noise: on the first global
# route, repair_design put 17,000 buffers on nets into or over the tiles and SRAMs for sharper edges,
# which no limit asks for, and setup went from +12 ps to -433 ps (48 buffers and +12 ps without).
#
# The aim's fitted terms read the top's adder chains faster than the libraries' tables: on the fft's
# stage 2 to stage 3 paths of the routed top they read +22.0 ps where the tables and sign-off read
# -16.8 and -15.4 ps. The top's routing stages leave those terms out, so that repair on the routes
# sees the tables' delays. Left out from placement on, they moved the cells and the tree, and the
# routed tree came out 83 ps later at its last register, with 17 port registers outside the skew
# limit where there had been none.
proc aim {} {
    set stage [file rootname [file tail $::env(STAGE_SCRIPT)]]
    if {$::env(LEVEL) eq "nbic_top" && $stage ni {floorplan place}} {
        set_signoff_aim -coupling 1
        set_signoff_parts -noise_cures 0
        if {$stage in {route finish}} {
            set_signoff_parts -fitted_terms 0
        }
    } else {
        set_signoff_aim
    }
}

# Repair prices 1% of the period at 20% of the area, since the cores have room and the clock is the
# target, and it goes on to close the ends within reach where the worst one stays missed.
# Port buffers are kept, since sign-off wants a buffer at every port and the aim would take out
# those of ports whose outside the constraints describe.
proc after_read_sdc {} {
    aim
    set_opt_config -area_per_period 20 -close_reachable 1 -keep_port_buffers 1
}

# Hold repair reads the libraries' own hold times. Under the aim the SRAM inputs read about 90 ps of
# hold against their Liberty's 50 ps, and buffering for that cost the top's SRAM input paths their
# setup slack. On the routed tile this reading was 2 ps short of sign-off's hold slack, and the aim's
# 10 ps short.
proc before_hold_repair {} {
    set_signoff_aim -off
}

proc after_hold_repair {} {
    aim
}

# Stage reports read hold the same way. On the routed tile the aim read ctl_wdata[4] at -4.1 ps of
# hold at FF, with 2 to 2.5 ps off each cell and -2.6 ps on the last wire; without it, +3.6 ps,
# with every cell's delay equal to sign-off's (+6.9 ps there, the rest being the reference clock).
proc before_hold_reading {} {
    set_signoff_aim -off
}

proc after_hold_reading {} {
    aim
}

# Repair on the routes: extraction, repair, routing again and undoing of rounds that lose
proc repair_routes {args} {
    set options {}
    while {[llength $args]} {
        set args [lassign $args key]
        switch -- $key {
            -skip_hold { lappend options -skip_hold }
            -setup_margin { set args [lassign $args value]; lappend options -setup_margin $value }
            -hold_margin { set args [lassign $args value]; lappend options -hold_margin $value }
            -extraction_rules { set args [lassign $args value]; lappend options -extract_args [list -ext_model_file $value] }
            -drc_report { set args [lassign $args value]; lappend options -route_args [list -output_drc $value] }
            default { error "repair_routes: unknown option $key" }
        }
    }
    repair_routed_timing {*}$options
}

# Global routes keep to the tracks that detailed routing has. Otherwise an overfull place gets
# closer tracks on the upper layers as a last resort, and the top's first detailed route was left
# with 83,000 violations where its global route had ended without an error.
proc global_route_options {} {
    return -keep_to_tracks
}

# Router markers left after repair, mended where they can be; returns the count left
proc mend_route_markers {} {
    return [finish_route]
}

proc count_wiring_faults {} {
    return [check_wiring]
}

# Nets that the router and repairs keep to a range of layers, buffers behind them included
proc keep_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

source $::env(STAGE_SCRIPT)

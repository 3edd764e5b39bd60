# Router settings ahead of one layout stage from flow/, named by STAGE_SCRIPT

set_effort [expr {[info exists ::env(PNR_EFFORT)] ? $::env(PNR_EFFORT) : "normal"}]

# Stage scripts call this right after read_sdc, so that repair and reports aim at sign-off's reading.
# Repair prices 1% of the period at 20% of the area, since the cores have room and the clock is the
# target, and it goes on to close the ends within reach where the worst one stays missed.
# Port buffers are kept, since sign-off wants a buffer at every port and the aim would take out
# those of ports whose outside the constraints describe.
proc after_read_sdc {} {
    set_signoff_aim
    set_opt_config -area_per_period 20 -close_reachable 1 -keep_port_buffers 1
}

source $::env(STAGE_SCRIPT)

# Router settings ahead of one layout stage from flow/, named by STAGE_SCRIPT

set_effort [expr {[info exists ::env(PNR_EFFORT)] ? $::env(PNR_EFFORT) : "normal"}]

# Stage scripts call this right after read_sdc, so that repair and reports aim at sign-off's reading.
proc after_read_sdc {} {
    set_signoff_aim
}

source $::env(STAGE_SCRIPT)

# nbic_top in scan shift at 100 MHz
set mode shift

# Shift runs with test mode on
set_case_analysis 1 [get_ports test_mode]

# The scan enable is left free, so its paths to every scan flop and clock gate are timed here for
# setup and hold, at the shift period, from its port budget. It switches between the last shift edge
# and the launch of each pattern.

source constraints/nbic_top.sdc

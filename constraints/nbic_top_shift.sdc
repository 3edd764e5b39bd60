# nbic_top in scan shift at 100 MHz
set mode shift

# Shift runs with test mode on and the scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/nbic_top.sdc

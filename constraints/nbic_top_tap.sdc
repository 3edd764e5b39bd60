# nbic_top during TAP access
set mode tap

# TAP access runs with the test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/nbic_top.sdc

# nbic_top during memory BIST at 1.35 GHz
set mode mbist

# Memory BIST runs with the test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/nbic_top.sdc

# nbic_top in at-speed capture
set mode capture

# Capture runs with test mode on and the scan enable low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/nbic_top.sdc

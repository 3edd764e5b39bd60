# nbic_top for placement and routing, with the scan enable free
set mode impl

# Layout times the fabric on its own clock, and capture mode covers it on core_clk
set_case_analysis 0 [get_ports test_mode]

source constraints/nbic_top.sdc

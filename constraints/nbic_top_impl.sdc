# nbic_top for placement and routing, with the scan enable free
set mode impl

# Layout times the fabric on its own clock, and capture mode covers it on core_clk
set_case_analysis 0 [get_ports test_mode]

source constraints/nbic_top.sdc

# Layout leaves scan_en free with test_mode at 0, so scan_en reaches the scan enables of the fabric
# registers on ahb_clk. It is high only in test mode, where these registers run on core_clk, so no
# mode has this path, and sign-off's shift mode times them there.
set_false_path -from [get_ports scan_en] -to [get_clocks ahb_clk]

# scan_en switches only between shift and capture, while core_clk runs at the 10 ns shift period, and
# every mode at 741 ps holds it at 0. Layout gives its paths 13 core periods (9.63 ns), no looser than
# the shift mode that sign-off times them in, with hold kept on the launch edge.
set_multicycle_path -setup 13 -from [get_ports scan_en]
set_multicycle_path -hold 12 -from [get_ports scan_en]

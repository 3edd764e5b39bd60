# nbic_tile for placement and routing, with the test controls free
set mode impl
source constraints/nbic_tile.sdc

# scan_en switches only between shift and capture, while core_clk runs at the 10 ns shift period, and
# every mode at 741 ps holds it at 0. As at the top, layout gives its paths 13 core periods (9.63 ns),
# no looser than the shift mode that sign-off times them in, with hold kept on the launch edge. The
# clock gates' test enables sit early in the tree and would otherwise pull the whole scan_en tree
# into a 741 ps race that no mode has.
set_multicycle_path -setup 13 -from [get_ports scan_en]
set_multicycle_path -hold 12 -from [get_ports scan_en]

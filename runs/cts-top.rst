First clock tree of the top
===========================

We built the top's clock tree on the placement of ``global-route-top.rst``, which had closed to -15.9 ps on its global routes. The tree starts at ``core_clk`` in the middle of the south edge and is built from SLVT buffers to 60 ps of slew, with a skew limit of 40 ps. The tiles' clock pins are sinks with the insertion of their timing views (161 to 178 ps at SS by ``max_clock_tree_path``), so the tree feeds them earlier than the strip's registers. Every step from the tree on estimates wires by the extraction rules.

The tree is not yet part of the flow, and the top's make targets still end at placement. This record explains why.

SRAM clock pins
---------------

The SRAMs' clock pins were taken off the clock net before the tree, so that they do not get a macro branch of their own. We first joined each one to the leaf net of its wrapper's read register after the tree. An SRAM clock pin is 25 fF, and the leaf of the delay line took both of its pins::

  clkbuf_leaf_121_core_clk/Y   cap 83.9 fF   slew 73.7 ps
  u_delay_line.u_ram/wclk      wire 51.1 ps  arrival 306.8 ps
                               slack -161.3  (hold, FF)

Each SRAM now has a BUFx12f of its own beside its clock pin, driven from the net that feeds its wrapper's leaf buffer, so that it is one buffer from the same branch as its read register. Before any repair this gave:

=============================  ================  ================
Figure (tree only, no repair)  SRAMs on leaves   SRAMs own buffer
=============================  ================  ================
Insertion at SS / FF           421 / 288 ps      362 / 247 ps
Skew at SS / FF                74 / 66 ps        19 / 26 ps
Worst hold at FF               -161.3 ps         -112.1 ps
Hold TNS at FF                 -87.1 ns          -67.2 ns
=============================  ================  ================

Insertion and skew here count the top's own registers. The tiles' pins are reached at 173 to 233 ps at SS, so their registers lie at about 310 to 410 ps. That is inside the 650 ps limit, but it spreads the registers of both levels over about 100 ps against the 120 ps limit on skew.

Repair after the tree
---------------------

The worst hold end left is the SRAM's own requirement. The kit's SRAMs ask for 50 ps of hold, and the timer reads 98.6 ps of hold at ``waddr_in`` of the delay line::

  u_delay_line.u_ram/wclk (fakeregfile_64x64)   258.1
                      98.6  360.5   library hold time
                          -112.1   slack (VIOLATED)

About 40 ps of that comes from the router's aim at sign-off's reading, which the stage runner turns on for every stage. On the tree alone, at FF, the same check reads 90.3 ps of hold and -99.9 ps of slack with the aim, and the library's 50.0 ps and -30.2 ps without it. Taking the derates off left the hold time at 90.3 ps. Which reading sign-off takes was not checked, and it decides how many hold buffers the SRAM inputs need.

Setup repair after the tree took the top from -238.6 ps to -92.6 ps. The worst ends are in the polyphase filter, which met at placement with ideal clocks. After the tree its launch and capture clocks differ by 25 to 44 ps on these paths (the 5% derate on about 360 ps of tree, where the paths part early in it), and repair stopped because the miss was over 8% of the period::

  u_monitor.u_polyphase.sample_i[2][1][1]/CLK -> u_monitor.u_polyphase.low_re[2][1][15]/D   -93.4

Hold repair with the delay cells then inserted 5,330 hold buffers at 2,131 ends, most of them SRAM inputs and scan inputs, and took setup to -219.9 ps. The setup repair after it won back only part of that. The stage ended at -131.9 ps with 1,648 ends failing, and the worst of them are the SRAM inputs that now carry hold buffers::

  unit                        ends   worst ps  from
  g_capture[0].u_bank.u_ram     70     -131.9  u_monitor.u_capture.address_q[2]
  u_bridge_core                 22     -129.9  u_core_reset_sync.second_stage
  u_delay_line.u_ram            78     -120.3  u_mbist_ctrl.u_delay_march.data_lane[5]
  g_bin[0].u_bank.u_ram         32     -115.9  u_monitor.u_accumulator.wdata_q[4]
  g_tile[0].u_bus_stage         21     -111.0  u_tile_arbiter.ctl_addr[6]

A second run repaired hold without leave to break setup. It inserted 5,653 hold buffers and still left hold at -53.0 ps (TNS -3.0 ns), and setup stood at -122.9 ps after it. That run was stopped before its last setup repair.

``scan_en`` paths
-----------------

Right after the tree, the worst ends were the ``SE`` pins of the fabric registers (``u_bridge_ahb``, ``u_ahb_slave``) at -237.7 ps. The layout constraints leave ``scan_en`` free with ``test_mode`` at 0, so these registers run on ``ahb_clk`` and the path is bounded by the 741 ps crossing limit, which ignores the capture clock's latency while the input delay follows the tree's mean arrival. No sign-off mode has this path, since ``scan_en`` is 0 wherever ``ahb_clk`` clocks the fabric.

Results
-------

The table gives the stage as it ended, with the SRAMs on buffers of their own.

===========================  ====================
Figure                       After the tree
===========================  ====================
Setup WNS at SS              -131.9 ps
Setup TNS at SS              -68.3 ns
Hold WNS at SS / FF          +20.3 / 0.0 ps
Insertion at SS / FF         376 / 251 ps
Skew at SS / FF              29 / 29 ps
Hold buffers                 9,082 cells, 6.8%
Cells                        74,389
Cell area                    10,578 um2
SLVT share of cells          22.6%
===========================  ====================

The hold buffers take 716 um2, which is 6.8% of the cell area and just under the 7% target, and those on the SRAM inputs cost most of the setup that the stage lost. Before the tree goes into the flow, the SRAMs' hold needs a cheaper answer than buffers on every input, and the fabric's ``SE`` pins need their crossing limit lifted in the layout constraints.

What was not checked
--------------------

The tree was not routed. Hold was repaired without a margin and with the SRAMs' typical view at FF. The tiles' registers were timed through their views only, not flat.

Second placement of the top
===========================

We placed ``nbic_top`` around eight copies of the tile of ``place-tile-repair.rst``, whose abstract and timing views are now written by a make rule after the tile's last stage, one corner a session, from the view constraints. The netlist was built at an aim of 0.86 and holds the new register stage of each tile bus (``g_tile[k].u_bus_stage``). The die is 976.32 by 178.20 um, since the tile grew to 110.16 um.

Two groups of units are now held in regions. Each bus stage sits in a band at the top of the strip under its tile's control pins, and each March engine sits with its SRAM wrapper's registers in a column beside the SRAM's pin edge::

  region bus_stage_3: 75 registers, 27.3 um2 in 2 boxes
  region march_g_capture_0_u_bank: 172 registers, 62.7 um2 in 1 boxes
  region march_u_delay_line: 156 registers, 56.9 um2 in 1 boxes

The first count of the March regions took in the SRAM itself, which is a sequential master too, so the regions skip blocks.

Scan ends
---------

The first regioned run ended chain 33 on a capture bank's read register, and a later one ended chain 35 on the fabric side of the bridge, each 250 to 300 um from the west pins. In func mode the scan ports have half the period, so both missed::

  Startpoint: g_capture[0].u_bank.rdata_q[41]$_DFF_P_
  Endpoint: scan_out[33] (output port clocked by core_clk)
                              -105.9   slack (VIOLATED)

The stitcher now opens and closes each chain on the clock branch that reaches nearest its ports, stitches the other branches in at that branch's far turn, and moves the branch's nearest flops to the two ends of the chain. No port path fails since then. Chain 35 crosses branches twice, so the top has two lockup latches where it had one, and each tile chain has two.

An attempt to hold SLVT under the cap by power recovery at both levels cost the top 27 ps and 18 ns of TNS, so recovery now runs only where repair went over the cap. The top's share stays at 21% without it.

Failing paths by unit
---------------------

What remains misses inside RTL stages or across the strip in one cycle, and the wires are already buffered along their whole length:

=================================  =========  =========  =============================================================
Unit                               Endpoints  Worst ps   Structure
=================================  =========  =========  =============================================================
``u_tile_arbiter`` (return)        32         -141.7     ``ack_out`` and ``rdata_out`` of tiles 0 and 7 travel about
                                                         420 um and then select and enable ``return_rdata`` in the
                                                         same cycle (AND-OR over eight tiles, enable fanout 28)
``u_monitor.u_polyphase``          125        -90.3      ``sample_q`` of capture bank 3 crosses about 170 um to the
                                                         shared window factors and is multiplied in the same cycle
``u_monitor.u_fft`` (stage 1)      32         -84.5      ``line_im[63]`` to ``line_im[0]``: the register delay line's
                                                         tail, the butterfly add and the write back in one cycle
``g_tile[0]``, ``g_tile[7]``       1 each     -107.6     ``scan_en`` from the centre to the tile pins, timed at 741 ps
                                                         in the layout constraints only
``u_monitor.u_power``              1          -4.6       power per bin
=================================  =========  =========  =============================================================

The ``scan_en`` paths exist only because layout leaves ``scan_en`` free. Every sign-off mode holds it constant, and in shift the clock is 10 ns.

The arbiter's return path, as placed::

  g_tile[7].u_bus_stage.ack_out$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)      87.0
  rebuffer2196/Y (BUFx6f_ASAP7_75t_SL)                                  431.4
  rebuffer2888/Y (BUFx12f_ASAP7_75t_SL)   fanout 28                     482.5
  _049142_/Y (INVx2_ASAP7_75t_SL)                                       820.6
                                                                       -141.7   slack (VIOLATED)

A global route of the first regioned placement, timed on its wires, shows the same units and makes the arbiter worse (-458 ps), because the select and enable nets were sized for shorter wires. The route needed five extra rounds to clear its overflow, and 0.7% of the die ended above capacity, at the middle of the strip (456, 55 um). The placement's own estimate puts the top 5% of the strip at 1.04 of the horizontal capacity.

.. image:: place-nbic_top.png

Results
-------

==========================  ============  =============  =============  ===========
Figure                      First run     Regions        Recovery on    Scan ends
==========================  ============  =============  =============  ===========
Setup WNS                   -142.3 ps     -222.2 ps      -249.5 ps      -141.7 ps
Setup TNS                   -41.5 ns      -10.9 ns       -29.0 ns       -6.8 ns
Cells                       52,998        59,160         59,278         59,285
Cell area                   7,095 um2     8,694 um2      8,602 um2      8,703 um2
SLVT share of cells         11.2%         19.7%          13.7%          21.0%
Tile WNS under it           -174.5 ps     -18.9 ps       +15.7 ps       +8.0 ps
==========================  ============  =============  =============  ===========

The first run was on the RTL before the pipelining, so only its TNS bears comparison. The top is far from the -37 ps that layout needs before the clock tree, and the cause is in the RTL, so we stop at placement.

What was not checked
--------------------

Hold was not timed in earnest, since clocks are ideal. The top's timing rests on the tile's placed view, whose clock arcs carry no insertion delay. The floorplan check passed on the last placement (chains of 2,865 and 2,866 flops, two lockup latches, every crossing covered), and so did the early sign-off's constraint and tap checks, which note that the multicycle paths of capture mode still need a proof or an assertion. The scan shift was not simulated. The regions were checked by the placed positions of their registers (tile 7's bus stage lies within 926.6 to 961.0 um, under its control pins) and by the picture.

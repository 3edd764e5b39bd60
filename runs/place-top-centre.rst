Third placement of the top
==========================

We placed ``nbic_top`` on the RTL that shortens its long paths: per-tile copies of the arbiter's request fields, a return OR of registered read data, a transport register per capture bank, the FFT's turning stages and two-stage twiddles, and one BIST select per SRAM wrapper. Synthesis gave 47,257 cells (10,972 um2) and estimated the clock met with 95 ps to spare. The tile is the placed one of ``place-tile-repair.rst``, and the die is unchanged at 976.32 by 178.20 um.

Each BIST select now sits in the column of the March engine beside its SRAM. The floorplan finds it by walking back from the SRAM's inputs through at most three gates to the registers of ``u_mbist_ctrl``::

  region march_g_capture_0_u_bank: 173 instances, 63.1 um2 in 1 boxes
  region tile_arbiter: 540 instances, 170.3 um2 in 1 boxes

Request copies
--------------

We first put each tile's request copy into the band of its bus stage. The top got worse, at -218.0 ps, because the arbiter's grant takes about 390 ps of logic after ``ack_q`` and must then reach all eight copies in the same cycle. With the copies at the far tiles, the grant net crossed the strip twice on its way to ``owner_alloc``::

  u_tile_arbiter.ack_q[3]$_SDFF_PP0_/QN           x 488 um       93.8
  rebuffer6094/Y (BUFx6f_ASAP7_75t_SL)            x 820 um      618.8
  u_tile_arbiter.owner_alloc[7]$_SDFFE_PP0P_/D    x 487 um      905.6
                                                               -218.0   slack (VIOLATED)

Left free, placement still pulled the copies towards their tiles (-189.5 ps, with 447 failing ends). We therefore hold the whole arbiter, copies and return register included, in a 40 um box at the centre of the strip just below the bus stage bands. The wire to each tile then lies on the path from the copy to the bus stage, which has a whole cycle and no logic.

Return OR and long nets
-----------------------

With the arbiter at the centre, the return path from tile 7 missed by 444.7 ps. Repair had rebuilt the eight-way OR as a chain that ran from tile 7 at x = 944 um to a gate at x = 140 um and back to the return register at x = 468 um, 1,154 um of wire over 486 um of distance. Its gates are now held at the centre with the arbiter and kept as synthesis built them (four tiles to a gate), so each tile's data runs straight to the centre.

Estimates time every net at the platform's average resistance, which is 2.7 times that of M6 and M7. After global placement, every net whose pins span more than 100 um (740 nets) is now assigned to M6 and M7, and repair buffers it for those layers. On the earlier placement this alone took the far tile's ``scan_en`` from -154.6 to +2.8 ps.

The tiles' ``scan_en`` pins also get a net of their own behind one buffer at the port, so that they no longer hang at the far leaves of the tree that feeds 12,863 top flops.

Results
-------

===================  ==========  ===========  ==========  ===========  ===========  ===========
Figure               Scan ends   Copies in    Copies      Arbiter at   Long nets    Return OR
                     (before)    bands        free        centre       on M6, M7    at centre
===================  ==========  ===========  ==========  ===========  ===========  ===========
Setup WNS            -141.7 ps   -218.0 ps    -189.5 ps   -444.7 ps    -289.4 ps    -57.0 ps
Setup TNS            -6.8 ns     -14.6 ns     -30.1 ns    -3.0 ns      -0.52 ns     -0.45 ns
Failing ends         194         231          447         33           6            24
Cells                59,285      62,646       62,580      63,090       63,557       63,560
Cell area            8,703 um2   9,534 um2    9,364 um2   9,447 um2    9,367 um2    9,378 um2
SLVT share           21.0%       22.0%        17.2%       22.0%        17.1%        16.3%
===================  ==========  ===========  ==========  ===========  ===========  ===========

The first column is the last run on the RTL before the change.

.. image:: place-nbic_top.png

Failing paths by unit
---------------------

=========================  =========  ========  ==============================================================
Unit                       Endpoints  Worst ps  Structure
=========================  =========  ========  ==============================================================
``g_tile[7]`` ``scan_en``  1          -57.0     port to the far tile, 489 um. The placed tile view asks 297 ps
                                                of setup at ``scan_en``, since its clock has no insertion yet
``g_tile[0]`` ``scan_en``  1          -36.2     the same at the west end
``u_monitor.u_polyphase``  16         -33.8     ``partial_re``: four high and four low products summed, shifted
                                                and added in one cycle, 563 ps of logic in 14 gates over 10 um
``u_monitor.u_fft``        6          -25.0     ``u_twiddle1.ri_high_part``: 462 ps of logic, and 122 um of wire
                                                for 2.5 um of distance behind the twiddle register's fanout
=========================  =========  ========  ==============================================================

The arbiter, the sample distribution and the March engines meet. Without the two ``scan_en`` ends the top is at -33.8 ps, inside the target of -37 ps. The ``scan_en`` ends should move by the tile's insertion delay once its views carry the clock tree, and every sign-off mode holds ``scan_en`` constant.

What was not checked
--------------------

A global route of this placement, outside the flow, found no overflow (the routability check reported no crowded place). Timed on its wires, it misses by 393.1 ps (TNS -39.2 ns), mostly on the long bus nets, whose buffers drive the routed M6 and M7 wires far more slowly than the estimate foretold::

  g_tile[7].u_bus_stage.ctl_wdata   buffers 677.8 ps, wire 73.5 ps over 292 um    -393.1
  u_tile_arbiter.return_rdata       buffers 608.1 ps, wire 103.5 ps over 244 um   -238.3

The clock tree was not built, so the top did not go on to global routing in the flow. Hold was not timed in earnest, since clocks are ideal. The floorplan check passed every top item (chains of 3,215 and 3,216 flops, two lockup latches, every crossing covered).

Top placement against its global route
======================================

We placed ``nbic_top`` again on the RTL that splits the polyphase sum and copies the twiddle operands per product, with the routed tile's views (side 106.92 um). Synthesis gave 47,372 cells and 13,094 registers, and the die shrank with the tile to 950.40 by 172.80 um. Placement met the clock at +4.1 ps. The two monitor paths of ``place-top-centre.rst`` now meet, and so do the two ``scan_en`` ends, since the tile's view now carries its clock tree.

The last top run had missed by 393 ps once its placement was timed on a global route. The question here was why, and whether the top can be repaired on its routes.

Cause
-----

We timed the old placement once more on its own global route and followed the worst path, a scan path from the lockup latch at the west end to tile 7's bus stage. Five repeaters drive it, about 54 um apart on M6. Here is one of their nets, ``net10285``, under each estimate::

  placement, layer values       wire  8.86 fF    path slack +104.3
  placement, extraction rules   wire 11.25 fF    path slack  +22.5
  global route, layer values    wire 14.77 fF    path slack -366.5
  global route, extraction rules wire 13.85 fF   path slack -285.8

The placement stage times wires by the platform's single value for each layer. On this M6 net that gave 40% less capacitance than the routed net has, while the extraction rules came within 19% of it at placement. Repair had therefore left weak buffers (BUFx3 and BUFx2 in RVT and LVT) on long paths that met at placement. The new placement shows the same on its global route, where these buffers run at 1,000 to 3,800 ps/mm against 335 ps/mm for the best buffering::

  register                          slack   buffer ps  distance um  ps/mm
  g_tile[2].u_bus_stage.ctl_wdata   -82.7   535.6      150          3797
  u_tile_arbiter.return_rdata       -69.2   368.0      420          1036
  g_tile[0].u_bus_stage.ctl_wdata   -53.3   410.5      391          1446

The layer assignment was not at fault. Every net spanning more than 150 um was routed mostly on M6 and M7. On the same routes the layer values read the old placement at -366.5 ps and the extraction rules at -285.8 ps, so part of the earlier -393 ps came from the estimate itself.

Fix
---

The routes can be repaired where they lie. After global routing we estimate by the extraction rules, run ``repair_design`` and ``repair_timing`` on the global routes, and route the changed nets again incrementally. We also tried the rules at placement, so that repair would buffer for the real load from the start. Placement then used less area and fewer SLVT cells, but the global route read worse before and after repair, so placement keeps the layer values.

Both trials below ran global routing on the placed design with ideal clocks, then one round of repair on the routes.

==============================  =================  ===================
Figure                          Layer values at    Rules at placement
                                placement (kept)
==============================  =================  ===================
Placement WNS, own estimate     +4.1 ps            +0.3 ps
Placement WNS, by the rules     -83.4 ps           +0.7 ps
Global route WNS                -82.7 ps           -124.2 ps
Global route TNS                -1.83 ns           -4.84 ns
After repair on the routes      -15.9 ps           -50.8 ps
TNS after repair                -0.05 ns           -0.53 ns
Cells at placement              63,621             62,231
Cells after repair              75,595             76,604
Cell area at placement          9,787 um2          9,284 um2
Cell area after repair          10,592 um2         10,592 um2
SLVT share at placement         22.2%              12.4%
==============================  =================  ===================

After repair the worst paths are in the FFT (``u_stage2`` from ``u_twiddle0``, 311 ps of logic over 121 um) and one bus stage at -3.2 ps. At -15.9 ps the top is within 5% of the period, so we went on to the clock tree (``cts-top.rst``). Repair on the routes added 12,000 cells, 8% of the cell area.

.. image:: place-nbic_top.png

What was not checked
--------------------

Each variant was placed once, so the gap between them may be partly the draw of the placer. The global routes of both trials ended without overflow.

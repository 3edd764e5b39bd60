Second placement of the tile
============================

We placed ``nbic_tile`` from the netlist built at an aim of 0.86 (``synthesis-aim.rst``), with the pipelined notch section and shell and ``NOTCHES`` = 1, at SS with scan flops, the 5% derates and 22 ps of setup uncertainty. The tile is now 110.16 um square (106.92 um before), because the floorplan sizes it from the larger netlist.

Repair stopped early
--------------------

With the repair settings of the first placement the tile reached -72.4 ps. Nearly every part of the notch section failed by 45 to 72 ps, so no single unit stood out:

=====================================  =========  =========
Tile unit                              Endpoints  Worst ps
=====================================  =========  =========
notch ``u_first``                      90         -72.4
notch ``u_radius``                     9          -70.5
notch ``u_third``                      80         -62.7
notch ``u_track``                      34         -60.5
notch ``u_pole``                       86         -57.5
notch ``u_lookup``                     87         -57.2
``g_power[0].u_power``                 20         -56.8
notch ``u_second``                     80         -55.4
scan output                            1          -47.7
notch ``u_zero``                       68         -45.8
=====================================  =========  =========

The repair log gave the reason. Repair judged the clock out of reach and priced 1% of the period at only 2% of the area, so it stopped while 4,260 um2 of the core (58% of the cell area) was still free.

We raised the price of period in repair to 20% of the area for 1% of the period and let it close every end within reach (the settings are in the tool layer). The tile then reached -18.9 ps with one failing end, a scan output, where 386 ends had failed before this last step.

Scan output and chain order
---------------------------

That last path ran from a flop in ``u_zero`` to ``scan_out[0]``. Its SDFHx1 drove both its functional load and the port, and the scan output's budget leaves about 200 ps after the clock edge. The chain ended in the middle of the tile because the stitcher took the clock branches in name order, and the last branch was not the one nearest the ports. Each branch already runs out and back, so we first took the branches in order of how near they reach the chain's ports, farthest first. Every tile chain then ended beside its scan output and the tile met timing, but at the top the same order started chains far from their scan inputs. The stitcher now opens and closes each chain on the branch that reaches nearest the ports, stitches the other branches in at that branch's far turn, and moves the branch's flops nearest the ports to the two ends. Each tile chain now crosses branches twice, so the tile has eight lockup latches instead of four.

The SLVT cap
------------

With nothing left out of reach in the first of these orders, repair swapped thresholds freely and the SLVT share rose to 37.1%, over the 28% target. After setup repair the flow now checks the share. Where it is over 25%, power recovery gives back the slack that paths do not need, and then the SLVT cells with the most slack go to their LVT twins until 25% remain. In that run the swaps cost no slack, since they took the cells furthest from failing::

  slvt: 19698 of 51341 cells, 6863 over a cap of 25%

The last run stayed at 13.8% and needed no swaps::

  slvt: 7406 of 51725 cells, under the cap

Results
-------

=====================  ==========  ==========  ===========  ==========  ==========
Figure                 Old price   New price   Chain order  SLVT cap    Chain ends
=====================  ==========  ==========  ===========  ==========  ==========
Setup WNS              -72.4 ps    -18.9 ps    +15.6 ps     +15.7 ps    +8.0 ps
Setup TNS              -12.2 ns    -0.02 ns    0            0           0
Failing endpoints      646         1           0            0           0
Cells                  52,461      54,829      53,146       53,146      53,530
Cell area              7,288 um2   7,461 um2   7,457 um2    7,457 um2   7,392 um2
Utilization            62.5%       64.0%       63.9%        63.9%       63.4%
SLVT share of cells    5.5%        16.4%       37.1%        24.2%       13.8%
Lockup latches         4           4           4            4           8
=====================  ==========  ==========  ===========  ==========  ==========

The first placement, on the earlier RTL, was at -174.5 ps. The routing estimate shows the top 5% of the tile at 0.65 of the horizontal capacity and 0.64 of the vertical, so congestion is no concern here.

.. image:: place-nbic_tile.png

What was not checked
--------------------

Hold was not repaired, since the clocks are ideal (-30.7 ps before any repair). The floorplan check passed on the last placement (four chains of 1,444 flops, two lockup latches each, every crossing covered), and the early sign-off passed its constraint and tap checks. The scan shift was not simulated on this placement. The equivalence of the repaired netlist, in which repair rebuilt about 220 cones of logic, was not proved here.

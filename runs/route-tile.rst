Clock tree and routing of the tile
==================================

We took ``nbic_tile`` (``NOTCHES`` = 1) from its placement through the clock tree, global and detailed routing, filler cells and GDS. From the clock tree on, every stage loads the slow (SS) and fast (FF) corners in one session, so repair sees setup at SS and hold at both.

Clock tree
----------

The tree starts at the ``core_clk`` pin in the middle of the south edge. Clock wires are estimated on M5, where they are routed, and the tree is built from SLVT buffers to a slew of 60 ps at SS, so the sign-off limit of 60 ps at TT holds with room. The tree has 156 buffers in five levels, and the clock gate of the notch section takes its clock from the first level, 150 ps ahead of the registers behind it.

::

  [INFO CTS-0901]  Latency 182.7 - 190.3 ps, skew 7.6 ps, largest slew at a register 58.9 ps, wire 7582 um

After the tree the constraints are read again, so that the port budgets count from the mean arrival of the built tree. Routed, the insertion is 172 ps at SS and 110 ps at FF, which leaves the top about 480 ps of the 650 ps budget.

Scan enable and hold
--------------------

The first repair, setup and then hold, left hold misses of up to 16 ps, nearly all on scan-enable pins. The top gives ``scan_en`` a late arrival of 400 ps and an early one of -20 ps, and the tree to the 5,800 scan-enable pins must fit between the two. Hold repair would not take the setup slack that this needs and stopped::

  [INFO RSZ-9488] 159 endpoints that miss hold take setup slack, which setup repair has to win back.
  [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

Hold repair now runs with ``-allow_setup_violations``, and setup repair runs once more after it to win the slack back on other cells. After the tree that left one setup miss of 8 ps on a scan input, which the repair on the global routes closed.

Tile side
---------

The floorplan had sized the core for 12% of growth from the scan netlist to the routed cells, and the tile came out at 63.6%, under the 66% that the utilization target allows. The routed tile grew by 5.5% over the scan netlist, so the growth setting is now 0.055, and the side falls from 110.16 to 106.92 um. The smaller tile routes with the same clean result, but the scan-enable window is narrower there, and 103 scan-enable pins still miss hold by up to 2.6 ps at FF. These paths exist only in the layout constraints, where ``scan_en`` is free. Every sign-off mode holds it constant, so we list the miss in ``signoff/pending`` as ``nbic_tile_flow_hold``.

Results
-------

===========================  ================  ================
Figure                       Side 110.16 um    Side 106.92 um
===========================  ================  ================
Setup WNS at SS, routed      +1.0 ps           +1.0 ps
Hold WNS at SS               +15.8 ps          +10.9 ps
Hold WNS at FF               +0.7 ps           -2.6 ps
Hold TNS at FF               0                 -107 ps
Insertion at SS / FF         174 / 109 ps      172 / 110 ps
Skew at SS / FF              11 / 10 ps        10 / 12 ps
Global route overflow        0                 0
Router violations            0                 0
Cells                        53,783            52,948
Cell area                    7,420 um2         7,381 um2
Utilization                  63.6%             67.3%
Hold buffers                 441, 0.44%        380, 0.40%
SLVT share of cells          16.6%             10.8%
===========================  ================  ================

Insertion and skew are taken from the mean of early and late arrival at each register, without uncertainty. The hold buffers are counted by the project's script and are nearly all on the tile's input pins and the scan path.

What was not checked
--------------------

The shift and BIST simulations, flat timing and the equivalence proof were not run on this layout. The top was not laid out again with the smaller tile, so its floorplan check still reports the old channels of 15.2 um until it is.

Spare cell groups
=================

Release 1.2 adds groups of spare cells at both levels for metal-only changes. The mix, the names and
the derivation of the reach and count are in the floorplan document (section Spare cells). This
record follows the runs that set the flow's cover, from the first trial to the release build.

First runs
----------

The first trial covered the placed cells by disks of 16.5 um, counted on bins of two microns in the
flow's own script, with groups of two rows 3.4 um wide. On the tile it placed 44 groups (27 for the
base cover, 17 for the control units), and the tile routed with 0 violations at +6.7 ps of setup and
+8.1 ps of hold. On the top's placement of release 1.1 it failed: six cells were left out of reach
near (319, 23) um, and the repair groups landed on the far side of capture bank 1. Global placement
had left those cells inside the SRAM's halo, where no group can stand, and they move out only at
legalization. The spares now go in after a first legalization, and the cover only takes centres
where a group fits in the rows, so that a group is not pushed across a macro after the cover chose
its place.

The cover then moved to ``flow/spare_cover.py`` and to exact distances, and the groups to three rows
2.27 um wide, whose cells lie within 1.2 um of their centre against 1.7 um before. The reach went to
17.5 um. Scored by the number of cells that it reaches, the sweep stacked groups along the tile's
west edge, 4 to 7 um apart, since the centre that reaches most cells lies 17 um in from the edge and
reaches only a sliver of it. That run had 35 groups for the tile's base cover and 62 in all (1.52%).
The cover now scores first the cells in a band of half the reach east of the westmost uncovered cell,
which took the tile's base cover to 20 groups.

Port buffers and the north margin
---------------------------------

The project's spare check (``make check-spares``) then failed the top on 451 cells beyond 20 um of a
complete group, 392 of them the output buffers in the north margin above the tiles. Port buffers are
put in after the spares, so the cover had never seen them. The places of the signal pins, moved
into the core, now join the cover. The next run failed on 55 cells:

=========================================  ==========  ========================================
Cells beyond 20 um, top, third run          Cells       Cause
=========================================  ==========  ========================================
slew and length buffers in the north margin  36          scan wires to the north margin's spare flops
clock leaves in the north margin            8           the spare flops' own tree
repair buffers in the strip                 11          long nets over the sparse ends of the strip
=========================================  ==========  ========================================

In release 1.1 the north margin held the 392 output buffers and nothing else. Its spare flops bring
their clock leaves and slew buffers, and those land anywhere along the 948 um of its rows, so the
rows of the north margin are now covered in full. The other cells that the clock tree and the
repairs put where no cell stood at placement get groups of their own in a second pass after the
tree. Each flop of such a group takes the clock leaf and scan enable of the nearest register of an
ungated branch and goes into that register's chain right behind it, so the tree is not built again
and no lockup latch is needed. The same run also showed one spare flop on the root net of the fabric's
test clock multiplexer, which the tree builder had given no leaf; the check now counts that
multiplexer's output as a clock root, as it is.

The fourth run
--------------

With the north margin covered in full and the pass after the tree, the spare check passed at both
levels: the tile with 48 groups (none added after the tree), the farthest cell 18.5 um from a
complete group, and the top with 125 groups (15 added after the tree, all in the strip), the
farthest cell 18.7 um away. The tile's final DEF came out byte for byte the same as in the run before,
and its whole sign-off run ended ``SIGNOFF PASS`` (power 21.65 mW against the 22.6 mW goal, setup
+2.1 ps, hold +5.1 ps). Sign-off's structure and equivalence checks needed no entry for the spares at
either level: the open outputs and the spare flops, whose D is tied and whose output feeds only the
next scan input, are not among what they judge.

The top's sign-off run failed on slew alone, at two buffer inputs at SS in every mode:

===============================  ==========  =======  ======================================
Pin                               Slew        Limit    Net
===============================  ==========  =======  ======================================
``load_slew26134/A``              0.328 ns    0.32 ns  buffer chain of a TAP tie-high to ``u_tap.dr_shift[72]``
``load_slew26142/A``              0.3247 ns   0.32 ns  ``test_mode`` to tile 5
===============================  ==========  =======  ======================================

Both nets run the length of a tile or more, and the slew repair on the global routes had kept them
within its 15% margin, which the detailed routes used up. The spares moved the placement enough to
bring two such nets over the limit that release 1.1 had passed with little to spare. The repair on
the global routes now keeps 25% in hand.

Release 1.2
-----------

The clean build of commit ``0cbc5cd`` made the same tile as the fourth run, byte for byte, and a top
with the new slew margin. ``make check-spares`` on its final layouts:

====================================  ==================  ====================
Figure                                Tile                Top
====================================  ==================  ====================
Groups (base, control units, late)    48 (20, 28, 0)      125 (95, 15, 15)
Spare cells, share of standard cells  624, 1.18%          1,625, 2.71%
Cell area of the spares               77.7 um2            202.3 um2
Farthest cell from a complete group   18.5 um             18.7 um
Scan chains traced                    4                   36
====================================  ==================  ====================

``make spare-cost`` read the sign-off power runs of the same build: the tile's spares draw 97.7 uW
of clock power (82.1 uW in the flops, 15.6 uW for their clock pins' load at TT, 0.7 V and 741 ps)
and leak 0.76 uW, and the top's 250.3 uW (209.7 and 40.6) and 1.99 uW. Their data inputs are tied,
so the flops' own clock power is all that they switch.

The top's share is over the 2% planned. The reach rule alone took 110 groups (2.4%) there: 67 for
the strip's cells and port buffers, 28 for the north margin and 15 after the tree. The control units'
cover at 14 um added 15. What was not tried: north margin rows cut back to the spans of the output
buffers, which would let fewer groups cover them, and a smaller group for the north margin, which
the mix does not allow.

Release 1.2.1
-------------

The top was laid out again for its new RTL with the same flow and settings. Its cover came out at
129 groups, 1,677 cells (2.67% of its standard cells, 208.8 um2), with the farthest cell 19.9 um
from a complete group, and the tile's, whose layout did not change, at 48 groups as before
(``make check-spares`` in the build of release 1.2.1, ``checks.rst``). The group lists and
pictures in this folder are those of release 1.2.1. ``make spare-cost`` was not run again.

First routed layout of the top
==============================

The top now goes from its placement through the clock tree, routing and the
merged GDS in the flow (``make flow``). The figures below come from the flow
at commit ``aad38f6``, with the allocator's default state arm of ``f6e08ef``
in the RTL. Five causes stood between the trial tree of ``cts-top.rst`` and a
clean route. We found each one in the router's reports and fixed it before
the next run.

SRAM hold and the hold buffers
------------------------------

The router's aim at sign-off read 90 ps of hold at the SRAM inputs, where
their Liberty gives 50 ps, and hold repair for it cost the SRAM input paths
their setup slack (-131.9 ps in the trial). On the routed tile the aim read
hold 10 ps worse than sign-off (-3.3 against +6.9 ps), and the plain reading
2 ps worse (+4.8 ps). Hold is now repaired on the libraries' own hold times
with a 5 ps margin. Each SRAM's clock buffer also hangs two levels above its
wrapper's leaf, so that it is clocked with its read register or a little
ahead of it. The tree stage inserted 127 hold buffers where the trial
inserted 5,330.

Crosstalk and noise cures on the global routes
----------------------------------------------

The first global route read -591 ps, on paths such as the arbiter to the bus
stage of tile 6, where a flop with 1.8 fF of load took 281 ps from clock to
output and a wire of 0.8 fF took 184 ps. Both are crosstalk that the aim adds
on estimated routes. The same routes read +71 ps without it::

  u_tile_arbiter.ctl_wdata[213]/QN     284.4 ps  with crosstalk   107.2 ps without
  g_tile[6].u_bus_stage.ctl_wdata[21]/D 189.7 ps wire             0.1 ps wire
  worst slack                         -582.5 ps                 +124.6 ps on this path

The routed tile read the same setup slack with the aim and without it, within
1 ps of sign-off, so the top's stages from the tree on leave crosstalk out.
The repair on the global routes then still put 17,000 buffers on nets into or
over the tiles and SRAMs to sharpen their edges, which no limit asks for, and
took setup from +12 ps to -433 ps. With those noise cures off it inserted 48
buffers and kept +12 ps.

Routing
-------

The first detailed route found no way into 1,816 pins of the tiles and SRAMs.
Their pins sit on tracks of their own, and the tiles stood on a 0.108 um grid,
which puts every other tile off the M5 tracks. Tiles now start on a 0.432 um
grid and SRAMs on a 2.16 um grid. The tile pitch became 118.8 um, so every
channel is 11.88 um.

The next detailed route ended with 83,178 violations, 65% of them shorts on
M6 along the top of the strip between x = 250 and 750 um, under the tiles'
pins. Its global route had overflowed by 3,383 after repair and had then
taken closer tracks on the upper layers as a last resort, which detailed
routing does not have. The global route now keeps to the tracks, so that an
overflow stops the stage, and without the noise buffers it ends without one.

Results
-------

==========================  ==========  ==========  =============  ==========
Figure                      Placement   Tree        Global route   Routed
==========================  ==========  ==========  =============  ==========
Setup WNS at SS             -39.6 ps    +27.5 ps    +17.1 ps       +12.4 ps
Hold WNS at FF                          +6.1 ps     +8.2 ps        +8.7 ps
Insertion at SS / FF                    359 / 242   436 / 302      360 / 236
Skew at SS / FF                         66 / 55     109 / 73       86 / 56
Cells                       63,737      64,889      66,488         66,488
SLVT share                  13.8%       14.1%       14.3%          14.3%
Router violations                                                  0
==========================  ==========  ==========  =============  ==========

These are the router's readings, with the aim at sign-off at placement and
without crosstalk from the tree on. Insertion and skew count the top's own
registers only; the tiles' registers come 161 to 178 ps after their clock
pins. The figures of the global route are on estimated wires, which put the
clock 76 ps later than the routed tree.

The project's checks on this first routed layout (``make check-slvt
check-holdbuf check-util check-channels``) gave:

==============  ======  ===================================================
Check           Result  Figures
==============  ======  ===================================================
check-slvt      PASS    tile 23.4% of 53,291 cells, top 16.1% of 59,351
check-holdbuf   PASS    tile 0.80%, top 1.99% of cell area (limit 7%)
check-util      PASS    tile 69.2% (target 68% +- 2)
check-channels  PASS    every channel 11.880 um (limit 12 um)
==============  ======  ===================================================

The top's hold buffers split as R12 asks::

  nets        buffers        um2    share
  sram             85        5.1    0.05%
  boundary       1694      118.4    1.25%
  scan            341       21.0    0.22%
  other           697       43.7    0.46%

.. image:: finish-nbic_top.png

Capture mode in the layout
--------------------------

The first whole sign-off of this layout (``signoff-top.rst``) failed capture
mode by 356 ps. In capture the fabric registers run on core_clk at 741 ps,
where the layout constraints time them on ahb_clk at 2.5 ns, and a lockup
latch opens on core_clk half a cycle before a scan hop of 290 um. From the
clock tree on, the capture constraints now stand beside the layout's own as a
second mode, with a scene for each corner, and every repair takes the worse of
the two. A first try gave the capture mode no scene, so it was not timed at
all (STA-3373). With the scenes, the tree stage's setup repair took the
fabric's read paths from -314 ps to -77 ps, and the routed layout reads, with
extracted wires:

==========================  ===============  ===============
Figure (commit 841b8f5)     Layout mode      Both modes
==========================  ===============  ===============
Setup WNS at SS             +13.7 ps         +5.1 ps
Hold WNS at FF              +8.3 ps          +8.3 ps
Router violations           0
Cells                       65,592
SLVT share                  15.7%
==========================  ===============  ===============

The same run lifts ``test_mode``'s case for the slew repair, since its
inverted copy had reached 570 ps of slew. A second build of this commit from
an empty folder gave bit-identical DEF files at both levels.

The project's checks on this final layout gave:

==============  ======  ===================================================
Check           Result  Figures
==============  ======  ===================================================
check-slvt      PASS    tile 23.4% of 53,291 cells, top 17.6% of 58,455
check-holdbuf   PASS    tile 0.80%, top 1.88% of cell area (limit 7%)
check-util      PASS    tile 69.2% (target 68% +- 2)
check-channels  PASS    every channel 11.880 um (limit 12 um)
check-scan      PASS    36 chains, 6,510 shift cycles, every bit correct;
                        tile chains of 1,444, top chains of 3,246 to 3,247
check-bist      PASS    all seven SRAMs done and passed 3.7 us after start
check-xprop     PASS    1,766 samples each on the RTL and the netlist
==============  ======  ===================================================

The top's hold buffers split::

  nets        buffers        um2    share
  sram             68        4.0    0.04%
  boundary       1463      104.4    1.12%
  scan            327       19.7    0.21%
  other           731       46.7    0.50%

What was not checked
--------------------

The router's figures are not sign-off's; the whole sign-off run of this
layout is recorded in ``signoff-top.rst``. Placement was drawn once. The top's
placement still aims with crosstalk, which reads -39.6 ps there, and we did
not try it without.

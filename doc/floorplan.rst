Floorplan, power grid and scan
==============================

The canceller is laid out in two levels. The tile ``nbic_tile`` is a square block that is placed eight times in one row along the north side of ``nbic_top``. Samples enter every tile from the south and leave it to the north, so a chain's data runs straight up through the die from its input pins to its output pins. Below the tiles a strip holds the top's own logic and the seven SRAMs, with the spectral monitor in the middle, where the selection tree converges. The layout scripts are in ``flow/``, one folder per level, and each level's numbers are set in its ``settings.tcl``.

Sizes
-----

Every size follows from the synthesized cell area, so that a change of the netlist or of ``NOTCHES`` carries through the floorplan by itself. The figures below are those of the present netlists (``NOTCHES`` = 1, 47,788 tile cells and 44,107 top cells).

Tile side
~~~~~~~~~

The tile core is sized for a final cell area of 68% of the core. Scan flops are larger than plain ones (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1), and placement repair, the clock tree and hold repair add about 5.5% more after placement (measured on the first routed tile, where
a first guess of 12% left the routed tile at 63.6%). We therefore size the core as

    core side = sqrt(scan area x 1.055 / 0.68), rounded up to 1.08 um (four rows)

and add a margin of 1.08 um on each side for the pins.

=====================================  ==============
Synthesized cell area                  6,610 um2
After the scan swap (5,776 flops)      7,031 um2
Expected final area (x 1.055)          7,418 um2
Core side                              104.76 um
Tile side T                            106.92 um
Routed utilization                     69.2%
=====================================  ==============

Top outline
~~~~~~~~~~~

The die width is eight tiles, seven channels and two side margins, and the height is the width over 5.5:

    W = 8 T + 7 c + 2 m,    H = W / 5.5

The channels are 12 um wide at most. The tiles' pins lie on M5 tracks of their own, so every tile starts on a multiple of 0.432 um, a whole number of placement sites (0.054 um) and of M5 tracks (0.048 um). The pitch is rounded down to that grid, which makes each channel 11.88 um. Off that grid the router found no way into the pins of every other tile. For the same reason the SRAMs start on a multiple of 2.16 um in y, a whole number of rows and of M4 tracks. The strip below the tiles must hold the 42 um SRAMs with their 2.16 um halos and at least 10.8 um of rows under them, so its height is at least 57.12 um. The side margin m is the larger of 5.4 um and the margin that gives the strip that height. The tiles end 5.4 um below the north edge, where the output ports get their buffers.

=====================================  ==============
Tile row (8 T + 7 c)                   965.2 um
Side margin m                          5.52 um
Die (W x H)                            976.32 x 178.20 um
Tile row, bottom edge                  62.64 um
Strip height (core edge to halo)       59.40 um
=====================================  ==============

With a larger tile the strip grows faster than it needs to, since H grows with 8T / 5.5 while the tile takes only T of it. With a smaller tile the side margins widen to keep the strip at its least height.

Tile
----

The tile routes signals on M2 to M6. M1 carries only the cell pins and rails. Its pins sit on M5 at the south and north edges.

===============================================  =======  ============================
Pins                                             Edge     Span (share of T from west)
===============================================  =======  ============================
``din[47:0]``, ``din_valid``, in bit order       south    0.06 to 0.40
``scan_in[3:0]``, ``scan_out[3:0]``              south    0.42 to 0.48
``core_clk``                                     south    0.50 exactly
``core_rst_n``, ``scan_en``, ``test_mode``       south    0.52 to 0.58
``ctl_*``                                        south    0.60 to 0.94
``dout[47:0]``, ``dout_valid``, in bit order     north    0.06 to 0.40
===============================================  =======  ============================

The sample outputs sit straight above the sample inputs, and the top's pins of chain k sit at the same spans under and over tile k, so the sample buses cross the strip and the north margin without a turn.

Top
---

The tiles are placed at R0. The SRAMs are spread evenly over the middle half of the strip, under tiles 2 to 5, with their tops 2.16 um below the tile halo. All their pins are on one edge (M4, at the left in R0), and that edge faces the centre of the die. The four on the west side (capture banks 0 and 1, bin bank 0 and the delay line) are therefore mirrored (MY), and the three on the east side (bin bank 1, capture banks 2 and 3) are at R0. The monitor logic fills the space between the two groups. Spread this way, each SRAM lies under a bump column of its own (on the present die, seven of the 19 columns). The delay line's register file then moves to sit midway between a VDD and a VSS column (its centre at x = 450 um), because it draws its 5 mW on a third of a large SRAM's area, and at its even-spread place its VSS current crossed 32 um of M8 against 18 um for VDD.

Two kinds of unit are held in placement regions, which the floorplan finds by instance name. Each tile's bus stage (``g_tile[k].u_bus_stage``) sits in a band along the top of the strip, under the span of tile k's control pins, so that the tile's control inputs come straight from registers beside them. The band is as deep as the stage's registers need at a density of 0.5, and it is split where an SRAM's halo reaches up to the tile row. Each March engine sits in a column beside the pin edge of its own SRAM, outside the halo, together with the registers of that SRAM's wrapper, so that BIST and the registered read data stay within a few microns of the macro pins. For example, capture bank 0 is mirrored with its pins facing east, so ``u_mbist_ctrl.g_capture[0].u_march`` and ``g_capture[0].u_bank`` are placed in a column on its east side.

Row pieces shorter than 14 um get no tap cell, so the floorplan drops them. This empties the channels between the tiles and any side margin under 14 um.

=========================================================  =======  ================================
Pins                                                       Edge     Place
=========================================================  =======  ================================
``dinK[47:0]``, ``dinK_valid``                             south    under tile K, 0.06 to 0.40 of T
``scan_in[4K+3:4K]``, ``scan_out[4K+3:4K]``                south    under tile K, 0.42 to 0.48 of T
``core_clk``                                               south    centre of the die
``core_rst_n``, ``scan_en``, ``test_mode``                 south    12 um east of the centre
``doutK[47:0]``, ``doutK_valid``                           north    over tile K, 0.06 to 0.40 of T
AHB-Lite, JTAG, ``scan_in[35:32]``, ``scan_out[35:32]``    west     beside the strip
=========================================================  =======  ================================

The top routes signals on M2 to M7. M8 and M9 carry only power.

Power grid
----------

=======  ==========  ========  ==========  ==============================================
Layer    Direction   Width     Pitch       Use
=======  ==========  ========  ==========  ==============================================
M1, M2   rows        0.018 um  0.54 um     rails at both levels
M5       vertical    0.12 um   4.32 um     straps in the tile and the strip
M6       horizontal  0.288 um  4.32 um     straps in the tile and the strip, tile supply pins
M7       vertical    0.544 um  10.8 um     straps over the whole top, tiles included
M8       horizontal  2.0 um    6 um        straps over the whole top
M9       vertical    2.0 um    100 um      three straps under each bump, top supply pins
=======  ==========  ========  ==========  ==============================================

Each pitch holds one VDD and one VSS strap. The tile's M6 straps reach its edges and are its supply pins, and the top's M7 straps cross them with vias at every crossing, so every tile is fed along its whole height. Each SRAM has M5 straps of its own over its area, 0.216 um wide on a 1.08 um pitch, which join its M4 supply pins and the M6 straps at every crossing. The delay line's register file, the densest load, also gets M6 straps of 0.288 um on 1.08 um and M7 straps of 0.544 um on 2.16 um up to M8. The same over every SRAM took so many of the tracks that cross the strip that global routing overflowed (8,885 against 95).

M8 and M9 are as wide as the kit allows (2 um), and M8 straps are 1 um apart, as wide metal needs. Most of the drop from the bumps lies in M8, which carries the strip's current up to 50 um sideways from the bump columns of its net. The SRAMs draw 5 mW each on a few square micrometres, so their drop also depends on how many M5 straps cross their pins: with the strip's 4.32 um pitch, an SRAM 8.36 um wide met only one or two straps of each net.

The bumps lie on a 50 um grid that starts 25 um in from the lower left corner. Bump columns alternate between VDD and VSS, so the bumps of one net are 100 um apart along a row and 50 um apart along a column. On the present die there are 19 columns and 3 rows, which is 30 VDD and 27 VSS bumps, or about 5,500 um2 per VDD bump. Under each 16 um bump pad run three M9 straps of that column's net, 6 um apart, since the grid generator drops straps that stand closer. The floorplan writes the feed points to ``reports/power_sources.toml`` for the IR-drop analysis of the top: five on each strap, 3.5 um apart along the pad, because the pad joins each strap over its whole 16 um.

Vias between M6 and M7 are placed on a 0.078 um cut pitch, and between M8 and M9 on 0.114 um, because the default via arrays break the kit's cut spacing rules there.

Scan
----

Every flop except the TAP's and the reset synchronizers' is swapped for the SDFH scan flop of the same drive and threshold right after the floorplan. SDFH has the same inverted output as DFFHQN, so the swap changes no logic. Its scan enable is tied to ``scan_en``.

After global placement the flops are stitched into four chains per level, in placement order:

1. The flops are split into four bands of equal count. Tile chains run north and south in four bands side by side, since their ports are on the south edge. Top chains run east and west in four bands one over the other, since their ports are on the west edge.
2. Within a band the flops are grouped by clock branch, which is the nearest clock gate and the clock root (a port, or the fabric clock multiplexer).
3. Each group is stitched out along one half of the band and back along the other, so that it starts and ends at its own end nearest the chain's ports. The group that reaches nearest the ports opens and closes the chain, and the other groups are stitched in at its far turn. The flops of that group nearest the ports are moved to the two ends of the chain, because a half of the band can be empty near the ports (at the top's west end, for example).
4. A DLLx1 lockup latch, clocked by the launching flop's clock, is inserted wherever two consecutive flops belong to different branches.
5. A chain that would end on a synchronizer's first stage ends on another flop instead.

Chain lengths differ by one flop at most. The first placed run gave chains of 1,251 or 1,252 flops in the tile and 2,218 or 2,219 in the top.

Note that the branches of the top's clock tree are not known when the chains are stitched, so a crossing between two taps of the top's tree gets no lockup latch yet. The top's chains run through the strip only, and each tile's chains stay inside that tile.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late fix of the logic or of timing can be made in the metal layers alone, once the base layers of a mask set are made. The layout flow places them (``flow/spares.tcl``), and the RTL does not contain them.

Group mix
~~~~~~~~~

Every group holds one cell of each kind below, all LVT.

======  =============  ==========================================================================
Kind    Cell           Typical use in a fix
======  =============  ==========================================================================
sdff    SDFHx1         a new register bit, such as a status flag
aoi21   AOI21x1        the set and clear terms of a register bit, with the synchronous reset
oai21   OAI21x1        the same with the other polarity, or one more leg of a read data bit
nand2   NAND2x1        a read data leg (NAND-NAND), a gated enable
nor2    NOR2x1         a write strobe from an address match and the write enable
nand3   NAND3x1        a decode of three terms (address match, write, data bit)
nor3    NOR3x1         the same with the other polarity
xnor2   XNOR2x1        a changed compare, a parity or a constant bit made from a live one
inv1    INVx1          the polarity of a decode term or of a constant
inv4    INVx4          a strong inverter for a rewired net with a large load
buf2    BUFx2          a hold delay, or a split load
buf4    BUFx4          a slew repair on a long rewired net
tielo   TIELOx1        holds every input of the group low
======  =============  ==========================================================================

The mix follows the fixes that this block's logic would need. A new register bit with its read-back takes a flop, its set and clear terms (the design resets synchronously, so the reset is one more input of those gates), and one more leg of the read data OR. A changed decode or constant, such as an identification code or a compare limit, takes NAND and NOR gates of two or three terms and an inverter or XNOR. A hold or slew repair takes a BUFx2 as a delay or a BUFx4 or INVx4 to drive a long net. The cells are LVT, so the spares add nothing to the SLVT share and leak about a tenth of what SLVT cells would. They are x1 or stronger, because the flow does not map logic to the kit's weak xp cells either.

Each group's TIELOx1 holds every input of the group's cells and the flop's D low, so no spare switches, and every output is left open. The flop's scan enable is on ``scan_en``, and its clock is on the ungated clock of the nearest scan register: ``core_clk`` in the tile, and at the top ``core_clk`` or, beside the bus logic, the fabric's clock behind the test clock multiplexer. The scan stitching puts it into a chain in placement order like every other register, and the tree builder gives it a leaf of its region. A change that uses a spare flop therefore keeps full scan and needs no change of the clock tree. A change that needs a gated clock, or ``tck`` in the TAP, moves the flop's clock pin to that net in metal. The flop has no reset pin, and a register with a reset takes it as one more input of its D logic, as the design's own registers do.

A group takes three rows, 2.27 um wide and 0.81 um high, with one site between its cells. Its cells are named ``spare_<region>_g<NNN>_<kind>``, for example ``spare_regs_g021_aoi21``, and its tie net ``spare_<region>_g<NNN>_tie``, so that a script finds them by group, region and kind. They are FIRM, so no later legalization moves them, and the logic cells and tie nets are marked do-not-touch, so repair, resizing and buffering leave them alone. The flop is left free of that mark, because the tree builder must connect its clock; ``make check-spares`` confirms its cell and connections on the final layout. Filler insertion and the top's timing ECO do not touch FIRM cells either. ``make spares-list`` writes every group with its cells and places to ``runs/spares-nbic_tile.txt`` and ``runs/spares-nbic_top.txt``.

Grid and count
~~~~~~~~~~~~~~

Every standard cell of a level, fill and taps aside, must lie within 20 um of a complete group, measured from the cell's centre to the farthest centre of the group's cells. A group's cells lie within 1.2 um of its own centre, and the cells around it may still move by about 1 um in the later repairs, so the flow puts a group's centre within 17.5 um of every cell. The cover starts from the legal placement after global placement, together with the places of the port buffers, which are put in later beside their pins. It sweeps from west to east (``flow/spare_cover.py``): it takes the westmost cell that no group reaches yet, and of the centres within reach of it that have room for a group, it picks the one that reaches most uncovered cells in a band of half the reach east of that cell, then most cells overall. Each group then goes to the nearest place in the rows where its three rows are free of fixed cells and blocks, and any cell that this leaves more than 19 um from a complete group gets a group of its own.

The clock tree and the repairs add cells after that, some of them where no cell stood at placement: slew buffers on long nets, and tree buffers between sparse sinks. A second pass after the tree and setup repair gives every cell then out of reach a group of its own. Its flop takes the clock leaf and the scan enable net of the nearest register of an ungated branch, and goes into that register's chain right behind it, so neither the tree nor the chains need anything else. The top's north margin holds only the output buffers at placement, and the leaves and slew buffers of its own spare flops come later, anywhere along its 948 um of rows, so those rows are covered in full from the start.

Groups are denser where control logic sits, since that is where functional fixes land. The registers of each control unit get a cover of their own at a shorter reach, on top of the base cover: in the tile the register block (``u_regs``), the notch sequencer and the tracking loop, and at the top the AHB slave, both bridges, the TAP, the MBIST controller, the allocator and the tile arbiter. The reach of that cover sets the count, within the 1% to 2% of a level's cells that the spares may take where the reach rule leaves room.

* The tile's 107 um square needs 20 groups for the base cover, 0.5% of its cells, and none after the tree. The control cover at a reach of 5 um adds 28 (8 for the register block, 3 for the sequencer and 17 for the tracking loop, whose registers spread along the west side), for 48 groups, 624 cells and 1.2% of the tile's standard cells.
* The top's strip is 976 um long and 59 um high. Its cells and port buffers take 67 groups, the north margin 28 and the pass after the tree 15, so the reach rule alone takes 110 groups, 2.4% of the top's standard cells. The control cover is looser, at 14 um, and adds 15, for 125 groups, 1,625 cells and 2.7%. This is over the 2% planned, because the top's logic lies in two long, thin areas, where a disk of 17.5 um reaches far less than its area.

Clock trees of the top
----------------------

The skew target covers every register and SRAM clock pin of both levels as the chip sees them, so the tiles' registers must come with the strip's. Each tile has its own tree of about 157 ps at SS behind its ``core_clk`` pin, and the top's tree must put the eight pins at the same time, that much earlier than the strip's registers.

The tree builder takes the strip's registers, lockup latches and the test clock multiplexer. The SRAMs' clock pins and the tiles' pins are taken off the clock net before it runs. Each SRAM then gets a buffer of its own beside its pin, fed from the tree two levels above the leaf of its wrapper's read register. Every SRAM sits behind its wrapper's clock gate, so the gate comes off the clock net instead, moves beside the SRAM's pin and takes that feed, and the SRAM's buffer goes between the gate and the pin. The other clock gates of the strip are placed with their registers and the tree builder balances the branches behind them against the rest. The tiles get a tree of their own along the south edge of the tile row, fed from the root buffer's net: a buffer below each tile's pin, one between each pair of tiles, one for each half of the row, a repeater halfway to the centre on each side and one at the centre. The tree is symmetric, so all pins arrive together as placed, and its long nets keep to M6 and M7. Delay buffers ahead of its root then bring the pins to the strip's mean arrival at SS less the tiles' own latency.

Left to the tree builder with the tiles as sinks, the tile pins lay 242 to 314 ps apart at SS after routing, and the registers of both levels spread over 130 ps. The symmetric tree arrives within 2 ps at the clock tree stage, but its routes still moved the pins 36 to 68 ps apart. No estimate before the routes foretold that, so the timing ECO balances the tile tree again on the extracted routes (below).

In shift and capture the fabric tree hangs behind the test clock multiplexer on ``core_clk``. The placer puts the multiplexer beside the ``ahb_clk`` pin on the west edge, about 290 um from the fabric's registers in the middle of the strip, so that the fabric's branch took 330 ps at SS once routed, and its ``core_clk`` feed had to come from the root, 320 um east of it. Before the tree is built, the multiplexer and the registers behind it that lie away from the fabric (the fabric's reset synchronizer by the bus pins) therefore move to the fabric registers' median. Scan lockup latches stay where the chains put them.

The tree builder clocks the multiplexer's input like a register and balanced the core's registers against the long branch behind it: with the multiplexer on the west edge the core's tree was 441 to 465 ps at the clock tree stage, and with it beside the fabric 230 to 250 ps, shorter than the tiles' tree (about 230 ps to the pins) plus their own 157 ps. The balance of the tiles' tree therefore makes the core's tree wait: delay buffers at the root of the core's tree, on the root buffer's net beside the tiles' tree, move every core register later by one step each (ten at the clock tree stage).

After that balance, the multiplexer's ``core_clk`` input is fed through a buffer of its own from the tree net whose arrival, with the fabric's branch behind the multiplexer (about 160 ps at SS), comes nearest the core's mean arrival. The nets near the multiplexer and those on its way to the root, the core's delay buffers among them, are tried, and the buffer sits beside the chosen net's driver, so that the long wire to the multiplexer does not load that net.

Timing ECO
----------

The top gets one more stage between routing and fill. First it balances the tile tree on the extracted routes. From each tile pin's arrival at SS and the aim (the strip's mean less the tiles' latency), it plans every change at once, since each edit needs a new detailed route: the root takes as many delay buffers as it can without any tile then needing fewer than none of its own, and each tile takes the rest as buffers ahead of its leaf, or loses those it has. A buffer is about 13 ps at SS. Where the tiles come late with no delay buffer left at their root, the core's tree waits one more buffer at its root, and where they come early with core delay buffers in place, it waits one less. The fabric's feed is planned on the same routes: it takes the tree net, the core's delay buffers included, that is no later than the fabric's aim, and delay buffers of one step ahead of the feed buffer make up the rest. The changes are placed, routed and extracted again, and the constraints are read again, since the port budgets count from the mean arrival that the core's delay buffers move.

The stage then reads setup and hold by the libraries' tables, as sign-off does, takes out hold delay cells on ends within 10 ps of setup where the hold slack at the worst corner covers them with 10 ps to spare, routes the changes, and then repairs setup and hold on the routes with 10 ps of margin each. The margins cover the few picoseconds by which sign-off read some port and scan paths worse than the router.

Checks
------

``flow/check_floorplan.py`` reads the latest placed DEF of each level and the settings files, and fails on any of the following:

* tile outline not square, or placed utilization outside 55.7% to 68% (after routing, outside 65% to 71%)
* top outline not about 5.5:1, tiles not in one row at R0 along the north edge, or a channel wider than 12 um
* an SRAM outside the span of tiles 2 to 5, or with its pin edge turned away from the centre
* a cell inside a macro halo or in a channel
* a pin on the wrong edge, a chain's pins outside the span of its tile, or ``core_clk`` more than 1 um from the centre of the south edge
* a signal layer above M6 (tile) or M7 (top), or supply pins on another layer than M6 (tile) or M9 (top)
* a chain that does not reach its scan output, a scan flop outside every chain, chains more than 5% from their mean length, a branch crossing without a lockup latch, or a chain that ends on a synchronizer's first stage

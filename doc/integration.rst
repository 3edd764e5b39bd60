Integration notes
=================

``nbic_top`` is a hard block of 950.40 x 172.80 um in ASAP7 (top sign-off,
eleventh run). It holds eight copies of the hardened tile ``nbic_tile``
(106.92 um square) in one row along its north edge, and the seven SRAMs and the
shared logic in a strip along the south. Samples enter on the south edge and
leave on the north edge straight above their tile, and the bus and the test
port are on the west edge. The block routes signals up to M7 and takes power
on M9 from bumps over its whole outline. This page gives the chip team what
the block needs from the chip and what the chip can rely on. The ports and
registers themselves are specified in *Interface*.

Both levels are signed off. The eleventh whole sign-off runs of the tile and
the top, built from a clean checkout of commit ``5ce336f`` with an empty build
folder, both ended SIGNOFF PASS, and every check of our own that followed them
passed, flat timing among them. For release 1.0.1 the twelfth runs rebuilt the
same layouts from a clean checkout of commit ``f61bd91``, byte for byte, and
passed again, with flat timing now in every mode. The top's layout has the clock trees described
in *Floorplan, power grid and scan* (section Clock trees of the top), and
*Whole sign-off of the top* (section Eleventh run: the fabric's clock beside
the fabric) gives the change that brought it there. The tile's final layout is
bit for bit the one of its seventh to tenth runs, and its eleventh run gave
the same figures. Tile figures that only the seventh run's record holds keep
that run's name. Every figure below names its run.

Pin map
-------

Every pin lies on the die edge, on M5 at the south and north edges and on M4
at the west edge. The east edge has no pins. The coordinates below are the pin
centres of the final layout (top sign-off, eleventh run), in um from the lower
left corner, and the top's LEF in the hand-off views gives them exactly.

Tile ``K`` sits at x = 5.616 + 118.80 K, y = 60.48, unrotated, so the channels
between tiles are 11.88 um wide.

.. list-table::
   :header-rows: 1
   :widths: 8 24 24 44

   * - Chain
     - ``dinK``, ``dinK_valid`` (south)
     - ``doutK``, ``doutK_valid`` (north)
     - ``scan_out``, ``scan_in`` bits 4K+3 .. 4K (south)
   * - 0
     - 43.692 .. 48.300
     - 23.820 .. 28.428
     - 50.604 .. 56.844
   * - 1
     - 133.452 .. 138.060
     - 142.572 .. 147.180
     - 169.356 .. 175.692
   * - 2
     - 266.700 .. 271.308
     - 261.420 .. 266.028
     - 288.204 .. 294.444
   * - 3
     - 368.556 .. 373.164
     - 380.172 .. 384.780
     - 406.956 .. 413.292
   * - 4
     - 516.972 .. 521.580
     - 499.020 .. 503.628
     - 525.804 .. 532.044
   * - 5
     - 606.060 .. 610.668
     - 617.772 .. 622.380
     - 644.556 .. 650.892
   * - 6
     - 727.404 .. 732.012
     - 736.620 .. 741.228
     - 763.404 .. 769.644
   * - 7
     - 843.660 .. 848.268
     - 855.372 .. 859.980
     - 882.156 .. 888.492

The sample buses are in bit order with the valid after bit 47, 96 nm apart.
The pin scripts hold each chain's pins within 0.06 to 0.40 of the tile side
under and over its tile, and the scan pins within 0.42 to 0.48, so a new
layout keeps them in those spans but can move them inside.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Pins
     - Edge
     - Place
   * - ``core_clk``
     - south
     - x = 475.212, the centre of the edge
   * - ``test_mode``, ``core_rst_n``, ``scan_en``
     - south
     - x = 476.268, 476.364 and 479.916, within 12 um east of the clock
   * - AHB-Lite, ``ahb_clk``, ``ahb_rst_n``
     - west
     - y = 1.5 .. 58.3, beside the strip (``ahb_clk`` at 45.420)
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - west
     - y = 39.564 .. 41.388 (``tck`` at 39.852)
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - west
     - y = 1.164 .. 1.452 and 56.940 .. 57.324
   * - VDD, VSS
     - top face
     - M9 straps under the bumps (see Power)

Inside the block, each tile takes samples, control, scan, clock and resets on
its south side and drives its samples from its north side. Its clock pin is at
the centre of its south side. The tile's pins matter only to a team that
places the tile on its own, and the tile's LEF gives them.

Clocks
------

``core_clk`` (741 ps, 10 ns in scan shift), ``ahb_clk`` (2.5 ns) and ``tck``
(20 ns) are asynchronous to each other. The specification caps the insertion
delay from the ``core_clk`` port to any register at 650 ps, so that the block
can match the port registers of the front-end and the correlator, and the skew
over all registers of both levels at 120 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ``core_clk`` insertion
     - SS
     - TT
     - FF
   * - mean at the top's port registers (top sign-off, eleventh run)
     - 383.3 ps
     - 294.3 ps
     - 247.1 ps
   * - latest register of both levels (flat check, eleventh run)
     - 411.1 ps
     -
     - 279.6 ps
   * - earliest clock pin of both levels, an SRAM (flat check, eleventh run)
     - 325.0 ps
     -
     - 210.9 ps
   * - mean at the tile's port registers, from its clock pin (tile sign-off,
       seventh run)
     - 166.8 ps
     - 125.4 ps
     - 103.6 ps

Over both levels the worst insertion is 411.1 ps at SS and 279.6 ps at FF,
within the 650 ps cap, and the skew 86.1 ps at SS and 68.6 ps at FF, within
120 ps (flat check, eleventh run). The same check reads setup +18.8 ps and
hold +24.7 ps at SS, and setup +176.5 ps and hold +9.7 ps at FF. It times
function mode at SS and FF only, so TT has no flat figure. ``ahb_clk``
arrives at its port registers at 290.3, 235.4 and 206.4 ps and ``tck`` at
289.9, 227.9 and 192.7 ps (SS, TT, FF, means at their port registers, top
sign-off, eleventh run). The worst clock pin slew at TT is 45.9 ps at the top
(top sign-off, eleventh run) and 42.2 ps in the tile (tile sign-off, seventh
run), within 60 ps.

Port budgets
------------

The budgets come from the specification and are given in *Timing
constraints*, section Top port budgets. Each counts from the block's mean
clock arrival at its own port registers (the figures above), not from the
clock port. The chip must therefore clock the registers at the other end of
each path, the front-end's and the correlator's among them, to that arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Clock
     - Budget
     - Notes
   * - ``din*``, ``din*_valid``
     - ``core_clk``
     - 300 ps in
     - arrival after the clock edge, hold from 0
   * - ``dout*``, ``dout*_valid``
     - ``core_clk``
     - 330 ps out
     - required before the next edge, hold from 0
   * - AHB inputs and outputs
     - ``ahb_clk``
     - 1,250 ps
     - ``core_clk`` in shift and capture, four cycles in capture while the
       tester holds the bus
   * - ``tdi``, ``tms``
     - ``tck`` rising
     - 10 ns in
     -
   * - ``tdo``
     - ``tck`` falling
     - 10 ns out
     -
   * - ``scan_in*``, ``scan_out*``
     - ``core_clk``
     - half the period
     - 5 ns in shift
   * - ``core_rst_n``, ``ahb_rst_n``
     - ``core_clk``
     - 100 ps in
     - in shift and capture only. In the other modes they are asynchronous.
   * - ``trst_n``
     -
     - asynchronous
     -
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 0
     - static in every mode

The constraints name that arrival by the clock pin of the register nearest the
mean (``-reference_pin``). Timers read an output budget against such a pin in
two ways. Sign-off's timer takes the pin's late arrival for setup and its early
arrival for hold, on the data's own side. A timer that takes the pin as a
capture clock, early for setup and late for hold, reads every output slack
lower by the derate spread on the reference's latency, about 51 ps at SS and
31 ps at FF on this layout. Input budgets are read alike by both. The plain SDC
of each corner (``nbic_top_func_{slow,typical,fast}.sdc``) therefore holds the
budgets as numbers counted from the clock's edge, as sign-off reads them, and
reads the same in any timer. Our own flat check keeps the conservative reading,
in which the outputs still pass (worst +78.7 ps of setup at SS and +29.8 ps of
hold at FF).

Inputs are timed with a BUFx4_ASAP7_75t_L driver and outputs with a 10 fF
load. The port registers of each clock lie within 20.96 ps of their mean in
every mode (``core_clk`` in shift and capture at SS the worst, top sign-off,
eleventh run), against 37.05 ps.

Resets
------

Each clock domain has its own active-low reset, and no reset reaches another
domain. *Interface*, section Resets, gives what each does alone in full.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Minimum length
     - Alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and at least 4 ``ahb_clk`` cycles, with both
       clocks running
     - releases every notch and clears the tiles, monitor, allocator, top
       registers and MBIST results. ``ID``, ``RESET_STATUS`` and the TAP keep
       working, and core-side bus accesses get ERROR until ``RESET_STATUS``
       reads 0x3.
   * - ``ahb_rst_n``
     - 4 ``ahb_clk`` cycles, with ``ahb_clk`` running
     - clears the AHB slave and the fabric side of the bridge. The core keeps
       running and a write in flight lands whole or not at all.
   * - ``trst_n``
     - 5 ns, with ``tck`` running or stopped
     - puts the TAP in Test-Logic-Reset with IDCODE selected. A March run goes
       on to its end.

The core and fabric resets pass through a two-flop synchronizer of their own
clock at both edges, so they act two edges after the pin falls and end two
edges after it rises, and the clock must run through the reset. The tiles
leave reset four core cycles after the top. In ``test_mode`` the pins act
directly, which shift and capture use. When ``trst_n`` rises with ``tck``
running, ``tms`` must be held at 1.

Power
-----

The top's supply pins are M9 straps, 2 um wide, three under each bump 6 um
apart. The bumps are on a 50 um grid that starts 25 um in from the lower left
corner, in 19 columns and 3 rows, and the columns alternate. VDD columns are at
x = 25, 125 .. 925 um (30 bumps) and VSS columns at x = 75, 175 .. 875 um
(27 bumps), each bump with a 16 um pad.

Below M9 the top has M8 straps (2 um on 6 um) over the whole die, M7 straps
(0.544 um on 10.8 um) that also cross the tiles, and M5 and M6 straps with M1
and M2 rails in the strip. Each SRAM has M5 straps of 0.216 um on 1.08 um over
its M4 supply pins, and the delay line's register file also has M6 and M7
straps of its own. The tile's supply pins are its M6 straps (0.288 um on
4.32 um), which reach its edges and meet the top's M7 straps with vias at every
crossing. *Floorplan, power grid and scan*, section Power grid, gives the
derivation.

The specification allows a static IR drop of 3% per rail at 1.25 times the
peak load, which is 2.4% at the simulated load. The drops of the two levels
add, so the limit is shared as 0.4% inside the tile, from its M6 pins, and
2.0% in the top, from the bumps. Sign-off takes the bumps as ideal sources at
five points along each M9 strap under a pad (450 points on VDD and 405 on
VSS), so the package and the chip's own bump network are not included.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Level
     - VDD
     - VSS
     - Run and worst point
   * - tile (0.4% allowed)
     - 0.334% (2.34 mV)
     - 0.259% (1.81 mV)
     - tile sign-off, seventh run, at 25.18 mW
   * - top (2.0% allowed)
     - 1.657% (11.6 mV)
     - 1.840% (12.9 mV)
     - top sign-off, eleventh run, at 307.95 mW. VDD at a leaf buffer of the
       core's clock tree (383.994, 28.35), VSS at the clock buffer of an SRAM
       (456.948, 57.24).

Adding the two worst figures gives 1.99% on VDD and 2.10% on VSS, within 2.4%,
although the worst points of the two levels lie in different places. The power
is that of the bench's workload run at TT and 0.70 V, with each tile counted at
the 25.18 mW of its own run.

SRAM models
-----------

The kit's SRAM macros (``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeregfile_64x64``) come with a typical Liberty view only and with no
layout, and the specification takes each at 5 mW while active. Every figure
that rests on them is an estimate:

* timing of every path to or from an SRAM, which is derated by 10% instead of
  5% and which sign-off marks as an estimate,
* the top's power (307.95 mW) and its IR drop,
* DRC and LVS of the top, which take the SRAMs as black boxes with their LEF
  pins, so the chip's GDS must bring the real macros,
* every simulation, which uses the project's behavioural models of the three
  macros in place of the kit's (see *Narrowband interference canceller*,
  section Memories).

The SRAMs' clock pins are driven early on purpose by their own buffers. That
sets the earliest clock pin of the flat check.

Test access
-----------

The block has 36 scan chains, with ``scan_in`` and ``scan_out`` bit ``n``
at the ends of chain ``n``. Chains 4K to 4K+3 run inside tile K and hold 1,444
flops each. Chains 32 to 35 run through the strip and hold 3,244, 3,245,
3,245 and 3,245 flops (final layout, scan check of the eleventh run). Every
flop is on a chain except those of the TAP and the two reset synchronizers,
and a lockup latch sits wherever a chain crosses from one clock branch to
another, eight in each tile and two in the strip. One load and unload takes
3,245 shift cycles, 32.45 us at the 10 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - shift
     - 1
     - 1
     - ``core_clk`` at 10 ns, fabric flops on ``core_clk``, resets from the pins
   * - capture
     - 1
     - 0
     - at-speed pulses at 741 ps. The tester holds the AHB inputs for four core
       cycles before each capture edge and strobes the AHB outputs no sooner
       than four periods after it.
   * - mbist
     - 0
     - 0
     - March C- on every SRAM at 741 ps, started and read through the TAP

``scan_en`` also opens every clock gate. ``test_mode`` is static in every mode
and may change only while ``ahb_clk`` is stopped or the fabric is in reset,
because the test clock multiplexer is not glitch-free.

The TAP has the instructions IDCODE (0x1, 0x14E43001), MBIST_CTRL (0x8),
MBIST_STATUS (0x9, 77 bits) and BYPASS, on a 4-bit instruction register.
*Interface*, section TAP, gives every register bit by bit and the MBIST
sequence as scans. A run takes about 2,580 core cycles (1.91 us) from the
start, and the BIST check on the final netlist read all seven SRAMs done and
passed 3.7 us after the start, polling with an IR and a 77-bit DR scan at a
time (BIST check, eleventh run).

Notch count
-----------

The tiles are built with ``NOTCHES`` = 1, so each chain cancels one
narrowband interferer, eight in all across the block, where the plan had two
per chain. ``TILE_INFO`` reports the count, and the words of a second notch are
unused, so they read 0 and ignore writes. The trial synthesis chose 1 because two
sections would take the block to about 785,000 cells against the planned
320,000 (see *Narrowband interference canceller*, section Sizing). A block with
two sections per chain needs a new synthesis, layout and sign-off of both
levels.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels into ``build/views``:

* GDS of the tile and of the top, the top's merged with the tile's,
* LEF abstracts,
* Liberty timing models at SS, TT and FF,
* Verilog netlists,
* SPEF parasitics,
* plain SDC for each level and mode, and the top's func constraints of each
  corner with the budgets as numbers.

A manifest in the same folder names each view and the source it was built
from, so an integrator can tell which layout and run a view belongs to. The
SPEF views and the top's timing models come from the parasitics that sign-off
extracted at each corner.

The views of release 1.0.1 (``make views`` at commit ``d92093e`` beside the
twelfth runs' build, the same layouts as release 1.0) pass their read-back. Both abstracts match their GDS labels (187 and 982) and
their three timing models, the plain SDC of every mode reads without warnings,
and the top's timing model stays within 5.4 ps of sign-off and 3.1 ps of the
flat top timed with the corner's plain constraints, at SS and FF for every port
group, outputs included, against 15 ps. For ``haddr``, whose worst endpoint sign-off
records with a path from ``hsize``, the read-back takes the figure from a flat
run on the same parasitics.

Figures to refresh
------------------

Each figure above comes from one run and must be refreshed when that run is
repeated. The sign-off report of each level (``report.json`` in the sign-off
folder) holds the sign-off figures under the names given here.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - Figure
     - Value
     - Run
     - Report figure
   * - die of the top
     - 950.40 x 172.80 um
     - top sign-off, eleventh run
     - ``die_width_um``, ``die_height_um``
   * - pin coordinates
     - the tables above
     - top sign-off, eleventh run (final DEF)
     -
   * - ``core_clk`` mean arrival, SS, TT, FF
     - 383.3, 294.3, 247.1 ps
     - top sign-off, eleventh run
     - ``clock_arrival_core_clk_func_*``
   * - ``ahb_clk`` mean arrival, SS, TT, FF
     - 290.3, 235.4, 206.4 ps
     - top sign-off, eleventh run
     - ``clock_arrival_ahb_clk_func_*``
   * - ``tck`` mean arrival, SS, TT, FF
     - 289.9, 227.9, 192.7 ps
     - top sign-off, eleventh run
     - ``clock_arrival_tck_func_*``
   * - tile insertion, SS, TT, FF
     - 166.8, 125.4, 103.6 ps
     - tile sign-off, seventh run
     - ``clock_arrival_core_clk_func_*``
   * - flat insertion and skew, SS
     - 411.1 ps, 86.1 ps
     - flat check, eleventh run
     -
   * - flat insertion and skew, FF
     - 279.6 ps, 68.6 ps
     - flat check, eleventh run
     -
   * - flat setup and hold, SS and FF
     - +18.8 and +24.7 ps, +176.5 and +9.7 ps
     - flat check, eleventh run
     -
   * - clock pin slew at TT, top and tile
     - 45.9 ps, 42.2 ps
     - top eleventh, tile seventh run
     - ``clock_slew_ps``
   * - port register skew, worst
     - 20.96 ps
     - top sign-off, eleventh run
     - ``port_skew_ns``
   * - IR drop, tile, VDD and VSS
     - 0.334%, 0.259%
     - tile sign-off, seventh run
     - ``ir_drop_pct`` (worst rail)
   * - IR drop, top, VDD and VSS
     - 1.657%, 1.840%
     - top sign-off, eleventh run
     - ``ir_drop_pct`` (worst rail)
   * - power on the workload, tile and top
     - 25.18 mW, 307.95 mW
     - tile and top sign-off, eleventh run
     - ``power_mw``
   * - scan chain lengths
     - 1,444 and 3,244 to 3,245
     - scan check, eleventh run
     -
   * - BIST through the TAP
     - 7 of 7 pass, 3.7 us
     - BIST check, eleventh run
     -
   * - setup at SS, top
     - +0.0 ps (capture), +26.9 ps (function mode)
     - top sign-off, eleventh run
     - ``setup_slack_ns``, ``setup_slack_func_SS_ns``
   * - hold at FF, top
     - +9.9 ps
     - top sign-off, eleventh run
     - ``hold_slack_ns``
   * - cells after synthesis, tile and top
     - 47,788 and 44,272
     - tile and top sign-off, eleventh run
     - ``synth_cells``
   * - cells as placed, tile and top
     - 53,291 and 56,722
     - SLVT check, eleventh run
     - ``placed_cells``

Known weaknesses
----------------

These are known and not yet answered.

* Sign-off records the top's setup at SS as 0.0 ps, in capture, on the path
  from ``u_ahb_slave.hrdata[19]`` to the fabric's scan lockup latch
  ``scan_lockup_3_1``. The data reaches the latch 6.9 ps after it opens, so the
  latch borrows that time and hands it to its path into tile 7's chain, which
  keeps +50.6 ps. The worst path between registers has +26.9 ps (top sign-off,
  twelfth run).
* The four-cycle multicycle on the AHB ports in capture rests on the tester
  holding the bus. The capture check shows the protocol for one capture
  sequence in simulation, not for every tester program.
* The top's IR margin rests on the delay line's register file sitting midway
  between a VDD and a VSS bump column with a grid of its own. Moving it, or
  a bump pattern that does not match, needs a new IR run.
* 10 allocator arms need a second notch section, which ``NOTCHES`` = 1 leaves
  out, so no bench reaches them.
* Three mutants of the full draw and four control mutants survive the top's
  bench, because no port can see them. A unit bench catches each of them
  (*First mutant run of the top*).
* The tile's control mutants 95 and 99 survive its bench. The notch's unit
  bench catches both, 99 only by comparing the next coefficient set with the
  model, since no output of the notch or the tile can see it. The tile's
  mutant 11 of the full draw can't change any result (*Simulation results*,
  section Survivors of the tile).
* The DRC deck runs on a sample of windows: 346 of the top's 1,728 in each
  draw, with four further draws at each level on record (*Further DRC draws*).
* Sign-off's timer reads the output budgets against their reference pin on the
  data's side, which is optimistic by the derate spread on the reference's
  clock path (51 ps at SS, 31 ps at FF). The outputs pass with the conservative
  reading too, in the flat check (*Hand-off views of the signed-off layouts*,
  section Output budgets in two timers).

Integration notes
=================

``nbic_top`` is a hard block of 950.40 x 172.80 um in ASAP7 (top sign-off,
sixth run). It holds eight copies of the hardened tile ``nbic_tile``
(106.92 um square) in one row along its north edge, and the seven SRAMs and the
shared logic in a strip along the south. Samples enter on the south edge and
leave on the north edge straight above their tile, and the bus and the test
port are on the west edge. The block routes signals up to M7 and takes power
on M9 from bumps over its whole outline. This page gives the chip team what
the block needs from the chip and what the chip can rely on. The ports and
registers themselves are specified in *Interface*.

The tile is signed off: its seventh to tenth whole sign-off runs ended
SIGNOFF PASS on the same layout. The top's sixth run passed, and its tenth,
on the layout with the clock trees described in *Floorplan, power grid and
scan* (section Clock trees of the top), fails one item, port skew in capture
(see Known weaknesses). Figures below name their run. Those of the sixth run
describe the earlier top layout, and the tenth run's are in *Whole sign-off
of the top* (section Seventh to tenth runs, from clean checkouts) and *Flat
timing over both levels*.

Pin map
-------

Every pin lies on the die edge, on M5 at the south and north edges and on M4
at the west edge. The east edge has no pins. The coordinates below are the pin
centres of the final layout (top sign-off, sixth run), in um from the lower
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
     - 43.596 .. 48.204
     - 23.820 .. 28.428
     - 50.604 .. 56.844
   * - 1
     - 133.452 .. 138.060
     - 142.572 .. 147.180
     - 169.356 .. 175.692
   * - 2
     - 270.156 .. 274.764
     - 261.420 .. 266.028
     - 288.204 .. 294.444
   * - 3
     - 368.460 .. 373.068
     - 380.172 .. 384.780
     - 406.956 .. 413.292
   * - 4
     - 514.572 .. 519.180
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
     - 843.852 .. 848.460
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
   * - ``test_mode``, ``scan_en``, ``core_rst_n``
     - south
     - x = 476.268, 478.380 and 480.204, within 12 um east of the clock
   * - AHB-Lite, ``ahb_clk``, ``ahb_rst_n``
     - west
     - y = 1.5 .. 58.3, beside the strip (``ahb_clk`` at 44.652)
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - west
     - y = 43.884 .. 46.764 (``tck`` at 44.076)
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - west
     - y = 1.164 .. 1.452 and 57.324 .. 57.612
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
   * - mean at the top's port registers (top sign-off, sixth run)
     - 401.8 ps
     - 319.3 ps
     - 275.6 ps
   * - latest register of both levels (flat check, sixth run)
     - 479.8 ps
     -
     - 345.9 ps
   * - earliest clock pin of both levels, an SRAM (flat check, sixth run)
     - 350.0 ps
     -
     - 235.5 ps
   * - mean at the tile's port registers, from its clock pin (tile sign-off,
       seventh run)
     - 166.8 ps
     - 125.4 ps
     - 103.6 ps

On the sixth run's layout the worst insertion was 479.8 ps at SS and the skew
over both levels 129.8 ps, over the 120 ps limit. With the tiles' own tree
aimed at the strip's mean, the tenth run's layout reads 449.7 ps of
insertion and 90.2 ps of skew at SS, and 315.6 and 63.7 ps at
FF (flat check, tenth run). The flat check times only SS and FF, so TT has no
flat figure. ``ahb_clk`` arrives at its port registers at
257.2, 207.3 and 180.9 ps and ``tck`` at 258.6, 209.1 and 183.2 ps (SS, TT,
FF, means at their port registers, top sign-off, sixth run). The worst clock pin slew at TT is 53.0 ps at the
top and 42.2 ps in the tile, within 60 ps.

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

Inputs are timed with a BUFx4_ASAP7_75t_L driver and outputs with a 10 fF
load. The port registers of each clock lie within 25.5 ps of their mean in
every mode (capture at FF the worst, top sign-off, sixth run), against
37.05 ps.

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
     - 1.627% (11.4 mV)
     - 1.763% (12.3 mV)
     - top sign-off, sixth run, at 307.7 mW, at the delay line's register file
       (450.0, 42.0)

Adding the two worst figures gives 1.96% on VDD and 2.02% on VSS, within 2.4%,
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
* the top's power (307.7 mW) and its IR drop, whose worst point is an SRAM,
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
flops each. Chains 32 to 35 run through the strip and hold 3,246, 3,246, 3,246
and 3,247 flops (final layout, checks of the sixth run). Every flop is on a
chain except those of the TAP and the two reset synchronizers, and a lockup
latch sits wherever a chain crosses from one clock branch to another. One load
and unload takes 3,247 shift cycles, 32.5 us at the 10 ns shift period.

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
time (checks of the sixth run).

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
* plain SDC for each level and mode.

A manifest in the same folder names each view and the source it was built
from, so an integrator can tell which layout and run a view belongs to.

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
     - top sign-off, sixth run
     - ``die_width_um``, ``die_height_um``
   * - pin coordinates
     - the tables above
     - top sign-off, sixth run (final DEF)
     -
   * - ``core_clk`` mean arrival, SS, TT, FF
     - 401.8, 319.3, 275.6 ps
     - top sign-off, sixth run
     - ``clock_arrival_core_clk_func_*``
   * - tile insertion, SS, TT, FF
     - 166.8, 125.4, 103.6 ps
     - tile sign-off, seventh run
     - ``clock_arrival_core_clk_func_*``
   * - flat insertion and skew, SS
     - 479.8 ps, 129.8 ps
     - flat check, sixth run
     -
   * - flat insertion and skew, FF
     - 345.9 ps, 110.4 ps
     - flat check, sixth run
     -
   * - clock pin slew at TT, top and tile
     - 53.0 ps, 42.2 ps
     - top sixth, tile seventh run
     - ``clock_slew_ps``
   * - port register skew, worst
     - 25.5 ps
     - top sign-off, sixth run
     - ``port_skew_ns``
   * - IR drop, tile, VDD and VSS
     - 0.334%, 0.259%
     - tile sign-off, seventh run
     - ``ir_drop_pct`` (worst rail)
   * - IR drop, top, VDD and VSS
     - 1.627%, 1.763%
     - top sign-off, sixth run
     - ``ir_drop_pct`` (worst rail)
   * - power on the workload, tile and top
     - 25.18 mW, 307.7 mW
     - tile seventh, top sixth run
     - ``power_mw``
   * - scan chain lengths
     - 1,444 and up to 3,247
     - scan check, sixth run
     -
   * - BIST through the TAP
     - 7 of 7 pass, 3.7 us
     - BIST check, sixth run
     -
   * - setup at SS, hold at FF, top
     - +5.7 ps, +8.9 ps
     - top sign-off, sixth run
     - ``setup_slack_ns``, ``hold_slack_ns``
   * - cells after synthesis, tile and top
     - 47,788 and 44,843
     - tile seventh, top sixth run
     - ``synth_cells``

Known weaknesses
----------------

These are known and not yet answered. The first stands in the list of open
items of the sign-off configuration.

* In capture the fabric registers behind the test clock multiplexer come 72 ps
  after the port registers' mean at SS, against 37.05 ps (top sign-off, tenth
  run). The chip's test program sees them later than the core's registers, so
  the fabric-to-core lockup hop and the AHB capture budgets carry that offset.
  It stands in the list of open items.
* The top's worst setup, +5.7 ps in capture, is a fabric lockup latch's 230 um
  hop to a tile bus stage, which gets only what is left of half a cycle.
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

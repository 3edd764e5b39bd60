Narrowband interference canceller
=================================

Wi-Fi carriers in the 6 GHz band fall inside UWB channel 7. The canceller sits
between the eight receive front-ends of the UWB ranging and sensing SoC and the
ranging correlator, and removes those carriers with adaptive complex notches
before the samples reach the correlator. Each receive chain delivers two complex
12-bit samples per core cycle with a valid strobe, and the front-end can never
be stalled.

Every chain has its own tile, in which ``NOTCHES`` notch sections are cascaded.
A spectral monitor at the top captures 2,048-sample bursts from one selected
chain and computes a 256-bin power spectrum. A notch allocator reads that
spectrum and the depth readings of the notches, and seeds, retunes and releases
notches. Software reaches the block over 32-bit AHB-Lite, and the tester reaches
it over an IEEE 1149.1 TAP and 36 scan chains.

The block is built in ASAP7 at 1.35 GHz (741 ps) and has two levels. The tile
``nbic_tile`` is hardened once and placed eight times. The top ``nbic_top``
holds the eight tiles, the seven SRAMs and the shared logic.

The units are specified in their own documents: *Notch section*, *Tile*,
*Spectral monitor*, *Control*, *Notch allocator* and *Test logic*. What is seen at
the ports and registers is collected in *Interface*, the constraints in
*Timing constraints* and the layout in *Floorplan, power grid and scan*.

Data flow
---------

Samples enter at the south edge of the die. The top registers each chain's
input near its pins and forwards it north to its tile. The same registers feed a
pipelined 8-to-1 selection tree that brings one chain to the monitor. The tile
registers its input on its south side, runs the pairs through its notch
sections and registers them again on its north side, and the outputs leave the
die at the north edge directly above the tile.

The monitor writes a burst into the four capture banks, two samples to a word,
in 1,024 writes. The polyphase front end then reads the four banks at once and
delivers one filtered point a cycle to the FFT. The FFT's 128-sample feedback
delay line is the 64x64 register file, and its shorter delay lines are flops.
The power of each bin is added to the previous sum read from one bin bank and
written to the other, and the two banks swap roles at each burst.

Sizing
------

``NOTCHES`` is the number of notch sections per tile. It was planned at 2 and
is accepted at 1 or 2. The plan put the tile at about 36,000 cells at
``NOTCHES`` = 2 and the top at about 30,000 of its own, and the block at about
320,000 cells in all. The trial synthesis (*Trial synthesis at full size*)
found a notch section of about 46,000 cells against the plan's 17,000,
so the block came to 784,944 cells at ``NOTCHES`` = 2 and 418,272 at 1. We set
``NOTCHES`` to 1, the value whose total comes nearest the plan, and each chain
therefore cancels one interferer instead of two.

The measured sizes below are the cell counts of the signed-off netlists, as
the sign-off size check reads them (tile sign-off, seventh run, and top
sign-off, sixth run). The top is synthesized with the tile as a black box, so
its count is its own logic, and the whole block is eight tiles and the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Measured cells
     - Sign-off cells setting
   * - nbic_tile
     - 36,000 at ``NOTCHES`` = 2
     - 47,788 at ``NOTCHES`` = 1
     - 72,000
   * - nbic_top, own logic
     - 30,000
     - 44,843
     - 60,000
   * - whole block
     - 320,000
     - about 427,000 (427,147)
     -

Without buffers and ties the size check counts 47,747 cells in the tile and
44,821 in the top, 426,797 in all. The settings are twice each level's planned
estimate, because synthesis settings alone move a count by half, and the size
check allows 1.5 times the setting (108,000 and 90,000), which both levels
meet.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 741 ps, 10 ns in scan shift
     - tiles, monitor, allocator, register file, March engines
   * - ``ahb_clk``
     - 2.5 ns, asynchronous
     - AHB slave and its side of the bridge
   * - ``tck``
     - 20 ns, asynchronous
     - TAP

Setup uncertainty is 22 ps and hold uncertainty 8 ps on every clock, with 5%
on-chip variation on cells and nets. Setup is signed off at SS (0.63 V, 100 C)
and hold at SS and FF. The SRAM macros have only a typical Liberty view, so they
are derated by 10% and every figure that rests on them is an estimate.

Each chain runs at two samples per cycle, 2.7 GS/s, against the 2,496 MS/s
that the front-end delivers. About 7.6% of cycles therefore carry no sample.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - What is timed
   * - func
     - 0
     - 0
     - mission operation, the TAP idle or reading IDCODE
   * - shift
     - 1
     - 1
     - scan shift at 100 MHz, fabric flops on ``core_clk`` through the test
       clock multiplexer
   * - capture
     - 1
     - 0
     - at-speed launch and capture at 741 ps
   * - mbist
     - 0
     - 0
     - March engines driving the SRAMs at 1.35 GHz
   * - tap
     - 0
     - 0
     - TAP access to the BIST status registers

The tile has the modes func, shift and capture. In mbist and tap the tile is in
its functional state. The tile's timing views are written from constraints that
leave ``scan_en`` and ``test_mode`` free, so that the top times both shift and
functional paths through them.

Resets
------

Each domain has its own asynchronous reset input (``core_rst_n``,
``ahb_rst_n``, ``trst_n``). The core and fabric resets pass through a
two-flop synchronizer in their domain at both edges, which test mode bypasses,
and their clocks run during reset. All other flops of those domains reset
synchronously, because no ASAP7 scan flop has an asynchronous reset, so an
assertion that cleared the synchronizer at once would reach their data inputs
unsynchronized; the synchronizer therefore asserts on a clock edge as well. The TAP's flops reset
asynchronously on ``trst_n`` as IEEE 1149.1 requires, so the TAP reaches
Test-Logic-Reset with TCK stopped. The tile gets the core reset through a
fixed pipeline from the top, and the top's sample input registers reset with the
same delayed copy, so neither side takes samples while the other is in reset.
What each reset does alone, and its minimum length, is given in *Interface*.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Words x bits
     - Macro
     - Wrapper
   * - burst capture banks
     - 4
     - 256 x 64
     - fakeram_256x64
     - nbic_capture_bank
   * - ping-pong bin accumulators
     - 2
     - 256 x 32
     - fakeram7_256x32
     - nbic_bin_bank
   * - FFT first-stage delay line
     - 1
     - 64 x 64
     - fakeregfile_64x64
     - nbic_delay_line

Each wrapper holds the BIST multiplexer and registers the macro's read data
before any logic, so a read takes two cycles. The macros' clock pins hang on the
register tree. The project writes its own behavioural models of the three
macros, because the kit's register file model has other ports and its SRAM
models OR their writes.

Timing budgets
--------------

The pole recursion of a notch section closes in four cycles (2.96 ns) around a
complex multiply-add. The tracking loop has 16 cycles from the notch output
that enters the phase detector to the recursion's first use of the new
coefficient. They are spent as phase error 4, step 1, integration 1, lookup
and correction 6, radius scaling 2 and load 1, which is 15 cycles with one in
hand (see *Notch section*). Placed timing at SS with scan flops, clock gates, on-chip variation and uncertainty must be within about 5% of the
period (WNS no worse than -37 ps) before routing starts. SLVT cells are at most
28% of the cells at each level, and hold buffers under 7% of the cell area at
each level.

Clock tree
----------

``core_clk`` enters at the centre of the south edge. The top builds a balanced
tree along the strip with equal branches to each tile's clock pin (centre of its
south side) and to the strip's register groups, balanced against the tile's own
insertion delay from its timing view. Insertion delay from the ``core_clk`` port
to any register is at most 650 ps at every corner, to match the front-end and
correlator port registers, and skew across all registers of both levels is at
most 120 ps.

Power grid and IR drop
----------------------

Tiles route signals on M1 to M6. Their grid has M1 and M2 rails with M5 and M6
straps, and their supply pins are the M6 straps. The top routes signals up to
M7, and M8 and M9 carry power only. The top's M7 straps run over the tiles and
land on the tile M6 pins, and wide M8 and M9 straps carry power from the VDD and
VSS bumps, which alternate on a 50 um pitch over the whole outline.

The IR target is 3% per rail at 1.25 times the peak load (all eight chains at
full rate, every notch adapting, the monitor transforming, each SRAM at 5 mW).
At the simulated load that is 2.4%. The drops of the two levels add, so the
budget is shared as 0.4% inside the tile and 2.0% from the bumps to the tile
pins. The top takes the larger share because each rail's bumps feed about
5,000 um2 through the thin upper metals, while the tile is fed at every M6 strap.

Test
----

Every flop is a scan flop except the TAP's and the reset synchronizers'. There
are 36 chains, four in each tile and four at the top, stitched in placement
order after global placement and balanced within 5% of the mean length at each
level. A lockup latch (DLLx1) sits wherever consecutive flops of a chain hang on
different clock gates, different roots or different top-level tree taps. No
chain ends on a synchronizer's first stage. The TAP starts March C- on every
SRAM and reads done, pass, fail and the first failing address of each one.

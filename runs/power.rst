Power at the heaviest load
==========================

Release 1.0.1 drew 307.95 mW at the sign-off workload (all eight chains at full
rate, every notch adapting, the monitor transforming), 25.18 mW in each tile and
106.53 mW in the top's own logic and SRAMs. Registers and their clock network
took 142 mW of it, although most registers hold their value for many cycles:
the coefficient sets load in 0.5% of the cycles, the register files and the
allocator in well under 1%, and the seven SRAMs' clock pins drew their Liberty
energy on every edge whether they were accessed or not. Release 1.1 gates those
clocks. Both levels now meet their goals: @TILE_POWER@ mW for the tile (goal
22.6 mW) and @TOP_POWER@ mW for the top with its eight tiles (goal 277.0 mW),
@TOP_CUT@ below release 1.0.1, with the outline, the clock and every other target
unchanged. Every figure below comes from the release runs of commit @COMMIT@
unless the row names another run.

What was gated
--------------

Every gate is an ``nbic_clock_gate`` with ``scan_en`` as its test enable, so
every gate is open in shift and every chain shifts through it; in capture a
gated register captures only with its enable high. An enable opens in every
cycle in which one of its registers may load, and the registers keep their own
load conditions behind it (except where the enable is the whole load condition),
so no register holds another value than on the free clock. The unit documents
give each gate with its registers and enable (*Notch section* and *Tile*,
section Clock gates; *Spectral monitor*, *Notch allocator*, *Control and bus*
and *Test logic*, their clock gate sections).

=====================  =====  ==============================================================
Level                  Gates  Registers behind them
=====================  =====  ==============================================================
Tile, before           1      the notch datapath (zero section to output rounding)
Tile, added            15     coefficient sets in use and the next set, tracking steps,
                              lookup steps, radius powers, load sequencer, register file,
                              meter snapshots
Top, added             23     request fields of the eight tile bus stages and the arbiter,
                              MBIST sequence and March engines, polyphase sums and output
                              point, monitor control, allocator records and sequencer
Top, SRAM clocks       7      each capture and bin bank's SRAM on its chip enable, the
                              delay line's register file on either port's enable
=====================  =====  ==============================================================

The measurement by register group (``runs/power-groups.rst``, made by ``make
power-groups`` from the release 1.0.1 runs and the release runs) gives each
group's flops, the share of cycles in which it loads, its flop and clock power
before and after, and the groups left on the free clock. The groups that stay
ungated either load in most cycles, so that a gate would open nearly always and
cost its own power (the notch datapath outside the datapath gate, the pair
power, the input and output pair registers, the sample input registers and the
chain selection tree at the top, each loading in 27% to 48% of the cycles), or
move while idle, so that a gate would change what they hold (the FFT's delay
lines and position count, the polyphase transport and coefficient registers, the
bin power and accumulator operands, the capture controller's data register).
The polyphase coefficient, tag and window index registers load from the read
count in every cycle and have no load condition; they could be gated with a new
one, which this release leaves out.

Results
-------

@RESULTS_TABLE@

Layout
------

The gates changed three things in the layout.

**The scan enable at the tile.** The first routed tile with its new gates ended
at +0.4 ps of setup but 70.7% utilization, over the tile's 68% +- 2 points. The
gates' test enables sit early in the clock tree (the gate's clock arrives about
100 ps before its registers', and the ICG needs 70 ps of setup on SE), and the
layout constraints timed ``scan_en`` at 741 ps from a 400 ps budget. Placement
repair therefore rebuilt the whole ``scan_en`` tree for speed: 1,943 buffers on
it after placement against 366 in release 1.0.1, and the clock tree stage still
read -48.4 ps from ``scan_en`` to a meter's snapshot gate. No mode has that race:
``scan_en`` is held at 0 in every mode at 741 ps and switches only at the 10 ns
shift period, where sign-off times it. The tile's layout constraints now take the
top's exception, 13 core periods from ``scan_en`` with hold on the launch edge
(*Constraints*, section Exceptions). The tile then routed at +2.4 ps of setup,
68.4% utilization and 23.0% SLVT.

**The SRAM clocks at the top.** The top takes the SRAM clock pins off the tree and
gives each SRAM a buffer of its own, fed two levels above the leaf of its
wrapper's read register, which keeps the SRAMs' 50 ps hold. With a gate in front
of each SRAM the gate now comes off the tree instead, moves beside the SRAM's pin
and takes that tap, and the SRAM's buffer sits between gate and pin
(``flow/top/cts.tcl``). The top routed at +14.9 ps of setup and +8.4 ps of
hold after its timing ECO (the router's own reading).

**Two fixes after the first sign-off of the gated top.** The first whole
sign-off of the top with every gate (commit ``57a8199``) failed two checks
besides the mutant draw below. Port skew in capture read 54.3 ps at SS against
37.05 ps on the seven ``bist_sel`` copies of the MBIST sequencer, which sit
beside their SRAMs across the strip and hung on the sequence gate's branch,
which came late. They went back to the free clock with their own load
conditions (7 flops, about 0.01 mW), and port skew in capture fell to 34.6 ps.
The electrical check found two buffer inputs on ``test_mode``'s tree at 350.5 ps
and 320.2 ps of slew at SS against the libraries' 320 ps. The flow repairs that
tree on the global routes with ``test_mode``'s case lifted, and the detailed
routes came out about 10% slower there, so that repair now keeps 15% of each
limit in hand.

**The tree.** The tree builder clocks each gate as a sink and balances the branch
behind it against the rest. It was not asked to clone gates: the widest gated
branch, the arbiter's field registers spread over the eight tiles' bus stages,
and all others came within the insertion and skew limits, and every copy of a
gate would be one more cell for the equivalence proofs to pair.

=============================  ==============  ==============
Clock tree                     Release 1.0.1   Release 1.1
=============================  ==============  ==============
@CLOCK_TABLE@
=============================  ==============  ==============

Checks
------

@CHECKS@

What was not done
-----------------

@NOT_DONE@

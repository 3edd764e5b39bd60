Power at the heaviest load
==========================

Release 1.0.1 drew 307.95 mW at the sign-off workload (all eight chains at full
rate, every notch adapting, the monitor transforming), 25.18 mW in each tile and
106.53 mW in the top's own logic and SRAMs. Registers and their clock network
took 142 mW of it, although most registers hold their value for many cycles:
the coefficient sets load in 0.5% of the cycles, the register files and the
allocator in well under 1%, and the seven SRAMs' clock pins drew their Liberty
energy on every edge whether they were accessed or not. Release 1.1 gates those
clocks. Both levels now meet their goals: 21.36 mW for the tile (goal 22.6 mW)
and 251.14 mW for the top with its eight tiles (goal 277.0 mW), 18.4% below
release 1.0.1, with the outline and the clock unchanged. Every figure below
comes from the tile's thirteenth sign-off run (commit ``57a8199``, whose tile is
the final one) and the top's fifteenth (commit ``dbe9469``), and from the
project's checks after it, unless the row names another run. Both runs pass
every check but the top's mutant draw over all modules (What was not done).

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

Power at the sign-off workload, TT, from sign-off's power check:

=================================  ==============  ==============  =========
Part                               Release 1.0.1   Release 1.1     Change
=================================  ==============  ==============  =========
Tile, total                        25.18 mW        21.36 mW        -15.2%
Tile, clock network                2.99 mW         2.03 mW         -32%
Tile, sequential                   10.68 mW        7.31 mW         -32%
Tile, combinational                11.51 mW        12.02 mW        +4%
Top's own, total                   106.53 mW       80.26 mW        -24.7%
Top's own, clock network           8.57 mW         7.82 mW         -9%
Top's own, sequential              23.54 mW        20.96 mW        -11%
Top's own, combinational           9.46 mW         10.02 mW        +6%
SRAMs, Liberty                     29.96 mW        6.46 mW         -78%
SRAMs, 5 mW each by specification  35.00 mW        35.00 mW
Top with eight tiles               307.95 mW       251.14 mW       -18.4%
=================================  ==============  ==============  =========

The tile's combinational power rose by 0.5 mW, in the enable logic and a
larger netlist (48,398 cells against 47,788 after synthesis). Leakage fell from 0.16 to 0.13 mW in the
tile and stayed at 1.1 mW at the top. Without the SRAM gates the top with its
tiles read 274.35 mW on a trial layout of commit ``712949a`` (sign-off's power
check alone, 103.47 mW of the top's own with the tile's 21.36 mW), under the
goal by 2.6 mW; the SRAM gates took another 23.2 mW.

The table by register group, with the flops behind a gate, the load share, the
flop power and the clock power of each group before and after, is in
``power-groups.rst`` (generated by ``make power-groups`` from the release 1.0.1
runs and the runs above).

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
Tile, clock buffers, gates     157, 1          266, 16
Tile, flops behind a gate      3,096 of 5,784  5,301 of 5,816
Top, clock buffers, gates      410, 0          526, 30
Top, flops behind a gate       0 of 13,090     1,568 of 13,130,
                                               and the 8 SRAM clock pins
Tile, clock latency at SS      166.8 ps        175.4 ps
Tile, clock skew               14.3 ps         26.0 ps
Tile, port skew                6.6 ps          5.8 ps
Top, clock latency at SS       383.3 ps        378.2 ps
Top, clock skew                60.4 ps         73.0 ps
Top, port skew                 21.0 ps         32.7 ps
Top, clock pin slew at TT      45.9 ps         49.2 ps
Both levels flat, insertion    411.1 ps SS,    430.2 ps SS,
                               279.6 ps FF     280.1 ps FF
Both levels flat, skew         86.1 ps SS,     78.5 ps SS,
                               68.6 ps FF      50.8 ps FF
=============================  ==============  ==============

Checks
------

Every check of release 1.0 was run on the final layouts, and all but one pass
(the top's mutant draw, above). The unit benches check each gate: the notch
and tile benches count each gate's open cycles and fail a gate that never opens,
opens too often or is shut in reset; the control, monitor, allocator and MBIST
benches check that each gated clock runs only with its enable, and the MBIST
bench that each SRAM clock pulses in exactly the edges with an access.
``make check-enable-mutants`` (``enable-mutants.rst``) gives every gate's enable
stuck at 1, stuck at 0 and each OR term removed: 122 mutants, 116 caught and 6
shown equivalent (terms implied by another). ``make check-mutants`` catches all
14 survivors of both sign-off draws with the unit benches, and ``make unit``
passes in both simulators.

===============================  ===========================  =============================
Check                            Limit                        Release 1.1
===============================  ===========================  =============================
Setup at SS, every mode          0 ps                         tile +2.2 ps, top +36.0 ps
Hold at FF, every mode           0 ps                         tile +6.0 ps, top +10.4 ps
Flat, both levels, every mode    0 ps                         setup +9.6 ps SS, hold +10.3 ps
                                                              FF
SLVT share                       28%                          tile 23.7%, top 24.4%
Hold buffers                     7% of cell area              tile 0.63%, top 2.42%
Tile utilization                 68% +- 2                     68.4%
Channels                         12 um                        11.88 um
IR drop                          0.4% tile, 2.0% top          0.288%, 1.21%
Scan, BIST, four-state reset     pass                         pass (36 chains, 7 SRAMs)
Branch coverage                  90%                          tile 98.5%, top 98.8%
Mutants, all and control         85%, 70%                     tile 93.3%, 90.0%; top 83.3%,
                                                              70.0% (open)
Die area goals                   11,450 and 164,500 um2       11,432 and 164,229 um2
===============================  ===========================  =============================

What was not done
-----------------

* The top's mutant draw over all modules misses its bar by one (25 of 30
  against 26), and the top's run is therefore SIGNOFF OPEN, not PASS
  (``signoff-top.rst``, thirteenth run). The gates add enable logic that only
  power and the gated clocks show, and the top's bench is locked. Sign-off's
  rule replaces a mutant that changes no output, which covers such enables, but
  at the top's size its proofs give up, and one survivor (11) is of that kind.
  The unit benches catch every survivor and every enable mutant.
* Release 1.1 was built from an empty ``build/`` at commit ``655c5f9``
  (``make signoff SIGNOFF_ARGS=--record``, then ``make checks``, ``make
  views`` and ``make prove``), and both final DEFs came out byte for byte as
  in the candidate's runs. ``signoff run ... --release`` ended ``SIGNOFF
  PASS`` for the tile and ``SIGNOFF FAIL`` for the top on that one draw alone
  (``signoff-tile.rst``, fourteenth run; ``signoff-top.rst``, sixteenth run).
  Every figure of the table above is that of these runs; the tile's draw over
  all modules read 96.7% in its fourteenth run and 93.3% in its release run,
  as sign-off's proofs ran out of time on one mutant in the second.
* The polyphase coefficient, tag and window index registers, the FFT and the
  bin power stay on the free clock (see What was gated). An FFT that holds
  while idle would save more, but changes what idle registers hold.
* The tree builder was not asked to clone gates (see Layout, The tree).

Whole sign-off of the top
=========================

First run
---------

We ran ``signoff run signoff/nbic_top.toml -j 6`` on the routed top of
``route-top.rst`` (commit ``aad38f6``). We stopped it after 45 minutes, before
its DRC, mutant and constraint checks, because a flow run had meanwhile
rewritten the top's GDS in the build folder, so those checks would not have
read the layout that the others did. The excerpt is in
``signoff/nbic_top-first.txt``. Placement, size, design, grid, equivalence,
parasitics, corners, LVS, power, bench, macros, routing and the RTL proof
passed. Function-mode slack passed at every corner. The misses, and what we
did about each:

==============================  ==========================================  ======================================
Check                           Miss                                        Answer
==============================  ==========================================  ======================================
slack, capture SS               -355.6 ps at 101 ends: fabric read paths    capture constraints as a second mode
                                on core_clk, a lockup latch's long hop      in the layout (``route-top.rst``)
slack, shift and capture FF     -3.0 ps removal at the core reset           the same, hold repair now sees it
                                synchronizer
electrical                      3 pins at 570 ps of slew on test_mode's     test_mode's case lifted for the
                                inverted copy                               slew repair
gatesim                         the notch's tracking assertion fired at     the assertion waits for the first
                                time zero from random start states          reset (RTL, simulation only)
structure                       lockup latches and 27 unread bus inputs     listed under [[allow]] with reasons
                                not listed
crossings                       the delay line's March engine unlisted      listed
crossings                       the reset scheme: raw resets reach the      open (``signoff/pending``)
                                synchronously reset registers through the
                                synchronizers' clear arcs
coverage                        branches 86.2%                              test runs added (``coverage-top.rst``)
ir                              4.43% on VDD and 5.04% on VSS at the        open (``signoff/pending``)
                                delay line's SRAM, against 2.0%
==============================  ==========================================  ======================================

The IR drop was computed with the bumps as the only sources: three points on
the M9 straps under each 16 um bump, 90 points on VDD and 81 on VSS. The
worst points are the SRAMs, whose 5 mW each was read at one point of their M4
supply pins, and the cells in the middle of the strip reach 3.0%:

==================================  ========
Point                               VDD drop
==================================  ========
``u_delay_line.u_ram`` (443, 42)    4.43%
``g_bin[0].u_bank.u_ram`` (391, 34)  3.17%
cells around (384, 15)              3.04%
cells at the east end               0.01%
==================================  ========

The grid has not been changed for this yet, so the item stays open.

Second run
----------

After the capture-mode repair, the listings and the new bench runs, we ran
the whole sign-off again on the final layout (commit ``27b1e54``, ``-j 6``,
beside a CI run, 104 minutes). The excerpt is in ``signoff/nbic_top-second.txt``. Slack,
electrical, corners, coverage (90.3%), bench, power, routing, LVS, the
equivalence checks and all constraint checks now pass. The worst slack of
each mode, read from the run's reports:

=========  =================  =================
Mode       Setup at SS        Hold at FF
=========  =================  =================
func       +6.1 ps            +8.2 ps
shift      +137.5 ps          +8.2 ps
capture    +5.9 ps            +8.2 ps
mbist      +6.1 ps            +8.2 ps
tap        +6.1 ps            +8.2 ps
=========  =================  =================

Still open, each in ``signoff/pending``:

- IR drop, now 4.82% on VDD and 5.24% on VSS at the delay line's SRAM, with
  the tiles' own 25.18 mW each drawn through the top's grid.
- The crossing check's reset scheme, as in the first run.
- The gate-level runs with seeds 2 and 3: the notch's tracking assertion still
  fires at time zero. The guard added for it waits for a reset through a
  declaration initializer, and the random start state overrides that
  initializer. Seed 1 and the all-ones start pass on both netlists.

The mutant check passed (the excerpt lists its survivors), and the DRC deck
passed on the merged GDS after 104 minutes (346 of the die's 1,728 windows,
as sign-off draws them, with 261,329 markers in 15 rules that stock blocks
break too left unjudged). The run ended ``SIGNOFF FAIL``: 26 checks passed,
gatesim failed, crossings and IR drop are open, and the record has no row for
the top, since only a passing run is recorded. Power on the workload was
306.7 mW, with each tile counted at its own 25.18 mW.

Flat timing
-----------

``make check-flat`` read the netlists and SPEF files of the tile's fourth run
and of this run, with the function-mode constraints:

======  ==========  ==========  ===========  ==========  ===================
Corner  Setup WNS   Hold WNS    Insertion    Skew        Drivers without SPEF
======  ==========  ==========  ===========  ==========  ===================
SS      -2.0 ps     +24.3 ps    378.1 ps     95.6 ps     50
FF      +169.5 ps   +8.2 ps     266.2 ps     73.6 ps     50
======  ==========  ==========  ===========  ==========  ===================

Insertion and skew over all registers of both levels are within 650 and
120 ps. The check fails on the 50 loaded drivers at the top that it finds no
parasitics for, mostly full-adder outputs, and on one port path
(``scan_in[35]`` to ``u_sample_dist.input_rst_n[0]``), whose budget counts
from the flat mean arrival, which takes in the tiles' registers. Sign-off's
own top-level run passes that path. Both stand in ``signoff/pending``.


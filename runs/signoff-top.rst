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

===================================  ========
Point                                VDD drop
===================================  ========
``u_delay_line.u_ram`` (443, 42)     4.43%
``g_bin[0].u_bank.u_ram`` (391, 34)  3.17%
cells around (384, 15)               3.04%
cells at the east end                0.01%
===================================  ========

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


Gate-level runs, resets and the grid
------------------------------------

Three of the second run's misses called for changes after the freeze.

- Gate-level runs. The notch's tracking check cleared its guard flops with
  declaration initializers, which the random start states of seeds 2 and 3
  override, so it fired on start-up values. An initial block now clears them.
  ``signoff run signoff/nbic_top.toml --only gatesim`` on the second run's
  layout then passed all 20 runs.
- Crossings. We first read the failure as the synchronizers' asynchronous
  assertion reaching synchronously reset flops, and made the synchronizers
  take both edges through their flops (review row F1). The third run still
  failed, and the netlist showed the real path: synthesis had built the test
  bypass as an OA222 whose consensus term (pin or second stage) passes the pin
  with ``test_mode`` held low. The bypass is now an AND-OR of kit cells (F2).
  The bench's AHB master needed a fix on the way: a start in the time step of
  a rising edge was counted from the next edge.
- IR drop. Layer by layer, most of the loss lay in M8, then M9, and in the one
  or two M5 straps that crossed each SRAM's pins. M8 and M9 went to the kit's
  widest 2 um (M8 on a 6 um pitch), the SRAMs got M5 straps on 1.08 um, and
  the feed points were spread along each strap under the 16 um pad.

To judge grid ideas without a layout run each, we rebuilt the grid on a routed
layout in OpenROAD and solved it with the same solver settings and loads as
sign-off (no tile power). The delay line's register file at 443 um:

=====================================================  ========  ========
Grid                                                   VDD       VSS
=====================================================  ========  ========
second run's grid                                      31.0 mV
M8 and M9 at 2 um                                      23.2 mV
and five feed points a strap                           20.9 mV   28.9 mV
and 1.08 um M5 over every SRAM                         12.1 mV   16.6 mV
and M6, M7 over the SRAMs (on the third run's layout)  9.7 mV    13.9 mV
=====================================================  ========  ========

Third and fourth runs
---------------------

The third run (commit ``4b85111``, stopped after 23 minutes once the crossing
cause was found) read 1.74% on VDD and 2.40% on VSS, only at the delay line's
register file, which at its even-spread place is 32 um of M8 from a VSS
column and 18 um from a VDD one, and -12.3 ps of setup at SS on polyphase
paths where the router read +4.5 ps.

For the fourth run (commit ``c8e1bed``) the register file moved midway
between the columns (x = 450 um) and got M6 and M7 straps of its own. The same
straps over every SRAM overflowed global routing (8,885 against 95) and were
dropped. The run took 28 minutes and passed IR drop (1.71% on VDD, 1.71% on
VSS, without the tiles' power, see below), crossings, DRC, LVS, gate-level
runs, mutants and the equivalence checks. It failed:

- placement: the March column beside the moved file overlapped the arbiter's
  region and tile 3's bus-stage band, so 42 cells sat in two regions. The
  March columns are now laid out first and blocked for the others.
- slack: -6.4 ps at SS on two polyphase endpoints, where the router read
  +9.4 ps. Since M8 covers two thirds of the die, sign-off reads the strip's
  paths about 16 ps slower than the router's extraction, so the routes are now
  repaired with 20 ps of margin.
- clocks: port skew in capture mode, 37.5 ps at SS (37.05 ps allowed), 46.5 ps
  at TT and 51.5 ps at FF, with the AHB bridge's read registers, which run on
  ``core_clk`` through the test clock multiplexer in capture, the latest.
- levels: the tile's own run had judged a copy of the tile's GDS from another
  build folder. Both levels are now run from one build.
- record: the stale pending row. The run had written its figures to
  ``runs/signoff.csv``, which we did not keep.

Fifth run
---------

With the March columns laid out first, 20 ps of setup margin on the routes and
the tile's sixth run in the same build folder (commit ``d51d9aa``, both
``--record``), the top's fifth whole run took 25 minutes and ended
``SIGNOFF FAIL`` with 27 checks passed and two failed. The excerpt is in
``signoff/nbic_top-fifth.txt``, and sign-off wrote the run's figures to
``runs/signoff.csv`` (the top's rows there are those of this failing run).

==========================  =============================================
Figure (fifth run)          Value
==========================  =============================================
Setup at SS                 -15.4 ps, 4 endpoints (5 in capture), open
Hold at FF                  +4.2 ps
IR drop, tiles included     1.71% on VDD, 1.80% on VSS (2.0% allowed)
Power on the workload       307.9 mW (each tile at its own 25.18 mW)
Branches, lines             90.4%, 92.8%
Mutants, control mutants    90.0%, 80.0%
Crossings, gate-level runs  pass, pass (20 runs)
DRC deck, LVS               pass, pass
Port skew in capture        53.9 ps at SS on one register, open
==========================  =============================================

Open, each in ``signoff/pending``:

- Setup at SS. The misses are on the FFT's stage 2 to stage 3 paths, with
  40 ps of clock skew between their leaves and three hold buffers on the
  data path. The router's extraction reads +22.0 ps on the same layout, so the
  gap between the two extractions is now larger than the margin that route
  repair was given. The cure is an ECO round on sign-off's own parasitics,
  which has not been written yet.
- Port skew in capture. With the reset synchronizers now plain flops, the
  fabric synchronizer's first stage samples ``ahb_rst_n`` and counts as a port
  register. In capture it hangs on the fabric tree behind the test clock
  multiplexer and is clocked 54 ps after the mean of the port registers. The
  synchronizer is bypassed in test mode, so that flop times nothing that
  capture uses, but sign-off counts it.

Flat timing (``make check-flat`` on these runs) reads -15.8 ps at SS on the
same paths, +18.5 ps of hold at SS and +7.0 ps at FF, insertion 463.9 ps and
skew 115.1 ps at SS (330.8 and 99.8 ps at FF) over all registers of both
levels, and still finds no parasitics on 46 loaded drivers at the top.

The project's checks on the final layouts: SLVT 23.4% (tile) and 24.3% (top),
hold buffers 0.80% and 2.26% (SRAM 0.03%, boundary 1.00%, scan 0.24%, other
0.99%), tile utilization 69.2%, channels 11.88 um, 36 chains shifted 6,510
cycles with every bit as shifted in, BIST of all seven SRAMs passed in
3.7 us, and no unknown control output after reset on the RTL or the netlist.

Sixth run
---------

Three causes lay behind the fifth run's misses, and each got its own fix.

- The router's aim read the FFT's stage 2 to stage 3 paths 38 ps faster than
  sign-off. Read on the same routed layout, the plain tables gave -16.8 ps
  with the router's own extraction and -15.8 ps with sign-off's SPEF, so the
  extraction was never the gap. The aim's fitted terms were: they read the
  adder chains faster than the tables. The top's routing stages now leave
  those terms out (``tools/README.rst``). Leaving them out from placement on
  moved the cells and the tree, and the routed tree came out 83 ps later at
  its last register with 17 port registers over the skew limit, so placement
  and the tree keep them.
- In shift and capture the whole fabric branch hangs behind the test clock
  multiplexer, which the tree builder clocks like a register. The fabric
  registers came 40 to 55 ps after the mean of the core's port registers.
  That put the fabric reset synchronizer's first stage over the port skew
  limit, then 123 AHB registers at TT and FF once the tree moved, and it left a
  lockup latch from a fabric register to a core register 19 ps short of its
  half cycle in capture. Tapping the synchronizer alone, and then the latch
  alone, each gained too little (the latch's clock pin got 154 ps of slew two
  levels up). The multiplexer's ``core_clk`` input is now fed from the net
  above its leaf buffer, and the capture tree's insertion equals the mission
  tree's (425.0 ps at SS).
- Hold repair before routing had put up to five delay cells on the sample
  inputs, which kept 80 ps of hold at FF once routed and left setup a few
  picoseconds short. A timing ECO stage between routing and fill
  (``flow/top/eco.tcl``) takes such cells out where the worst hold slack covers
  them with 10 ps to spare (29 cells), routes the change and repairs setup and
  hold on the routes with 10 ps of margin each.

==========================  ==============  ==============
Figure                      Fifth run       Sixth run
==========================  ==============  ==============
Setup at SS                 -15.4 ps        +5.7 ps (capture), +13.0 ps (func)
Hold at FF                  +4.2 ps         +8.9 ps
Port skew, capture at SS    53.9 ps         19.9 ps (37.05 allowed)
Port skew, capture at FF    40.6 ps         25.5 ps
IR drop VDD, VSS            1.71%, 1.80%    1.63%, 1.76%
Power on the workload       307.9 mW        307.7 mW
Branches, lines             90.4%, 92.8%    90.4%, 92.8%
Mutants, control mutants    90.0%, 80.0%    90.0%, 80.0%
Router violations           0               0
Verdict                     SIGNOFF FAIL    SIGNOFF PASS
==========================  ==============  ==============

The run (commit ``450b270``, ``--record``, after the tile's seventh run in
the same build folder) took 26 minutes and ended ``SIGNOFF PASS`` with 29
checks passed and none open. The excerpt is in ``signoff/nbic_top-sixth.txt``
and the figures are in ``runs/signoff.csv``. The router read +10.4 ps of setup
and +10.0 ps of hold after the ECO. Sign-off's worst setup, +5.7 ps in capture,
is the fabric lockup latch's hop to tile 7's bus stage.

The project's checks on these layouts (``make checks``): SLVT 23.4% (tile) and
21.8% (top), hold buffers 0.80% and 3.25% of cell area (top: SRAM 0.01%,
boundary 0.60%, scan 0.26%, other 2.37%), tile utilization 69.2%, channels
11.88 um, 36 chains traced and shifted 6,510 cycles with every bit as shifted
in, BIST of all seven SRAMs passed in 3.7 us, no unknown control output after
reset, and the capture protocol check passed with both bad-input runs failing
as they must. The scan trace first stopped at a clock inverter that repair had
put on a long scan wire, which the trace did not know; it now passes through
them.

Flat timing (``make check-flat``) fails. It reads a clock skew of 129.8 ps at
SS over both levels, against 120 ps, from a capture bank's SRAM clock pin at
350.0 ps, which its own buffer clocks early on purpose, to a tile register at
479.8 ps (110.4 ps at FF). It also reads -9.4 ps of setup at SS on the sample
inputs, because the input budgets count from the mean arrival of the port
registers, which is 452.8 ps in the flat run, where it sees the tiles' own
registers, and 430.3 ps in sign-off. Insertion is 479.8 ps at SS and 345.9 ps
at FF, and hold +16.8 and +9.7 ps. Both stand in ``signoff/pending``.

Seventh to eleventh runs, from clean checkouts
----------------------------------------------

The closure work (``flat-timing.rst``) changed the top's clock trees and
timing ECO, and the twiddle tables changed its RTL (``twiddle-rom.rst``). Each
of these runs came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout with ``build/`` empty, except the tenth, whose top was rebuilt from
its floorplan on in the ninth run's build folder after a change to the timing
ECO (the stage stamps cover every top script, so every top stage ran again).

=====  ===========  =====================================================  ==========================================
Run    Commit       Top verdict                                            Answer
=====  ===========  =====================================================  ==========================================
7th    ``6f35e02``  FAIL: port skew in capture, 63 ps at SS (tiles' own    multiplexer feed by measured arrival
                    tree at CTS, fabric behind the multiplexer late)
8th    ``0972dd2``  FAIL: setup -5.1 ps at SS, ``scan_in[11]`` into tile   the ECO's trim takes hold repair's
                    2 through eight hold buffers (175 ps of hold spare)    plain buffers too
9th    ``0996f34``  FAIL: port skew in capture, 81.8 ps at SS              feed moved on the routes in the ECO
10th   ``fba1dc5``  FAIL: port skew in capture, 72.1 ps at SS              the multiplexer moves to the fabric
11th   ``5ce336f``  PASS                                                   (eleventh run, below)
=====  ===========  =====================================================  ==========================================

Every other check passed in each run. The eighth run's port skew passed with
the same feed at the clock tree stage as the ninth run's. The ninth run's ECO
took out 56 hold cells where the eighth took out 9, and there the fabric came
82 ps late. We did not find which change moved it. The tile's eighth to tenth
runs, in the same folders, all passed.

In capture the fabric registers of the AHB bridge and slave run on
``core_clk`` through the test clock multiplexer on the west edge, and behind it
through the fabric's own tree, which the tree builder made as deep as the
core's to spare hold cells between the clocks in function mode: about 330 ps
at SS once routed. The core's port registers lie at 416 ps on average, so the
multiplexer must see the clock at about 85 ps, which only the first two levels
of the core's tree give, 320 um east of it. At the clock tree stage the
estimate put the fabric on the mean. Once routed it came 82 ps late, and the
ECO's move of the feed buffer to a level-one net won only 10 ps of that,
because the buffer then drives 320 um of wire and the multiplexer's own delay
rose from 29 to 86 ps. A repeated feed line from the root to the multiplexer,
or a fabric tree built without waiting for the core's, would answer it. The
tenth run's figures:

==========================  ===============  ===============
Figure                      Sixth run        Tenth run
==========================  ===============  ===============
Setup at SS                 +5.7 ps          +0.0 ps (capture), +13.6 ps (func)
Hold at FF                  +8.9 ps          +9.7 ps
Port skew, capture at SS    19.9 ps          72.1 ps (37.05 allowed)
Port skew, capture at FF    25.5 ps          79.1 ps
IR drop VDD, VSS            1.63%, 1.76%     1.80%, 1.92%
Power on the workload       307.7 mW         308.2 mW
Branches, lines             90.4%, 92.8%     99.4%, 99.2%
Mutants, control mutants    90.0%, 80.0%     90.0%, 80.0%
Cells after synthesis       44,843           44,272
Verdict                     SIGNOFF PASS     SIGNOFF FAIL
==========================  ===============  ===============

The excerpt is in ``signoff/nbic_top-tenth.txt`` and the figures are in
``runs/signoff.csv``. The project's checks on the tenth run's layouts are in
``checks.rst``, and flat timing now passes (``flat-timing.rst``).

Eleventh run: the fabric's clock beside the fabric
--------------------------------------------------

The cause of the tenth run's miss lay in where the placer had put the test
clock multiplexer: beside the ``ahb_clk`` pin on the west edge, at
(61.1, 46.4) um, while the 135 fabric registers behind it lie between x = 348
and 364 um. The fabric's branch therefore crossed 290 um of the strip, and its
core_clk feed had to come from the root. The clock tree stage now moves the
multiplexer, and the fabric's reset synchronizer, to the fabric registers'
median (357.1, 52.4) um before the tree is built. Four layouts were built in
one folder on the way, each judged at the ECO stage on the extracted routes:

======================================  ====================================  ======================================
Change                                  What the ECO stage read               What it showed
======================================  ====================================  ======================================
multiplexer, synchronizer and a scan    core tree 230 to 250 ps at the tree   the tree builder had balanced the
lockup latch moved                      stage (441 to 465 before); tiles'     core's registers against the far
                                        tree 238 ps at its pins               multiplexer's 281 ps branch; without
                                                                              it the core's tree is shorter than
                                                                              the tiles' tree plus their 157 ps
the core's tree waits behind delay      capture setup -35.3 ps: the lockup    a lockup latch belongs where the
buffers at its root, placed by the      latch's output now 250 um from        chain put it
tile balance (11 buffers)               tile 7's bus stage
lockup latches stay                     fabric 130 ps early: the feed was     the feed is chosen after the balance
                                        chosen on the root net before the
                                        core's delay buffers went in
feed chosen after the balance           fabric 43.8 ps late on the routes;    the ECO's search stopped at the
                                        the ECO found no earlier net          delay buffers; it now tries them and
                                                                              adds delay buffers of one step
feed on the routes among the delay      fabric registers 383.6 to 390.0 ps
buffers, with five trims                against a core mean of 385.5 ps at
                                        SS; setup +22.8 ps, hold +10.0 ps
                                        at the finish stage
======================================  ====================================  ======================================

A whole sign-off run of that last layout, in the same folder, passed port skew
in capture at every corner; up to the clock check its only failed item was the
pending row for that miss, which no longer matched anything. We stopped that
run before its DRC, LVS, IR and RTL-proof checks, took the row out, and signed
off the same layout from a clean checkout.

The eleventh run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``5ce336f`` with ``build/`` empty. It rebuilt the top's
final DEF byte for byte as in that folder, and both levels ended
``SIGNOFF PASS``; so did every one of the project's checks (``checks.rst``).

==========================  ===============  ===============
Figure                      Tenth run        Eleventh run
==========================  ===============  ===============
Setup at SS                 +0.0 ps          +0.0 ps (capture: ``u_ahb_slave.hrdata[19]``
                            (capture),       into ``scan_lockup_3_1``, a latch that borrows),
                            +13.6 ps (func)  +26.9 ps (func)
Hold at FF                  +9.7 ps          +9.9 ps
Port skew, capture at SS    72.1 ps          21.0 ps (37.05 allowed)
Port skew, capture at FF    79.1 ps          20.3 ps
Mean arrival, core_clk SS   416.4 ps         383.3 ps
Clock slew at TT            47.4 ps          45.9 ps
IR drop VDD, VSS            1.80%, 1.92%     1.66%, 1.84%
Power on the workload       308.2 mW         308.0 mW
Branches, lines             99.4%, 99.2%     99.4%, 99.2%
Mutants, control mutants    90.0%, 80.0%     90.0%, 80.0%
Verdict                     SIGNOFF FAIL     SIGNOFF PASS
==========================  ===============  ===============

The excerpt is in ``signoff/nbic_top-eleventh.txt`` and the figures are in
``runs/signoff.csv``.

Release run
-----------

After the eleventh runs, ``make views`` built and read back every view in the
same checkout, now at commit ``cf3b1fe`` (tests, records and the manifest
step's notes changed since ``5ce336f``; no stage ran again), and
``signoff run signoff/nbic_top.toml --release`` judged the top against the
release bars: ``SIGNOFF PASS`` with 30 checks passed, the record among them
(its 17 figures equal ``runs/signoff.csv``). Its excerpt is in
``signoff/nbic_top-release.txt``. This is release 1.0.

Twelfth run (release 1.0.1)
---------------------------

The twelfth run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``f61bd91`` with ``build/`` empty. That commit changes the
project's checks and the hand-off views, not the flow, and the top's final DEF
came out byte for byte as in release 1.0. The run ended ``SIGNOFF PASS`` with
29 checks passed, and its 15 recorded figures equal those already in
``runs/signoff.csv``, so that file did not change. The excerpt is in
``signoff/nbic_top-twelfth.txt``.

The margin in capture
~~~~~~~~~~~~~~~~~~~~~

Sign-off records the top's setup slack as 0.0 ps, from capture at SS, where the
fabric's scan lockup latch ``scan_lockup_3_1`` borrows. A latch that borrows
always reads zero, so that figure says nothing about the margin. From the
run's capture report at SS (``timing/capture/SS/setup.rpt``)::

  Endpoint: scan_lockup_3_1 (negative level-sensitive latch clocked by core_clk)
                                        0.7883   data arrival time
                              0.0069    0.7883   time borrowed from endpoint
  max time borrow                         0.3125
  actual time borrow                      0.0069

The data leaves ``u_ahb_slave.hrdata[19]`` at 412 ps and takes 376 ps to the
latch, through a buffer and four inverters that repair put on the long wire to
it. The latch stands at the end of the fabric's chain, beside tile 7's bus
stage, where the chain continues. It opens on the falling edge 6.9 ps before
the data arrives, so it borrows 6.9 ps of the 312.5 ps that it may borrow and
hands them to the path out of it:

====================================================  ===========  ===========
Path, capture at SS                                   Slack        Note
====================================================  ===========  ===========
``hrdata[19]`` into ``scan_lockup_3_1``               0.0 ps       borrows 6.9 ps
``scan_lockup_3_1`` into tile 7's ``ctl_wdata[27]``   +50.6 ps     takes the 6.9 ps
``scan_lockup_3_0`` into ``u_ahb_slave.hrdata[3]``    +41.7 ps     the other latch
worst path between registers                          +26.9 ps     polyphase, as in func
====================================================  ===========  ===========

So the top's real setup margin at SS is +26.9 ps in every mode, at
``u_monitor.u_polyphase.low_re[0][1][17]``, and the borrowing chain keeps
+50.6 ps after the borrow. Neither is thin, and the README's table gives these
figures beside sign-off's 0.0. The flat run reads the same latch borrowing
18.2 ps, and the paths out of both latches at +37.7 ps or more
(``flat-timing.rst``, section Every mode).

Release run (1.0.1)
~~~~~~~~~~~~~~~~~~~

After the twelfth runs, ``make views`` built and read back every view in a
fresh checkout of commit ``d92093e`` beside the same build, with no layout
stage run again (``views.rst``), and ``signoff run signoff/nbic_top.toml
--release`` in that checkout ended ``SIGNOFF PASS`` with 30 checks passed, the
record among them (its 17 figures equal ``runs/signoff.csv``). Its excerpt is in
``signoff/nbic_top-release101.txt``. This is release 1.0.1.

Thirteenth run: the gated top
-----------------------------

The thirteenth run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``57a8199``, the first with every clock gate of release 1.1,
the SRAMs' among them. It ended ``SIGNOFF FAIL`` on three items (excerpt in
``signoff/nbic_top-thirteenth.txt``); the power check read 250.7 mW against the
goal of 277.0 mW.

* Port skew in capture mode read 54.3 ps at SS and 43.5 ps at TT against
  37.05 ps, on ``u_mbist_ctrl.bist_sel[1]`` (0.4316 ns against a mean of
  0.3773 ns) and one more of the seven select copies. The copies sit beside
  their SRAMs across the strip and hung on the MBIST sequence gate's branch,
  which reached across the strip and came late. They went back to the free
  clock with their own load conditions.
* The electrical check found two buffer inputs on ``test_mode``'s tree at
  350.5 ps and 320.2 ps of slew at SS against the libraries' 320 ps. The slew
  repair on the global routes, which lifts ``test_mode``'s case for the
  purpose, now keeps 15% of each limit in hand.
* The mutant draw over all modules caught 25 of 30 against 26. The five
  survivors are 4, 6 and 10 as before, 9 (a March engine's read index, which
  only an SRAM fault shows) and 11, the MBIST sequence gate's reset term
  inverted. Sign-off proved no mutant equivalent at this size ("0 others proved
  equivalent"; "survivors were not tried for differences that no output uses:
  the design is too large"), though mutant 11 changes no output from a start of
  zeros: in IDLE the registers behind that gate already hold their reset
  values, so a shut gate in reset changes nothing, and an open one outside it
  loads what they hold. Each proof runs under a 20 s CPU limit, and a trial of
  the mutant check alone with ``patience = 8`` showed the same limit. The item
  stands in ``signoff/pending`` with a reason that starts with 'tool:'. The
  control draw caught 14 of 20, the bar. Every survivor of both draws is caught
  by its unit bench (``make check-mutants``, 0 of 14 not caught).

Fourteenth run
--------------

The fourteenth run took the layout of commit ``fb17b7d``, with the selects on
the free clock and the slew margin, in the same build. Port skew in capture
fell to 34.6 ps and every clock item passed, but one buffer input of
``test_mode``'s tree still read 328.4 ps at SS (excerpt in
``signoff/nbic_top-fourteenth.txt``; the run was stopped after its mutant check).
The global routes read those long nets low, so after its slew repair the flow
now makes every buffer of that tree a BUFx12f (six cells, on no timed path).

Fifteenth run
-------------

The fifteenth run took the layout of commit ``dbe9469`` in the same build, with
the ECO that makes a clock leaf stronger where its sinks read over 75 ps at SS
on the routes (one leaf, ``clkbuf_leaf_110_core_clk``, of 44 MBIST sinks). The
layout of commit ``69a6ac2`` before it, with ``test_mode``'s tree made strong,
had passed the electrical check and failed that leaf at 61.1 ps of clock pin
slew at TT against 60 ps (79.0 ps at SS); its run was stopped there. It ended ``SIGNOFF OPEN`` with 28 checks passed and
only the mutant draw over all modules open, as listed in ``signoff/pending``
(excerpt in ``signoff/nbic_top-fifteenth.txt``):

==============================  ================  ================
Figure                          Twelfth run       Fifteenth run
==============================  ================  ================
Power with the tiles, TT        307.95 mW         251.14 mW
Setup at SS, every mode         +26.9 ps between  +36.0 ps
                                registers
Hold at FF, every mode          +9.9 ps           +10.4 ps
Clock latency at SS             383.3 ps          378.2 ps
Clock skew                      60.4 ps           73.0 ps
Port skew                       21.0 ps           32.7 ps
IR drop, VDD and VSS            1.66%, 1.84%      1.13%, 1.21%
Branches, lines                 99.4%, 99.2%      98.8%, 99.1%
Mutants, all and control        90.0%, 80.0%      83.3%, 70.0%
Synthesized cells               44,272            45,115
==============================  ================  ================

The worst setup path at SS in every mode is now ``u_monitor.u_fft.u_stage2``
into the lockup latch ``scan_lockup_3_0`` with +36.0 ps and no borrowing, so
capture no longer reads 0.0 ps. Port skew in capture is the widest, at a fabric
register behind the test clock multiplexer, under 37.05 ps. The lower IR drop
follows the lower power.

Sixteenth run and the release run of 1.1
----------------------------------------

The sixteenth run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``655c5f9`` with ``build/`` empty, which laid out both
levels again from the RTL (45 min for synthesis, layout and both sign-off
runs). The top's final DEF came out byte for byte as in the fifteenth run (the
GDS differs only in its header's date), so the candidate's layout is now also
the one that an empty build makes. The run ended ``SIGNOFF OPEN`` with 28
checks passed and only the mutant draw over all modules open, as listed in
``signoff/pending``, with every figure of the fifteenth run's table unchanged
(excerpt in ``signoff/nbic_top-sixteenth.txt``). Its recorded figures equal
those in ``runs/signoff.csv``.

This run was also the retry of the 'tool:' row, with sign-off 1.6d. The draw
and its survivors are those of the thirteenth run (4, 6, 9, 10 and 11 of all),
and sign-off again proved none equivalent: every proof log of the mutant check
(``mutants/proofs/proof11.log`` among them) is empty, each proof having been
stopped at its 20 s of CPU before it printed a line, and the survivors were
again "not tried for differences that no output uses: the design is too
large". The row stays.

After ``make checks``, ``make views`` and ``make prove`` in the same checkout
and build (all passing, ``checks.rst``, ``views.rst``), ``signoff run
signoff/nbic_top.toml --release`` ended ``SIGNOFF FAIL`` with 29 checks passed,
the record among them (its 17 figures equal ``runs/signoff.csv``), and the
mutant draw over all modules failed, since the release bars admit no pending
row: 25 of 30 caught against 26, the same draw and survivors (excerpt in
``signoff/nbic_top-release11.txt``). The top of release 1.1 is therefore not
signed off; the tile is (``signoff-tile.rst``, fourteenth run).

In both runs sign-off's rtl check notes that 1,071 of its 41,490 compare points
(the first it names are in the FFT's first stage) rest on 20,000 random cycles rather than a proof;
``make prove`` proved both of the top's netlists equivalent to the RTL in full
(``tools/prove-verdicts.txt``).

Seventeenth run and the release run of 1.2
------------------------------------------

The first candidate with spare groups failed on slew alone, at two buffer inputs at SS in every mode
(``load_slew26134/A`` at 0.328 ns and ``load_slew26142/A`` at 0.3247 ns against 0.32 ns, on a TAP
tie-high's buffer chain and on ``test_mode`` to tile 5). Its record figures differed from release
1.1's as expected (power, setup slack and wire length), and its levels check failed only because the
tile's GDS had been written again after the tile's run. With the slew repair on the global routes
keeping 25% of each limit in hand, sign-off's electrical check on the new routes passed.

The seventeenth run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
``0cbc5cd`` with ``build/`` empty. It ended ``SIGNOFF OPEN`` with 28 checks passed and only the
mutant draw over all modules open, as listed in ``signoff/pending`` (excerpt in
``signoff/nbic_top-seventeenth.txt``).

==========================  ==================  ==================
Figure                      Release 1.1         Release 1.2
==========================  ==================  ==================
Power with the tiles        251.14 mW           254.02 mW
Setup at SS                 +36.0 ps            +1.5 ps
Hold at FF                  +10.4 ps            +9.3 ps
Port skew                   32.7 ps             32.8 ps
IR drop                     1.21%               1.16%
Branch coverage             98.8%               98.8%
Mutants, all and control    83.3%, 70.0%        83.3%, 70.0%
==========================  ==================  ==================

The worst setup path is a half-cycle scan path in every mode but shift: from spare flop
``spare_grid_g080_sdff`` through five slew buffers to lockup latch ``scan_lockup_3_0``, which opens
on the falling edge, at +1.5 ps. Every other path has +16.1 ps or more. The flat run reads that path
with 2.9 ps borrowed from the latch (``checks.rst``). The structure and equivalence checks needed no
entry for the spares.

The draw and its survivors are those of release 1.1 (4, 6, 9, 10 and 11 of all), and the mutant
check again proved none equivalent and tried no survivor ("the design is too large"), so the
'tool:' row stays. The rtl check notes that 1,075 of its 41,594 compare points rest on random
cycles.

After ``make checks``, ``make views`` and ``make prove`` in the same checkout and build (all
passing; the ten proofs are in ``tools/prove-verdicts.txt``), ``signoff run signoff/nbic_top.toml
--release`` ended ``SIGNOFF FAIL`` with 29 checks passed, the record among them (its 17 figures equal
``runs/signoff.csv``), and the mutant draw over all modules failed, since the release bars admit no
pending row: 25 of 30 caught against 26, the same draw and survivors (excerpt in
``signoff/nbic_top-release12.txt``). The top of release 1.2 is therefore not signed off; the tile is
(``signoff-tile.rst``, fifteenth run).

Eighteenth run and release 1.2.1
--------------------------------

Release 1.2.1 mends two reset crossings in the top's RTL and leaves ``scan_en`` free in shift
(``reset-crossings.rst``). A candidate run on the new layout failed one item of the sdc check: with
``scan_en`` timed, sign-off asked for its budget in shift, and then took the budget of 0 ns that the
constraints held as one that helps the design. The top's constraints now give ``scan_en`` the scan
data's half-period budget in shift, and its configuration asks for 50% of the period. That changed
the top's constraint files, so the top was synthesized and laid out again, and its final DEF came
out byte for byte as the candidate's, since the constraints that layout reads ask for the same
numbers.

The eighteenth run came from ``signoff run signoff/nbic_top.toml --record`` on commit ``9304e1a``,
in the checkout whose build had started empty at ``4d09ce3``. It ended ``SIGNOFF OPEN`` with 28
checks passed and only the mutant draw over all modules open, as listed in ``signoff/pending``
(excerpt in ``signoff/nbic_top-eighteenth.txt``).

==========================  ==================  ==================
Figure                      Release 1.2         Release 1.2.1
==========================  ==================  ==================
Power with the tiles        254.02 mW           253.81 mW
Setup at SS                 +1.5 ps             0.0 ps at a borrowing latch, +20.5 ps between registers
Hold at FF                  +9.3 ps             +9.1 ps
Port skew                   32.8 ps             27.3 ps
IR drop                     1.16%               1.52%
Timed ends                                      153,240
Branch coverage             98.8%               98.8%
Mutants, all and control    83.3%, 70.0%        83.3%, 70.0%
==========================  ==================  ==================

The worst setup end in every mode but shift is lockup latch ``scan_lockup_3_0``, which reads 0.0 ps
because it borrows; the flat check reads the path out of it at +61.2 ps in capture. Every path
between registers has +20.5 ps or more (``u_tile_arbiter.return_rdata[16]``), and the tiles' scan
inputs +21.4 ps or more. In shift, ``scan_en`` reaches 13,146 ends with +1,356 ps of setup at SS against its budget of 5 ns and
+51.7 ps of hold at FF, the fabric's scan enables with +217.1 ps and the clock gates' test enables
with +200.7 ps. The crossings check passed with the new reasons of the bridge's and the MBIST
engines' held data.

The draw over all modules and its survivors are those of releases 1.1 and 1.2 (4, 6, 9, 10 and
11), and the mutant check again proved none equivalent and tried no survivor ("the design is too
large"), so the 'tool:' row stays. The rtl check notes that 1,078 of its 41,595 compare points rest
on random cycles.

After ``make checks``, ``make views`` and ``make prove`` in the same checkout and build (views and
the ten proofs passing, the checks passing but for the flat check, ``checks.rst``), ``signoff run
signoff/nbic_top.toml --release`` ended ``SIGNOFF FAIL`` with 29 checks passed, the record among
them (its 17 figures equal ``runs/signoff.csv``), and the mutant draw over all modules failed,
since the release bars admit no pending row: 25 of 30 caught against 26, the same draw and
survivors (excerpt in ``signoff/nbic_top-release121.txt``). The top of release 1.2.1 is therefore
not signed off; the tile is (``signoff-tile.rst``, sixteenth run).

Nineteenth run and release 1.2.2
--------------------------------

Release 1.2.2 meets the flat check's setup on the tiles' scan inputs, which release 1.2.1 missed
by up to 6.3 ps (``flat-timing.rst``, section The tiles' boundary as flat timing reads it). The
RTL, the constraints and the tile are those of release 1.2.1, and the top's stages up to routing
build its routed database again. The timing ECO now reads each tile through a view written with
the derates and moves the late side of the ``core_clk`` input budgets to the flat mean clock
arrival, so it judges the ends at the tiles' boundary on flat figures: it took out 105 hold cells
where it had taken 40.

The nineteenth run came from ``signoff run signoff/nbic_top.toml --record`` on commit ``6a4e9ea``.
It ended ``SIGNOFF OPEN`` with 28 checks passed and only the mutant draw over all modules open, as
listed in ``signoff/pending`` (excerpt in ``signoff/nbic_top-nineteenth.txt``).

==========================  ==================  ==================
Figure                      Release 1.2.1       Release 1.2.2
==========================  ==================  ==================
Power with the tiles        253.81 mW           253.81 mW
Setup at SS                 0.0 ps at a         0.0 ps at a
                            borrowing latch,    borrowing latch,
                            +20.5 ps between    +20.5 ps between
                            registers           registers
Tiles' scan inputs, SS      +21.4 ps            +37.0 ps
Hold at FF                  +9.1 ps             +9.1 ps
Port skew                   27.3 ps             27.3 ps
IR drop                     1.52%               1.52%
Cell area                   9,674.9 um2         9,667.8 um2
Wire length                 677,062 um          677,023 um
Timed ends                  153,237             153,237
Branch coverage             98.8%               98.8%
Mutants, all and control    83.3%, 70.0%        83.3%, 70.0%
==========================  ==================  ==================

The worst setup end in every mode but shift is still lockup latch ``scan_lockup_3_0``, which
borrows, and the worst path between registers ``u_tile_arbiter.return_rdata[16]`` at +20.5 ps. The
worst hold end at FF is ``scan_in[33]`` into a spare flop at +9.1 ps. The mutant check again proved
none equivalent and tried no survivor ("the design is too large"), with the draw and survivors of
releases 1.1 to 1.2.1 (4, 6, 9, 10 and 11), so the 'tool:' row stays.

After ``make checks`` (every check passing, ``checks.rst``), ``make views`` (PASS) and ``make prove``
(all ten EQUIVALENT) in the same checkout and build, ``signoff run signoff/nbic_top.toml --release
--out build/signoff-release/nbic_top`` ended ``SIGNOFF FAIL`` with 29 checks passed, the record among
them (its 17 figures equal ``runs/signoff.csv``), and the mutant draw over all modules failed, since
the release bars admit no pending row: 25 of 30 caught against 26, the same draw and survivors
(excerpt in ``signoff/nbic_top-release122.txt``). The top of release 1.2.2 is therefore not signed
off; the tile is (``signoff-tile.rst``, seventeenth run).

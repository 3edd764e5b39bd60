First sign-off of the routed tile
=================================

We ran ``signoff run signoff/nbic_tile.toml -j 8`` whole on the routed tile of ``route-tile.rst`` (side 106.92 um). It took 31 minutes on the shared machine and ended ``SIGNOFF FAIL``. The layout checks passed (placement, grid, routing, DRC, LVS, equivalence, the RTL proof, clocks, constraints and corners), and the excerpt is in ``signoff/nbic_tile-first.txt``.

=========================  ==========  ========================================
Figure                     Result      Limit
=========================  ==========  ========================================
Clock latency at SS        167 ps      650 ps with the top's share
Clock skew                 12.5 ps     120 ps over both levels
Port register skew         4.8 ps      30 ps from the mean
Clock pin slew at TT       41.5 ps     60 ps
Setup slack at SS          -0.07 ps    0
Hold slack at FF           +5.6 ps     0
Utilization                67.3%       68% in tiles
=========================  ==========  ========================================

Misses of the layout
--------------------

Three checks failed on the layout itself::

  FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  electrical   fail port_buffers: 48 ports meet logic with no buffer or pad between: ctl_req, din[0], din[10], ...
  FAIL  slack        fail setup/func/SS: -7.4e-05 ns (at least 0), scan_in[2] to u_regs.u_float_in.group_q[0]$_DFF_P_/SI

The tile has no logic that ``test_mode`` changes, so the port is now listed as an unread input with that reason. The port buffers that placement puts in were taken out by later repairs, because the router's sign-off aim leaves ports bare where the constraints describe their outside. Repair now keeps them. The setup miss of 0.07 ps is on a scan input whose path holds hold buffers for the -20 ps early arrival, and sign-off's extraction read it a little worse than the router's. Repair on the routed tile now keeps 2 ps in hand.

Misses of the bench
-------------------

The bench, coverage, mutants, gate-level simulation, power and IR checks all failed in the bench runs, before any layout figure counts. The runs fail on the RTL and bench of the working tree, which were being changed at the time::

  fail run/test=workload: %Error: tests/cases/bench_workload_plan.hex:14: $readmem file address beyond bounds of array
  fail run/test=frontend: BENCH FAIL: chain 1 output 0 is 2335280185c7, model 2345280185c7
  fail run/test=resets: BENCH FAIL: write acknowledged before a fabric reset left 00000000, not 0000a0c1 (at 4824000)

Power and IR drop run the workload test, so neither has a figure yet. The record check wants a first row in ``runs/signoff.csv``, which a run with ``--record`` writes once the tile passes.

After the fixes
---------------

We built the tile again with the port buffers kept and 2 ps of setup margin on the routes, and ran the three checks that had failed on the layout (``--only structure,slack,electrical,clocks``). Structure, electrical, slack and clocks then passed (``signoff/nbic_tile-layout-fixes.txt``), with setup slack +3.7 ps, hold slack +6.9 ps, clock latency 167 ps, skew 14.3 ps and a clock pin slew of 42 ps at TT. The kept buffers cost 216 um2 and raised the routed utilization to 69.2%, still within the 2 points that the utilization check allows.

============================  ================  ================
Figure                        First run         Port buffers
============================  ================  ================
Router setup WNS at SS        +1.0 ps           +2.7 ps
Router hold WNS at FF         -2.6 ps           -3.3 ps
Cells                         52,948            55,042
Cell area                     7,381 um2         7,597 um2
Utilization                   67.3%             69.2%
SLVT share of cells           10.4%             22.7%
Router violations             0                 0
Sign-off slack                -0.07 ps          passes
Sign-off electrical           48 ports bare     passes
============================  ================  ================

The router now reads one hold miss of 3.3 ps at FF on ``ctl_wdata[4]``, which sign-off's slack check does not see. The SLVT share rose with the extra repair and is still under the 28% limit. The whole run has not been repeated on this layout.

Second whole run
----------------

With all eight bench runs passing, we ran the whole sign-off of the tile again
(``-j 6``, 34 minutes). Every check passed except the ones below, and the
excerpt is in ``signoff/nbic_tile-second.txt``.

- Coverage: lines 91.0% pass, branches 86.2% against 90% (the quarter-wave
  table's cases and arms that no run reaches).
- Record: no row in ``runs/signoff.csv`` yet.
- Power (25.2 mW on the workload), IR drop (0.334% against the tile's 0.4%),
  gate-level runs and mutants (93.3% and 90.0%) passed, but failed the run
  because their pending rows, written while the bench still failed, listed
  nothing that failed. The rows are removed.

Third and fourth whole runs
---------------------------

The bench gained the sweep run (``mutants-top.rst``), which reads every entry
of the quarter-wave table, and the tile's layout came out bit for bit as
before. The third whole run (commit ``841b8f5``, ``-j 6 --record``) passed
every check and failed only its record, on the pending row for the record,
which no longer listed anything that failed. With the row removed, the fourth
run (commit ``27b1e54``, 39 minutes beside a CI run) ended ``SIGNOFF PASS``.
The excerpt is in ``signoff/nbic_tile-fourth.txt``, and its figures are in
``runs/signoff.csv``.

=============================  ===========================
Figure (fourth run)            Value
=============================  ===========================
Setup slack, SS (all modes)    +3.7 ps
Hold slack, FF (all modes)     +6.9 ps
Clock latency, skew, slew      167 ps, 14.3 ps, 42 ps
Power on the workload          25.18 mW
IR drop                        0.334% (2.34 mV)
Branches, lines                100%, 100%
Mutants, control mutants       96.7%, 90.0%
Utilization                    69.2%
Router and DRC violations      0, 0
=============================  ===========================

The DRC deck ran on 36 of the tile's 121 windows, as sign-off draws them, and
14,207 markers in 11 rules that stock blocks break too were not judged. The
RTL proof rests on random cycles for 262 of its 18,201 compare points (power
meter sums), which sign-off notes.

Fifth whole run
---------------

After the freeze, the notch's simulation-only tracking check got a guard that
random start states can't set, and the top's reset synchronizers changed
(``signoff-top.rst``). Neither reaches the tile's netlist: the tile's layout
came out bit for bit as before (the DEF compared equal). The fifth whole run
(commit ``a1d4ae9``, ``--record``, 15 minutes) ended ``SIGNOFF PASS`` with
every figure of the fourth run, so ``runs/signoff.csv`` is unchanged. The
excerpt is in ``signoff/nbic_tile-fifth.txt``.

Sixth whole run
---------------

The top's fifth run needs the tile's own run in the same build folder (its
levels check compares the GDS). The tile's layout came out bit for bit as
before, and its sixth whole run (commit ``d51d9aa``, ``--record``) ended
``SIGNOFF PASS`` with the same figures. The excerpt is in
``signoff/nbic_tile-sixth.txt``.

Seventh whole run
-----------------

The tool setup now leaves the aim's fitted terms out of the top's routing
stages, which reruns the tile's stages too. The tile's layout came out bit for
bit as before (the DEF compared equal), and its seventh whole run (commit
``a85f795``, ``--record``, 14 minutes) ended ``SIGNOFF PASS`` with the same
figures, so ``runs/signoff.csv`` is unchanged. The excerpt is in
``signoff/nbic_tile-seventh.txt``.

Eighth to eleventh whole runs, from clean checkouts
---------------------------------------------------

The top's clock work and the twiddle tables change nothing in the tile's RTL or
scripts, but the stage reports now read hold from the libraries' tables, so
each clean build reran the tile from synthesis. The tile's final DEF came out
bit for bit as in the seventh run each time. Each clean build ran ``make
signoff SIGNOFF_ARGS=--record`` with ``build/`` empty: the eighth run at
commit ``6f35e02``, the ninth at ``0972dd2`` and the tenth at ``0996f34``. All
three ended ``SIGNOFF PASS`` with the figures of the seventh run, except the
mutant draw over all modules, which caught 29 of 30 in the eighth and ninth
runs and 30 of 30 in the tenth. The tile's router now reads hold at FF on the
routed tile at +4.8 ps, where it read -3.3 ps before with its estimate of
sign-off (below, and ``tools/README.rst``). The excerpt of the
tenth run is in ``signoff/nbic_tile-tenth.txt``.

The eleventh run, at commit ``5ce336f`` from a clean checkout, rebuilt the
tile's final DEF bit for bit as in the seventh to tenth runs and ended
``SIGNOFF PASS`` with the same figures. Its mutant draw over all modules caught
29 of 30 (survivor 11, bit 6 of the radius stage's square stuck at 1) and its
control draw 18 of 20, the same two as before. Its excerpt is in
``signoff/nbic_tile-eleventh.txt``.

The router's hold reading
~~~~~~~~~~~~~~~~~~~~~~~~~

The router read the routed tile's hold at FF 3.3 ps short on ``ctl_wdata[4]``,
where sign-off passed the same path at +6.9 ps. We timed the path on the same
layout with sign-off's FF parasitics, once with the router's estimate of
sign-off on, as the stage reports had it, and once with the libraries' plain
tables, as hold repair reads it::

  cell           estimate on   plain tables   sign-off
  input5112        7.9 ps        9.7 ps         9.7 ps
  hold8860        27.8 ps       30.3 ps        30.3 ps
  hold8861        21.9 ps       22.7 ps        22.7 ps
  last wire       -2.6 ps        0.0 ps         0.0 ps
  slack           -4.1 ps       +3.6 ps        +6.9 ps

The plain tables give every cell sign-off's delay, and the estimate took 7.7 ps
off the early path, so the router's reading was the one in error. The other
3.3 ps lie in the clock at the reference register that the budget counts from.
Hold repair had already read hold the plain way, which is why it left the end
alone. The stage reports now read hold the same way, and the pending row is
gone.

Release run
-----------

After the eleventh runs, ``make views`` built and read back every view in the
same checkout, now at commit ``cf3b1fe`` (tests, records and the manifest
step's notes changed since ``5ce336f``; no stage ran again), and
``signoff run signoff/nbic_tile.toml --release`` judged the tile against the
release bars: ``SIGNOFF PASS`` with 28 checks passed, the record among them
(its 15 figures equal ``runs/signoff.csv``). Its excerpt is in
``signoff/nbic_tile-release.txt``.

Twelfth run and release 1.0.1
-----------------------------

The twelfth run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``f61bd91`` with ``build/`` empty. The tile's final DEF came
out byte for byte as in its seventh to eleventh runs, and the run ended
``SIGNOFF PASS`` with 27 checks passed and the same 15 recorded figures as
before, so ``runs/signoff.csv`` did not change (excerpt in
``signoff/nbic_tile-twelfth.txt``). ``make views`` then ran in a fresh checkout
of commit ``d92093e`` beside that build, without laying out anything again, and
``signoff run signoff/nbic_tile.toml --release`` in the same checkout ended
``SIGNOFF PASS`` with 28 checks passed, the record among them (excerpt in
``signoff/nbic_tile-release101.txt``). That run read 0.334% of IR drop, 6.6 ps
of port skew, 14.3 ps of clock skew, 100% of branches and lines, and 96.7% and
90.0% of mutants, as release 1.0 did. This is release 1.0.1.

Thirteenth run: the gated tile
------------------------------

The thirteenth run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``57a8199`` with ``build/`` empty, the first with the clock
gates of release 1.1 (*Power at the heaviest load*, ``runs/power.rst``). Later
commits change the top's routing, tests, records and documents but nothing
that the tile's stages read, and the tile's final DEF came out byte for byte
equal in three builds. The run ended ``SIGNOFF PASS`` with 27 checks passed,
the power goal among them (excerpt in ``signoff/nbic_tile-thirteenth.txt``).

===========================  ===============  ===============
Figure                       Twelfth run      Thirteenth run
===========================  ===============  ===============
Power at the workload, TT    25.18 mW         21.36 mW
Clock network power          2.99 mW          2.03 mW
Sequential power             10.68 mW         7.31 mW
Combinational power          11.51 mW         12.02 mW
Setup at SS                  +3.7 ps          +2.2 ps
Hold at FF                   +6.9 ps          +6.0 ps
Clock latency at SS          166.8 ps         175.4 ps
Clock skew                   14.3 ps          26.0 ps
Port skew                    6.6 ps           5.8 ps
Utilization                  69.2%            68.4%
IR drop on VDD               0.334%           0.288%
Branches, lines              100%, 100%       98.5%, 99.8%
Mutants, all and control     96.7%, 90.0%     93.3%, 90.0%
Synthesized cells            47,788           48,398
===========================  ===============  ===============

The clock tree is later and wider by the gates' own delay, well inside both
levels' limits. Eleven branch arms are left (``coverage/uncovered.txt``). Nine
are the hold arm of a register behind a gate whose enable is that register's
own load condition (or that and the reset), in the lookup, the tracking loop
and the meter snapshot, so no edge of the gated clock reaches them. The other two
are the lookup's issue step arms for an abort and for issuing (lines 76 and
78), behind its new gate.
The survivors are 11 and 17 of the full draw and 96 and 100 of the control
draw (*Simulation results*, section Survivors of the tile).

Fourteenth run and release 1.1
------------------------------

The fourteenth run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``655c5f9`` with ``build/`` empty. The tile's final DEF came
out byte for byte as in the thirteenth run (the GDS differs only in its header's
date), and the run ended ``SIGNOFF PASS`` with 27 checks passed, the power goal
among them; its 13 recorded figures equal those in ``runs/signoff.csv``, so the
file did not change (excerpt in ``signoff/nbic_tile-fourteenth.txt``).
``make checks``, ``make views`` and ``make prove`` then ran in the same
checkout and build (``checks.rst``, ``views.rst``), and ``signoff run
signoff/nbic_tile.toml --release`` ended ``SIGNOFF PASS`` with 28 checks
passed, the record among them (its 15 figures equal ``runs/signoff.csv``;
excerpt in ``signoff/nbic_tile-release11.txt``). This is the tile of
release 1.1.

Every figure of the thirteenth run's table came out the same in both runs but
one: the mutant draw over all modules caught 29 of 30 (96.7%) in the
fourteenth run and 28 of 30 (93.3%) in the release run, as in the thirteenth.
Survivor 11, a bit of the radius square stuck at 1, was proved equivalent and
replaced in the fourteenth run, and not in the others. Sign-off's proofs run
under a limit of CPU time, so the verdict on a proof near that limit can
change from run to run; both figures pass the bar of 85%. In both runs
sign-off's rtl check notes that 264 of its 18,219 compare points rest on
20,000 random cycles (the pair power sums) rather than a proof; ``make
prove`` proved both of the tile's netlists equivalent to the RTL in full
(``tools/prove-verdicts.txt``).

Fifteenth run and release 1.2
-----------------------------

Release 1.2 adds spare cell groups (``spares.rst``). A candidate run on the layout with 48 groups
passed every check; the fifteenth run came from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``0cbc5cd`` with ``build/`` empty, and the tile's final DEF came out byte for
byte the same as the candidate's. It ended ``SIGNOFF PASS`` with 27 checks passed and the record
written (excerpt in ``signoff/nbic_tile-fifteenth.txt``).

==========================  ==============  ==============
Figure                      Release 1.1     Release 1.2
==========================  ==============  ==============
Power at the workload       21.36 mW        21.65 mW
Setup at SS                 +2.2 ps         +2.1 ps
Hold at FF                  +6.0 ps         +5.1 ps
Clock skew                  26.0 ps         30.9 ps
Port skew                   5.8 ps          6.4 ps
IR drop                     0.288%          0.261%
Cell area                   7,452 um2       7,534 um2
Branch coverage             98.5%           98.5%
Mutants, all and control    93.3%, 90.0%    93.3%, 90.0%
==========================  ==============  ==============

The structure check found no constant output, unread input or latch among the spares, and the
equivalence checks matched every register, so no entry names a spare. The spares' own power at the
workload is 97.7 uW of clock power and 0.76 uW of leakage (``make spare-cost``); the rest of the
0.29 mW rise is the placement's. As before, the rtl check notes that 263 of its 18,244 compare
points rest on random cycles, and ``make prove`` proved both netlists equivalent to the RTL in full.

After ``make checks``, ``make views`` and ``make prove`` in the same checkout and build (all
passing), ``signoff run signoff/nbic_tile.toml --release`` ended ``SIGNOFF PASS`` with 28 checks
passed, the record among them (its 15 figures equal ``runs/signoff.csv``; the mutant draws again
28 of 30 and 18 of 20; excerpt in ``signoff/nbic_tile-release12.txt``). This is the tile of
release 1.2.

Sixteenth run and release 1.2.1
-------------------------------

Release 1.2.1 changes the top's RTL and the shift constraints of both levels (``reset-crossings.rst``).
The tile's RTL and layout inputs did not change, and its final DEF came out byte for byte as in the
candidate run before it. The sixteenth run came from ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout of commit ``4d09ce3`` with ``build/`` empty, whose tile inputs equal those of the
release commit ``9304e1a``. It ended ``SIGNOFF PASS`` with 27 checks passed and the record written
(excerpt in ``signoff/nbic_tile-sixteenth.txt``).

==========================  ==============  ==============
Figure                      Release 1.2     Release 1.2.1
==========================  ==============  ==============
Power at the workload       21.65 mW        21.65 mW
Setup at SS                 +2.1 ps         +2.1 ps
Hold at FF                  +5.1 ps         +5.2 ps
Cell area                   7,534 um2       7,534 um2
Wire length                 200,792 um      200,792 um
Timed ends                  35,205          41,046
Exceptions                  6               5
Branch coverage             98.5%           98.5%
==========================  ==============  ==============

With ``scan_en`` free in shift, its budget of -20 to 400 ps applies for the first time, and its
5,841 ends (every scan flop's enable, the clock gates' test enables and the spare flops) have
+8,360 ps of setup at SS and +74.8 ps of hold at FF. That added 5,841 timed ends and took one case
analysis out of the exceptions. The worst hold end of every mode is ``ctl_addr[6]`` into the
register file at +5.2 ps at FF.

Port skew reads 22.0 ps against 6.4 ps, on the same clock tree, because every register that
``scan_en`` reaches is now a register on a port path. The limit is 37.05 ps.

After the top's eighteenth run, ``make checks``, ``make views`` and ``make prove`` in the same
checkout and build (``make prove`` all ten EQUIVALENT, ``make views`` PASS, and ``make checks``
passing but for the flat check, ``checks.rst``), ``signoff run signoff/nbic_tile.toml --release``
ended ``SIGNOFF PASS`` with 28 checks passed, the record among them (its 15 figures equal
``runs/signoff.csv``; the mutant draws 28 of 30 and 18 of 20; excerpt in
``signoff/nbic_tile-release121.txt``). This is the tile of release 1.2.1.

Seventeenth run (release 1.2.2)
-------------------------------

Release 1.2.2 changes the top's timing ECO only. The tile's RTL, constraints and layout scripts are
those of release 1.2.1, and its layout and slow, typical and fast views came out byte for byte as
in that release; its view sessions now also write views with the derates and the register clock
figures that the top's ECO reads. ``signoff run signoff/nbic_tile.toml --record -j 6`` on commit
``0ccc4ce`` ended ``SIGNOFF PASS`` with 27 checks passed and every figure as in the sixteenth run:
21.65 mW, +2.1 ps of setup at SS, +5.2 ps of hold at FF, 41,046 timed ends, 98.5% of branches
(excerpt in ``signoff/nbic_tile-seventeenth.txt``).

After the top's nineteenth run and ``make checks``, ``make views`` and ``make prove`` in the same
build, ``signoff run signoff/nbic_tile.toml --release --out build/signoff-release/nbic_tile`` ended
``SIGNOFF PASS`` with 28 checks passed, the record among them (its 15 figures equal
``runs/signoff.csv``; excerpt in ``signoff/nbic_tile-release122.txt``). This is the tile of release
1.2.2.

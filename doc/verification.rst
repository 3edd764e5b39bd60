Simulation results
==================

The block is verified in simulation at three levels. The self-checking
top-level testbench (``tb/nbic_tb.sv``) drives ``nbic_top`` at its ports and
compares what comes out with the reference models. The sign-off command runs
it on the RTL, then on the synthesized and the final netlists of both levels
from four start states, and uses it for coverage, mutants and the workload's
power. Our own checks simulate the final netlists for what sign-off does not
measure: BIST through the TAP, the scan shift, unknown outputs after reset and
the tester's protocol in capture. The unit benches in ``tests/`` check each
unit against its model.

Every figure below names the run that made it. The latest are the eleventh
whole sign-off runs of both levels, which ``make signoff SIGNOFF_ARGS=--record``
ran from a clean checkout of commit ``5ce336f`` with an empty build folder, on
the RTL of commit ``0fb3b32``. Both ended SIGNOFF PASS, and every check of
ours that the same command ran after them passed. The hand-off views were then
built and read back by ``make views`` at commit ``cf3b1fe`` on the same build.
The tile's final layout came out bit for bit as in its seventh to tenth runs.
Earlier runs that failed are listed at the end of this page.

Netlist simulations run on the kit's cell models without timing annotation, so
they show connections, polarities and function, while sign-off times the same
paths in every mode. The SRAMs are simulated with the project's behavioural
models at every level (see *Narrowband interference canceller*, section
Memories).

Results of the latest runs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 32 22

   * - Run
     - Level
     - Netlist
     - Result
     - Run and commit
   * - every run of the top-level testbench
     - tile
     - RTL
     - 9 of 9 pass
     - tile sign-off, eleventh run, ``5ce336f``
   * - every run of the top-level testbench
     - top
     - RTL
     - 10 of 10 pass
     - top sign-off, eleventh run, ``5ce336f``
   * - workload, samples per cycle
     - tile, top
     - RTL
     - 16.0 at both levels (least and most 16.0)
     - tile and top sign-off, eleventh run, ``5ce336f``
   * - every run, from seeds 1, 2, 3 and all ones
     - tile
     - synthesized
     - 9 of 9 pass
     - tile sign-off, eleventh run, ``5ce336f``
   * - every run, from seeds 1, 2, 3 and all ones
     - tile
     - final
     - 9 of 9 pass
     - tile sign-off, eleventh run, ``5ce336f``
   * - every run, from seeds 1, 2, 3 and all ones
     - top
     - synthesized
     - 10 of 10 pass
     - top sign-off, eleventh run, ``5ce336f``
   * - every run, from seeds 1, 2, 3 and all ones
     - top
     - final
     - 10 of 10 pass
     - top sign-off, eleventh run, ``5ce336f``
   * - coverage (90% needed)
     - tile
     - RTL
     - lines 100% (1,144 of 1,144), branches 100% (739 of 739)
     - tile sign-off, eleventh run, ``5ce336f``
   * - coverage (90% needed)
     - top
     - RTL
     - lines 99.18% (3,640 of 3,670), branches 99.36% (2,492 of 2,508)
     - top sign-off, eleventh run, ``5ce336f``
   * - mutants, all modules (85% needed) and control (70% needed)
     - tile
     - RTL
     - 29 of 30 (96.7%) and 18 of 20 (90.0%)
     - tile sign-off, eleventh run, ``5ce336f``
   * - mutants, all modules (85% needed) and control (70% needed)
     - top
     - RTL
     - 27 of 30 (90.0%) and 16 of 20 (80.0%)
     - top sign-off, eleventh run, ``5ce336f``
   * - check-bist, BIST through the TAP
     - tile, top
     - final
     - pass. All 7 SRAMs done and passed 3.7 us after the start, every group
       reading done 1, pass 1, fail 0, address 0.
     - checks after the eleventh runs, ``5ce336f``
   * - check-scan, shift through all 36 chains
     - tile, top
     - final
     - pass. 36 chains shifted 6,506 cycles with every bit out as shifted in,
       and 0 structural problems.
     - checks after the eleventh runs, ``5ce336f``
   * - check-xprop, four-state reset run
     - tile, top
     - RTL
     - pass. 1,766 samples, none unknown.
     - checks after the eleventh runs, ``5ce336f``
   * - check-xprop, four-state reset run
     - tile, top
     - synthesized
     - pass. 1,766 samples, none unknown.
     - checks after the eleventh runs, ``5ce336f``
   * - check-capture, capture protocol
     - tile, top
     - final
     - pass. 4 capture edges with the bus held at least 4 core cycles, outputs
       strobed 2.964 ns after the capture (``hreadyout`` 1, ``hresp`` 0).
     - checks after the eleventh runs, ``5ce336f``
   * - check-capture, bad input: ``hsel`` changed between launch and capture
     - tile, top
     - final
     - fails on the checker as it must (the AHB inputs changed 0 core cycles
       before a capture edge, 4 needed)
     - checks after the eleventh runs, ``5ce336f``
   * - check-capture, bad input: strobe a period early
     - tile, top
     - final
     - fails on the checker as it must (outputs strobed 2,223 ps after the
       capture edge, 2,964 ps needed)
     - checks after the eleventh runs, ``5ce336f``
   * - check-flat, flat timing in every mode
     - tile, top
     - final
     - pass in func, capture, shift, mbist and tap. Setup at SS +18.8 ps
       (func, mbist, tap), +0.0 ps (capture, a lockup latch that borrows
       18.2 ps, with +37.7 ps on the paths out of the latches) and +135.4 ps
       (shift). Hold at FF +9.7 ps in every mode. Insertion 411.1 ps and skew
       86.1 ps at SS, 279.6 ps and 68.6 ps at FF.
     - checks after the twelfth runs, ``f61bd91``
   * - check-flat-cut, bad input: shift period cut to 200 ps
     - tile, top
     - final
     - fails on shift setup as it must (-2047.7 ps at SS)
     - checks after the twelfth runs, ``f61bd91``
   * - check-views, read-back of the hand-off views
     - tile, top
     - final
     - pass. Abstracts match 187 and 982 GDS labels, plain SDC of 3 and 5
       modes read without warnings, the top's model within 5.4 ps of sign-off
       and 3.1 ps of the flat run at SS and FF on every port group, outputs
       included (15 ps allowed). Release 1.0's corner constraints, with
       budgets from a reference pin, fail by 51 ps on the outputs.
     - ``make views`` in a fresh checkout beside the twelfth runs' build,
       ``d92093e``
   * - unit benches (``make unit``)
     - units
     - RTL
     - pass. The notch bench 16,660 cycles, 0 mismatches and 0 next-set
       mismatches.
     - CI run of ``71c80de`` on the RTL of ``0fb3b32``, notch bench again at
       ``6e241fa``
   * - ``make check-mutants``
     - tile, top
     - RTL
     - 0 of 9 survivors not caught
     - ``6e241fa``
   * - ``make check-enable-mutants``
     - tile, top
     - RTL
     - 0 of 114 clock gate enable mutants not caught, 6 equivalent; the bad
       input fails as it must
     - ``d40d856``

Top-level testbench
-------------------

Each run is selected by ``+test=NAME``. The tile's sign-off runs the same
bench through the top, with the tile as ``g_tile[0].u_tile`` to
``g_tile[7].u_tile``, and leaves out ``testlogic``, which exercises only the
top's TAP and resets.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it checks
     - Results
   * - workload
     - every chain at full rate with every valid high, every notch tracking, the
       monitor transforming and the allocator running. Outputs against the
       model (first outputs bit for bit and a signature over the window),
       latency of every chain, and samples per cycle from the first output
       pair to the last.
     - pass. 16.0 samples per cycle (least and most 16.0) at both levels.
   * - frontend
     - the front-end's pattern of valid cycles with random stops, a retune
       during a long stop and bus writes landing in gap cycles. Every output
       pair against the model.
     - pass
   * - xprop
     - ``din_valid`` low through reset and long after, with unknown data on
       idle inputs. IDCODE selected from reset without an instruction scan, and
       every pair out again after a drain.
     - pass
   * - resets
     - each reset alone at its minimum length in every cycle of a tile read and
       a tile write, with traffic on every chain, and an access in the first
       cycle after each. TAP reset with TCK held in Shift-DR, and in Shift-DR of
       MBIST_CTRL holding a 1, which must start nothing. The core reset alone
       clears the core-side registers. All resets together from a busy state,
       released in random order.
     - pass
   * - spectrum
     - accumulation over 2^m bursts with saturation, the bin window rules, the
       software lock, and a reselect in mid-accumulation with the allocator
       running. Bins against the model.
     - pass
   * - control
     - the register map, refusals, addresses outside every window and transfers
       other than words, owners of seeded notches, depth readings around window
       ends while the allocator reads the same tile, and four pairs of AHB
       transfers back to back
     - pass
   * - mbist
     - IDCODE, BYPASS for used and unused codes, a zero status before any run,
       an update of 0 that starts nothing, a quiet run whose first capture must
       read all zeros, then three runs started during capture, during the
       transform and around it, with every chain running. Bin reads get ERROR
       during a run, every run passes on all seven SRAMs, no notch moves, and
       the first spectrum after a run matches the model.
     - pass
   * - allocator
     - rounds on chain 6: seed, no release on a reading from before the seed,
       retune, release, software writes against the allocator's seeds at every
       step around a seed, the release margin at the power gap and one above,
       and ``ALLOC_STATUS`` cleared by a core reset
     - pass
   * - sweep
     - every tile retuned through the frequency range, so that the lookups read
       every entry of the quarter-wave table. Outputs, ``NOTCH_STATUS`` and
       ``NOTCH_DEPTH`` of all eight tiles against the model, and a retune queued
       behind one in flight.
     - pass
   * - testlogic
     - TAP paths through Pause and Exit2 of both scans, Capture straight to
       Exit1, a 40-bit IDCODE scan with two pauses, an MBIST start updated from
       Exit2 that must pass on all seven SRAMs, and a core reset in
       ``test_mode``, which must let the first pair in two core cycles sooner
     - pass (top only)

Coverage and mutants
--------------------

Coverage is taken over every run of the bench on the RTL. Mutants are drawn by
sign-off, 30 over all modules and 20 in control logic, and each is run through
the bench. The figures of the eleventh runs are in the table above.

The top's branch figure passed by a small margin in its sixth run (90.4% of
branches, 92.8% of lines). Of the arms it missed, 258 were the twiddle table's
case arms for the 129 exponents that the transform can never address, which
are gone from the RTL since commit ``0fb3b32``, and 10 are allocator arms that
need a second notch section, which ``NOTCHES`` = 1 leaves out. In the eleventh
run 16 of 2,508 arms stay unreached, 11 of them in the allocator. The causes
of every missed arm are in *Branch coverage of the top bench*.

The top's survivors in the eleventh run are the same seven as in the tenth:
mutants 4, 6 and 10 of the full draw (a capture write enable, a bit of the
arbiter's write data copy, a digit of the pole coefficient) and 90, 95, 100 and
101 of the control draw (the monitor's drain count, a March engine's start
address in elements 3 and 4, an allocator state bit, a sequencer start).
*First mutant run of the top*, section Survivors, explains why each cannot
show at the ports or needs a faulty SRAM.

On the gated RTL of release 1.1 the draws moved where the gates changed the
text. The top's survivors are 4, 6, 9, 10 and 11 of the full draw and 90, 96,
101, 103, 107 and 109 of the control draw, which leaves the full draw at 25 of
30 against a bar of 26 and the control draw at 14 of 20, its bar. Mutant 9
inverts a bit of a March engine's read pipeline index, which only a faulty
SRAM shows, and the top's bench injects no fault. Mutant 11 inverts the reset
term of the MBIST sequence gate's enable and changes no output from a start of
zeros, since in IDLE the registers behind that gate already hold their reset
values. Mutant 107 opens the notch's stage gate in every cycle, which changes
no value, since each stage register keeps its own load condition behind it.
Mutant 109 loads the zero section's coefficients on every edge of that gate,
which the notch bench's comparison with the model catches and the top's bench
does not see.
Sign-off proves no mutant equivalent at the top's size, so mutant 11 stays
drawn, and the item stands in ``signoff/pending``. Every survivor is caught by
its unit bench (``make check-mutants``).

Survivors of the tile
~~~~~~~~~~~~~~~~~~~~~

The tile's release 1.1 run, on the gated RTL, left mutants 11 and 17 of the
full draw and mutants 96 and 100 of the control draw. Mutant 11 sets bit 6 of
``square_low`` in the radius squaring and can't change any result, because the
other terms of the rounding sum are zero in bits 0 to 7, so no carry leaves
those bits. No bench can catch it, so it is listed here with that reason and
not in ``make check-mutants``.

Mutants 96 and 100 (95 and 99 in the draws of release 1.0) force ``!abort`` to
1 in the notch's table lookup, in the valid bit of the table step and in the
write of the next coefficient set, so an aborted lookup goes on. The notch
bench switches tracking off for one to three cycles with a value in every step
of a lookup. Mutant 96 then loads a mixed set and fails on the outputs. Mutant
100 writes one entry of the next set, which every later lookup rewrites before
a stage loads it. No output of the notch or the tile can see it, so only the
bench's comparison of the next set with the model catches it.

Mutant 17 inverts the clock of the first meter's snapshot gate, so the
snapshot registers load on the falling edge, half a cycle after the window's
last pair has been added instead of with it. The sign-off bench passed with
it. The tile's unit bench reads every meter register and compares it with the
model, and fails at its first read of a snapshot (cycle 239).

Checks on the netlists
----------------------

``make signoff`` runs ``make -k checks`` after the sign-off runs of both
levels, and the results above are those that followed the eleventh runs, on
their final layouts. The views check (check-views) runs at the end of
``make views``. Each check was also seen to fail on a bad input (see *Project
checks on the first netlists*, section Each check on a bad input, and
*Hand-off views of the signed-off layouts*, section A bad input makes the
check fail). The two bad-input runs of check-capture are part of the check
itself.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Check
     - What it checks
     - Netlist
   * - check-bist
     - March C- on all seven SRAMs, started and read through the TAP at TCK
       20 ns and ``core_clk`` 741 ps, with the resets at their minimum lengths
       (steps 1 to 5 of *Interface*, section MBIST sequence)
     - final, both levels
   * - check-scan
     - trace of all 36 chains (lockup latches at every change of clock branch,
       no chain ending on a synchronizer's first stage, balance within 5% at
       each level), then a shift through all of them with ``test_mode`` and
       ``scan_en`` high
     - final, both levels
   * - check-xprop
     - four-state run from an unknown start with every reset at its minimum
       length and no samples, one AHB read and one IDCODE scan.
       ``dout_valid``, ``hreadyout``, ``hresp`` and ``tdo`` are checked at every
       core cycle after reset.
     - RTL and synthesized
   * - check-capture
     - a capture sequence with the checker ``nbic_capture_protocol`` beside the
       top: the AHB inputs held four core cycles before each capture edge, and
       the outputs strobed four periods after it. Two runs with a bad input
       must fail on the checker.
     - final, both levels
   * - check-flat
     - setup and hold over both levels at once in every mode, with sign-off's
       parasitics of each level at SS and FF, and the insertion delay and skew
       of ``core_clk`` over every clock pin of both levels. ``check-flat-cut``
       must fail on shift constraints with the period cut to 200 ps.
     - final, both levels
   * - check-views
     - the hand-off views read back: each abstract against its GDS labels and
       timing models, the plain SDC of every mode, and the top's timing model
       against sign-off and against the flat top with the corner's plain
       constraints, at SS and FF for every port group
     - views of the final layouts

The chains are four of 1,444 flops in each copy of the tile and 3,244, 3,245,
3,245 and 3,245 in the top's own four, with eight lockup latches in each tile
and two in the top's own chains. The shift takes 6,506 cycles, which at the 10 ns shift
period is 65.06 us for one load and unload.

The four-state run reads the synthesized netlists, not the final ones, since
the check names them. The final netlists were run from four start states
(seeds 1 to 3 and all ones) in the gate-level runs above, which include the
bench's own xprop run.

Power by register group
-----------------------

``make power-groups POWER_BEFORE=DIR`` compares the power of the sign-off runs
in ``DIR`` (a release before the clock gates) with those in ``build/signoff``,
or in ``POWER_AFTER`` where that is given. Each folder must hold the runs of
``nbic_tile`` and ``nbic_top``. The script ``power/register_groups.py`` splits
the flop and clock power of each level by register group, counts the flops
behind a clock gate, and lists the gates and the groups that stay on the free
clock. It writes ``runs/power-groups.rst`` and ``runs/power-groups.csv``. It
runs OpenSTA once for each run, so a whole comparison takes about four minutes.

It fails where a run's file or a register is missing, where a register matches
no group, or where the group sums differ from sign-off's split by more than
rounding. A top signed off with another tile than the tile run beside it also
fails, unless ``POWER_ARGS=--allow-tile-mismatch`` is given.
``make power-groups-bad`` takes the first register out of a copy of the after
tile's cell table and passes only when the script fails on it.

Unit benches
------------

The unit benches check each unit against its bit-accurate model. ``make unit``
runs them all, in Verilator and in the four-state simulator where noted, and
``make check-mutants`` runs the benches that answer the mutant survivors of
both levels. Both are part of ``make test`` and passed on the final RTL (RTL of
commit ``0fb3b32``, run in the CI run of commit ``71c80de``). The notch bench
and ``make check-mutants`` passed again at commit ``6e241fa``, once the notch
bench had its aborted lookups and its comparison of the next set.

The clock gates' enables came after that RTL. ``make check-enable-mutants``
runs the benches against every gate's enable stuck at 1, stuck at 0 and
without each of its OR terms, and ``make check-enable-mutants-bad`` sees it
fail on a mutant that changes nothing. Both are part of ``make test``, and at
commit ``d40d856`` every mutant was caught except six that are equivalent
(*Clock gate enable mutants*), once the notch, tile, monitor, control and
allocator benches had the gate checks that the table below names. ``make unit``
passed with those checks at commit ``b5140fa``.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Bench
     - What it checks
     - Result
   * - tile, ``NOTCHES`` = 1
     - passthrough, seeds, front-end pattern, owners, depth readings, resets in
       mid-traffic and an xprop scenario, each pair and bus read against the
       cycle model, and the top's sample distribution. The register file's
       gate shut where nothing loads, and each meter's snapshot gate shut for
       seven cycles after it opens.
     - pass, all seven scenarios and the sample distribution
   * - notch section
     - 16,660 cycles of tone and noise with valid gaps, flushes, seeds,
       superseded retunes, releases, tracking, tracking switched off for one
       to three cycles in every step of a lookup, and a reset. Every output
       bit and the next coefficient set against the model in every cycle, and
       the tracking latency from outside. No Booth digit of a stage register
       sets both "one" and "two", and the launch frequency changes only when a
       request starts. Every gate within its open-cycle limits and, where its
       enable has a reset term, open in every reset cycle, and the radius
       ``done`` one cycle long.
     - pass in both simulators, 0 mismatches and 0 next-set mismatches
   * - monitor
     - accumulate, tone, reselect, hold and MBIST scenarios, every completed
       accumulation against the model, every capture write in sequence, and
       ``mbist_idle`` high from exactly the sixth cycle of ``mbist_req``. The
       burst clock shut while idle and running in reset, and the polyphase
       clocks shut away from capture reads.
     - pass, all five scenarios, and the short scenario in four states
   * - allocator
     - 200 rounds from generated readings, three seeds, a sweep over
       software-owned notches before the first round, a freeze in IDLE, and
       ``notch_count`` changing only in a round's register reads. The round
       sequencer and peak record clocks shut while idle, and the sequencer's
       clock running in reset.
     - pass in both simulators
   * - control
     - slave, bridge, register file and arbiters, with each reset in every
       cycle of tile transfers, and a tile bus's request fields changing only
       in the edge that raises its request. The arbiter's and each bus stage's
       field clocks shut without a request.
     - pass
   * - MBIST (``mbist_tb``)
     - TAP reset, IDCODE, BYPASS, clean and faulty March runs, a decoder fault
       in capture bank 0 that only the descending elements find, entry order, a
       core reset in mid-run and ``trst_n`` in Shift-DR. The sequence and
       engine clocks shut outside MBIST.
     - pass
   * - synchronizers (``sync_tb``)
     - reset synchronizer, two-flop synchronizer and the test clock
       multiplexer
     - pass, 3 seeds in each simulator

Three of these benches failed at first on the signed-off RTL of commit
``d898fc8``. The control and MBIST benches did not build, because the reset
synchronizer now instantiates kit cells that their file lists did not name,
and ``sync_tb`` still expected the reset to assert without a clock edge. The
specification has the reset assert on the second clock edge since commit
``a1d4ae9``, so the benches were brought up to date with the RTL and the
specification (commit ``a894d83``), not the other way round.

``make check-mutants`` applies each survivor that it lists to a copy of the
RTL and requires its bench to fail with that check's own message, while every
such bench passes on the RTL. It lists fourteen, the top's eleven and the
tile's 17, 96 and 100, and reports 0 of 14 not caught. The tile's and the
top's mutants of the same number run in separate copies. The tile's mutant 11 is left out, since
it can't change any result (see Survivors of the tile). The copy changes the
whole module, so for the top's mutants 6, 10, 96, 103, 107 and 109, which sign-off drew
in one instance, every instance carries the change. The mutants run in
Verilator only.

Earlier runs that failed
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Run
     - Failure
     - Answer
   * - tile sign-off, first run
     - bench runs workload, frontend and resets failed on the RTL of the
       moment, so coverage, mutants, gate-level runs and power failed too
     - bench and RTL fixed, all runs passing from the second run
   * - tile sign-off, second run
     - branches 86.2%, mutants 93.3% and 90.0% failing on stale pending rows
     - sweep run added (branches 100% from the third run)
   * - top mutants, first run
     - 23 of 30 (76.7%) and 13 of 20 (65.0%) caught
     - better tests, 27 of 30 and 16 of 20 from the second run
   * - top coverage
     - branches 89.7%
     - testlogic run added, 90.3%
   * - top sign-off, second run
     - gate-level runs from seeds 2 and 3 failed on the notch's tracking
       assertion at time zero
     - guard cleared by an initial block (commit ``4955daa``), all 20 runs
       passing from then on
   * - check-scan, on the top's sixth run's layout
     - the trace stopped at a kit clock inverter that repair had put on a scan
       wire
     - trace of commit ``98d9a27``, passing from then on
   * - top sign-off, seventh to tenth runs
     - every simulation passed, but the verdict failed on port skew in capture
       at SS (63, 81.8 and 72.1 ps in the seventh, ninth and tenth runs,
       37.05 ps allowed) and on setup at SS (-5.1 ps) in the eighth
     - test clock multiplexer moved beside the fabric registers, SIGNOFF PASS
       in the eleventh run
   * - check-views, on the tenth runs' layouts
     - the top's timing model up to 28.6 ps off sign-off on the AHB ports at
       SS, 15 ps allowed
     - model and SPEF views from sign-off's parasitics of each corner, passing
       on the eleventh runs' layouts

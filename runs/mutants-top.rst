First mutant run of the top
===========================

Once all eight bench runs passed at both levels, we ran sign-off's mutant
check on the top (``--only mutants -j 8``, 12 minutes). It draws 30 mutants
over all modules and 20 more in control logic, and the bench catches 23 of the
30 (76.7%, the bar is 85%) and 13 of the 20 (65%, the bar is 70%). The excerpt
is ``signoff/nbic_top-mutants-first.txt``.

The survivors fall into three groups:

- Logic in tiles that the bench does not compare bit for bit. The workload
  run compares the first 256 outputs of every chain and a checksum over 3,000
  pairs, but the meters, the depth float and the coefficient set of tiles 3 to
  6 are read only through their effect on samples that no run reads back
  (survivors 2, 10, 17, 18, 94, 109). A depth read of every tile, and a
  comparison of every chain's output over a tracking load, would catch them.
- Control that no run drives to the mutated value: the monitor's drain count
  after a burst abort (90), the allocator's margin compare and refusal count
  (13, 102), and the March engines' element and address steps on a stuck bit
  late in an element (95, 107).
- Paths that only show under one tile bus grant pattern (6) or one capture
  write enable (4).

Nothing was changed in the design for these. The next bench work answers them
with better tests, and the check stands in ``signoff/pending`` until then.

Second mutant run
-----------------

The bench gained a run and three checks aimed at the survivors, and we ran
``signoff run signoff/nbic_top.toml --only lock,design,bench,mutants -j 8``
again (14 minutes, all nine bench runs passing)::

  PASS  bench        14 of 14 items passed, 206 s
  pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

=================  ====================  ====================  =====
Draw               First run             Second run            Bar
=================  ====================  ====================  =====
All modules        23 of 30 (76.7%)      27 of 30 (90.0%)      85%
Control logic      13 of 20 (65.0%)      16 of 20 (80.0%)      70%
=================  ====================  ====================  =====

The draw over all modules is the one of the first run. The control draw moved
in one place: an allocator mutant came in as number 100, the later ones moved
up by one, and the last of the first draw (a window start in tile 3's meter)
left it. A run between the two, before the margin check below, caught that
mutant with the zero segment of the new run and gave 26 of 30 and 17 of 20.

The new run ``test=sweep`` retunes the notch of every tile through the
frequency range in short segments, so that the lookups read every entry of the
quarter-wave table. Each segment is written while the tiles are idle, so the
model (``tests/cases/bench_sweep.py``) can follow it without knowing the bus
timing, and every output pair, ``NOTCH_STATUS`` and ``NOTCH_DEPTH`` of all
eight tiles is compared with it. The windows are 2^4 to 2^6 samples, so each
segment closes several of them. Two segments track a lone carrier from a seed
a little off it, with steps small enough to escape the clamp, and the last
releases every notch on zero samples with one window that starts at the
release. The run then queues a retune behind one in flight on each tile and
checks that the status never shows the second word before its own set has
switched. It catches the meter window and reset (2, 94), the phase detector
(17) and the output float (18).

The MBIST run now makes one quiet run first and expects an all-zero status in
the first capture after the start, since the shortest engine needs 640 cycles
and the capture comes about 300 cycles after the start. This catches the delay
line's engine reporting done after its first element (108). The allocator run
now seeds a wide notch three bins from a carrier and takes two rounds under the
bin lock, so that the reading that each round uses is known beforehand. With
the margin at the reading's power gap the notch stays, and with one unit more
it goes (13). The run ends with a core reset, after which ``ALLOC_STATUS`` must
read zero, refusals included (103).

Survivors
~~~~~~~~~

Four of the survivors cannot change what a port shows, and the proof gave up
on them because the logic that masks them sits in another instance or another
state:

- 6: the arbiter's copy of the write data takes the forced bit only in cycles
  after the grant, and the bus stage loads the copy only in the cycle after the
  grant.
- 10: the mutated term changes the "two" digit of a^8 only where the "one"
  digit of the same group is set, and the partial product takes "one" first.
- 100: the forced case item lets an acknowledge outside the register reads load
  ``notch_count``, which only a release sweep before the first round gives.
  Every round loads ``notch_count`` from ``TILE_INFO`` in its first step,
  before anything reads it.
- 101: ``launch_freq`` takes the request one cycle after the start instead of
  at it, and the lookup is launched only after the radius powers, several
  cycles later. The tile registers never load a section that is busy, so the
  copy holds the right word whenever it is used.

The other three change only timing or memory contents that no output reads:

- 4: capture bank 0 is also written at the address that the transform reads.
  The wrapper reads before it writes, and the next burst rewrites every word
  before it is read.
- 90: the monitor's drain count skips a value, so ``mbist_idle`` pulses once in
  seven cycles instead of staying high. The MBIST sequencer waits for it
  together with ``frozen``, so entry can come up to six cycles later when the
  allocator freezes late. The TAP and the bus cannot time that to the cycle.
- 95: elements 3 and 4 of capture bank 0 start at address 253 and skip 254 and
  255. On a fault-free SRAM the status is the same, and the bench has no way
  to put a fault into one.

Both bars now pass, so the check's row in ``signoff/pending`` was taken out.
The second run failed the check only on that row, which listed a failure that
no longer occurs.

Unit tests for the survivors
----------------------------

None of the seven survivors reaches a port of the top, so each got a check in
the unit bench of the block where it shows. The top's bench and the RTL are
unchanged. ``tests/mutants/run_survivors.py`` (``make check-mutants``) writes
each survivor's change into a copy of ``rtl/`` under ``build/tests/mutants``,
runs the unit bench there and requires it to fail with the new check's own
message, while the same bench passes on an unchanged copy. Where the mutant
check changed one instance, the copy changes the module, so every instance
carries the mutant. The failure messages name the instance that the check
mutated (tile bus 0, capture bank 0).

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Cause
     - Check that catches it, and its message on the mutant
   * - 4
     - capture bank 0 is written at every transform read
     - already caught by the monitor bench, which follows every capture write
       at the monitor's ports: ``capture pair 128 out of sequence``
   * - 6
     - tile 0's copy of write data bit 18 goes to 1 after the grant cycle
     - control bench, the request fields of each tile bus change only in the
       edge that raises its request: ``request fields of tile bus 0 changed
       without a grant``
   * - 10
     - the pole's Booth digit 3 (imaginary part) sets "two" beside "one"
     - notch bench, no digit of any stage register sets both: ``pole_im copy 0
       digit 3 holds both one and two``
   * - 90
     - ``mbist_idle`` pulses once in seven cycles instead of staying high
     - monitor bench, ``mbist_idle`` is high from the sixth cycle of
       ``mbist_req`` on: ``mbist_idle is 0, expected 1 after 7 cycles of
       mbist_req``
   * - 95
     - the descending March elements start at word 253
     - MBIST bench, a decoder fault in capture bank 0 (a write to word 255
       also writes word 0) must fail at address 0. The mutant passes it:
       ``capture bank 0 decoder fault status 00000000011``
   * - 100
     - a bus acknowledge outside the register reads loads ``notch_count``
     - allocator bench, a sweep over software's notches before the first round,
       and ``notch_count`` changes only in the register reads or at a round's
       start: ``notch_count changed outside a round's register reads, 0 to 2``
   * - 101
     - ``launch_freq`` follows the request one cycle late
     - notch bench, ``launch_freq`` changes only in a start's edge and then
       equals the request: ``launch_freq is 0000 after a start, the request is
       2658``

We used a decoder fault because March C- catches it only in its descending
elements. After ``{up r1 w0}`` word 0 holds 0, and ``{down r0
w1}`` writes 1 to word 255 first, which also sets word 0, so its read of word
0 fails. Stuck bits are found by the ascending elements, which the mutant
leaves alone.

The survivor script on this commit::

  allocator  on the RTL: pass
  control    on the RTL: pass
  mbist      on the RTL: pass
  monitor    on the RTL: pass
  notch      on the RTL: pass
  mutant   4 (all, monitor): caught
  mutant   6 (all, control): caught
  ...
  mutant 101 (control, notch): caught
  survivors: 0 of 7 not caught, 0 unit benches failing on the RTL

We also saw it fail on a bad input. With the ``mbist_idle`` check switched
off in a copy of the benches, mutant 90 survived, and with a wrong expected
address in the decoder fault run, the MBIST bench failed on the RTL. The
script exited with 1 both times.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Top's mutant check, all modules (bar 85%)
     - 27 of 30 (90.0%)
     - 27 of 30 (90.0%)
   * - Top's mutant check, control logic (bar 70%)
     - 16 of 20 (80.0%)
     - 16 of 20 (80.0%)
   * - Survivors caught by a unit bench
     - 1 of 7
     - 7 of 7

Sign-off counts only benches of the top itself, so the unit checks leave its
figures where they were. We ran the check again on this commit to confirm
that (``--only lock,design,bench,mutants -j 4``, 14 minutes), and the same
seven mutants survived::

  PASS  bench        15 of 15 items passed, 84 s
  PASS  mutants      2 of 2 items passed, 733 s
  pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control and MBIST benches no longer built once the reset synchronizer's
bypass became kit cells, and the MBIST and synchronizer benches still expected
the reset to assert without a clock edge, so both failed on the RTL. No make
target ran the unit benches, so this went unnoticed. The benches now take the
cells' models and the synchronizer's two-edge assertion from the
specification, and ``make unit`` and ``make check-mutants`` are part of ``make
test``. The survivor script runs Verilator only. The four-state runs of the
same benches pass in ``make unit``, but were not run on the mutants.

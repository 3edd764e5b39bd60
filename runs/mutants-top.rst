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

Notch section
=============

A notch section removes one narrowband carrier from a stream of complex
samples that arrives two samples per core cycle. It is the first-order notch

.. code-block:: text

   v[n] = x[n] - c x[n-1]         c = exp(j w)
   y[n] = v[n] + a y[n-1]         a = r c

with the zero on the unit circle at the carrier and the pole just inside it
at radius r. At two samples a cycle the recursion can't close in one cycle,
so we transform it over eight samples:

.. code-block:: text

   y[n] = u[n] + a^8 y[n-8]
   u    = (1 + a z^-1)(1 + a^2 z^-2)(1 + a^4 z^-4) v

The product in front of v cancels seven of the eight poles of the new
recursion, so the response is the same as the first-order notch. Sample n-8
sits in the same lane (lane 0 holds the even samples, lane 1 the odd ones)
four pairs back, so each lane's recursion has four cycles for one complex
multiply-add. The coefficients c, a, a^2, a^4 and a^8 form one set. The
numerator and the recursion must use the same set, or the cancellation fails
and a spurious response appears at the seven cancelled poles.

The section also follows its carrier. A tracking loop measures the phase
advance of the output from one sample to the next, integrates it into the
frequency word and loads a new set. The module is ``nbic_notch`` in
``rtl/tile``, and ``model/notch.py`` is its bit-accurate model.

Ports
-----

All ports are on ``clk``, the free-running core clock.

============== ===== ====== ==========================================================
port           width dir    use
============== ===== ====== ==========================================================
clk            1     in     core clock
rst_n          1     in     synchronous reset, active low, already synchronized
sample_en      1     in     the tile's sample enable, gates the datapath clock
scan_en        1     in     test enable of every clock gate in the section
din            48    in     input pair {Q1, I1, Q0, I0}, sample 0 the earlier
din_valid      1     in     valid bit that travels with the pair
dout           48    out    output pair, same layout, each value saturated to 12 bits
dout_valid     1     out    the valid bit of the pair on dout
load           1     in     one-cycle strobe: a seed, retune or release was accepted
load_enable    1     in     1 for a seed or retune, 0 for a release
load_freq      16    in     frequency word F of the load
load_radius    16    in     pole radius r of the load, unsigned Q0.16
track_enable   1     in     tracking on
mu             4     in     gain shift of the tracking loop
busy           1     out    a load is not yet fully switched (switch pending)
freq_now       16    out    current frequency word, tracked
switch_out     1     out    strobe in the cycle the first pair built with a new set shows on dout
============== ===== ====== ==========================================================

The frequency word gives w = 2 pi F / 65536 rad per sample. ``load``,
``load_enable``, ``load_freq`` and ``load_radius`` are read in the strobe's
cycle only, while ``track_enable`` and ``mu`` are read in every cycle.

Number formats
--------------

Each complex value is a pair of two's-complement words (real part, then
imaginary part). Every rounding in the section is round half up, that is
``(p + 2^(s-1)) >> s`` with an arithmetic shift, and the model uses exactly
the same expressions.

=============================== ====== ============== ======================================
quantity                        bits   format         note
=============================== ====== ============== ======================================
input x, output y on dout       12     integer        output saturated to -2048..2047
c, a, a^2, a^4, a^8             16     signed Q1.14   1.0 is 16384
r, r^2, r^4, r^8                16     unsigned Q0.16
v, numerator outputs, u, y      16     signed Q13.2   saturated to 16 bits
table values                    15     unsigned Q1.14
frequency word F                16     unsigned       w = 2 pi F / 65536
integrator                      24     unsigned       F in bits 23..8
phase error                     26     signed
tracking step                   10     signed         clamped to +-STEP_MAX
=============================== ====== ============== ======================================

The internal width follows from the response. The impulse response of the
zero with any part of the numerator has coefficients 1, (a - c) a^k and
-c a^m, whose magnitudes add up to exactly 2. Every internal signal is
therefore bounded by twice the input's peak, which is 2 x 2048 x sqrt(2) =
5,793 and fits 14 integer bits. The two fraction bits keep the rounding
noise of the recursion below the output's own quantization.

Arithmetic of each stage
------------------------

Every stage is one complex multiply-add ``nbic_cmul`` that computes the exact
product, adds the shifted addend, rounds once and saturates to 16 bits:

================ ===================================================== ======
stage            result (per real and imaginary part)                  shift
================ ===================================================== ======
zero             v = sat(round(4x[n] 2^12 - c x[n-1], 12))             12
numerator 1      w1 = sat(round(v[n] 2^14 + a v[n-1], 14))             14
numerator 2      w2 = sat(round(w1[n] 2^14 + a^2 w1[n-2], 14))         14
numerator 3      u = sat(round(w2[n] 2^14 + a^4 w2[n-4], 14))          14
recursion        y = sat(round(u[n] 2^14 + a^8 y[n-8], 14))            14
output           dout = sat12((y + 2) >> 2)                            2
================ ===================================================== ======

With every coefficient zero the section returns x exactly, because
v = 4x, and (4x + 2) >> 2 = x.

The multiply-adds work modulo 2^(D + 16), where D is the operand width (12 in
the zero section, 16 elsewhere). This holds because no part of any coefficient
exceeds 16384 in magnitude. The table and its correction never give more
than 16384 (checked over all 65,536 words), and scaling by r only shrinks a
value.

Sine and cosine table
---------------------

``nbic_trig_rom`` is a combinational table of 256 entries that returns
sin(pi m / 512) and cos(pi m / 512) in Q1.14 (15 bits, up to 16384) for
m = 0..255. ``model/gen_trig_rom.py`` writes it as ``floor(16384 x value +
0.5)``, and the model reads the same function. A 16-bit angle A (the word F
shifted left by k for the power 2^k) is rounded to the nearest of 1024 table
angles, t = (A >> 6) + A[5], with the remainder b = A[5:0] taken as a signed
number from -32 to 31. The top two bits of t give the quadrant and the low
eight bits m select the entry:

======== ========== ==========
quadrant sine       cosine
======== ========== ==========
0        sin[m]     cos[m]
1        cos[m]     -sin[m]
2        -sin[m]    -cos[m]
3        -cos[m]    sin[m]
======== ========== ==========

The remainder is then corrected to first order. One remainder unit is
2 pi / 65536 rad, which is 1608 / 2^24, so with the slope
``s = (1608 b + 128) >> 8``:

.. code-block:: text

   c_re = cos - ((s sin + 2^15) >> 16)
   c_im = sin + ((s cos + 2^15) >> 16)

The correction is at most 50 LSB, and c is within 1.1 LSB of 16384 exp(jw)
for every one of the 65,536 words (the table's own rounding included). Without
it a table this size would place the notch up to 32 words off, where a pole
at r = 0.99 leaves only about 10 dB of depth.

Radius powers
-------------

When a load starts, ``nbic_notch_radius`` takes r (zero for a release) and
squares it three times with one 16 x 16 multiplier of two stages:

.. code-block:: text

   r2 = (r  r  + 2^15) >> 16
   r4 = (r2 r2 + 2^15) >> 16
   r8 = (r4 r4 + 2^15) >> 16

This takes six cycles. The powers stay in registers until the next load and
scale every set that tracking builds.

Coefficient lookup
------------------

``nbic_notch_lookup`` builds a set from a frequency word. It issues the
angles F, 2F, 4F and 8F through the single table on four consecutive cycles,
and each goes through five registered steps:

#. the rounded table address, with one copy of the entry number for each of
   the two tables,
#. the table values with their quadrant signs, and the slope,
#. the first-order correction, together with the power of r picked for the
   next step,
#. the product with r in carry-save form (r as Booth digits, one copy per
   part),
#. the rounded value ``(c r^k + 2^15) >> 16`` of each part.

The result for F is written both as c and, scaled by r, as a. A release goes
through the same path with its values forced to zero. The last of the four
values (a^8) is written in the ninth cycle from the launch, and ``done`` is
raised in that same cycle.

Datapath pipeline
-----------------

The datapath advances one pair on every cycle with ``sample_en`` high,
because its clock passes through ``nbic_clock_gate`` with that enable. The
gate is also open while ``rst_n`` is low. Each multiply-add takes two
registers. The stage registers hold every coefficient as eight radix-4 Booth
digits (24 bits), encoded when the register loads. There are four copies per
stage, one for each part (real and imaginary) of each lane, so that a digit
drives the rows of only two products. The multiplier operands are registered
the same way, once per part, in the zero section's input register, in the
numerators' delay registers and in the recursion's loop.

The first stage selects the 18 Booth rows of a part (two real products,
``nbic_booth_product``) and reduces them to three words with no carry
propagation. Two bits of the second word and nine of the third are always
zero, so they have no register. The second stage adds the three words, the
shifted addend and the rounding bit (which sits in the addend row's empty low
bits), then shifts and saturates. The result is the exact product rounded
once, so the model computes it directly.

The first-stage registers of the multiply-adds have no reset. ``rst_n`` must
be held low for at least two cycles: the first clears the operands and the
second refills those registers from them.

============================ ========= ===========================
part                         registers pair position (0 = input)
============================ ========= ===========================
input register               1         0
zero section                 2         1, 2
numerator 1 (delay 1)        2         3, 4
numerator 2 (delay 2)        2         5, 6
numerator 3 (delay 4)        2         7, 8
recursion                    2         9, 10
output rounding              1         11
============================ ========= ===========================

The latency is 12 pairs: the pair taken from din on one advance shows on
dout after the twelfth advance, with its valid bit. The valid bit, and the
switch marker described below, travel in a shift register beside the data.
On gap cycles every datapath register holds, so dout and dout_valid hold too.
A pair is new on dout in the cycle after each cycle with ``sample_en`` high.

The numerator stages take their delayed operand from registers on the same
gated clock. Delay 1 crosses lanes (lane 0 uses lane 1 of the pair before,
lane 1 uses lane 0 of the same pair), delay 2 is one pair back in the same
lane, and delay 4 two pairs back.

Pole loop
---------

Each lane's loop runs through exactly four registers: the two registers of
the multiply-add, a register that saturates y to 16 bits, and a register that
copies it once for each part of the multiplier. The value that enters the
multiplier is therefore y of the same lane four pairs earlier, which is
y[n-8]. The multiply-add of the recursion leaves its result unsaturated (18
bits), which takes the saturation out of its longest stage. The output
rounding reads that unsaturated value, which gives the same 12 bits because
it saturates to 12 bits anyway. The loop saturates, so the recursion can't
wrap.

Seeds, retunes and releases
---------------------------

A load is held as a request and handled by ``nbic_notch_sequencer``:

#. The radius powers are computed (six cycles).
#. The lookup builds the new set into the next-set registers (seven cycles).
#. The set is armed. The next pair that enters the section, valid or not,
   carries a marker.
#. Each stage takes the new set in the cycle the marked pair reaches it.
   The zero section loads c as the pair enters, numerator 1 loads a as the
   pair enters position 2, numerator 2 and 3 as it enters 4 and 6, and the
   recursion loads a^8 as the pair enters position 8. Each stage thus
   switches in the cycle its multiplier first works on the marked pair.
#. When the marked pair shows on dout, ``switch_out`` is asserted for one
   cycle, ``busy`` falls, the integrator takes {F, 0} and the enable of the
   new set becomes the current one.

Every output from the marked sample on is thus computed with the new set at
every stage, which is the switch at one sample index. ``busy`` is high from
the cycle after the strobe until ``switch_out``. A later load replaces a
request that has not yet switched and starts over, but a request that arrives
while a marker is inside the pipeline waits until that marker leaves, so two
sets never mix in flight. A switch needs pairs to move. While the input stands
still (``sample_en`` low) an armed set waits, with ``busy`` high. A release
is a load with ``load_enable`` low. Its set is all zero, so the section then
passes its input unchanged with the same 12-pair latency.

Tracking loop
-------------

The loop runs in rounds. A round starts when a new valid
pair shows on dout while tracking is allowed and no round is open. Tracking
is allowed when the current set is enabled, ``track_enable`` is high, the
section is not busy and no load strobe is present. Pairs that arrive during a
round are not used.

The phase detector forms err = Im(y1 conj(y0) conj(c)) from the two samples
of the pair and the c in use. For a residual tone at w_in this is
``|y|^2 sin(w_in - w)``, positive when the notch sits below the tone.

======= ===============================================================
cycle   step
======= ===============================================================
0       y1 conj(y0), four 10 x 10 products, and c is captured
1       p = (sum + 8) >> 4, 17 bits
2       p_im c_re - p_re c_im in carry-save form
3       err = (sum + 32) >> 6, 26 bits
4       step = clamp(err >> mu, -STEP_MAX, +STEP_MAX)
5       integrator += step, mod 2^24
6 to 9  lookup issues F, 2F, 4F and 8F (table address)
10      table values of 8F
11      first-order correction of 8F
12      scaling of 8F by r^8 in carry-save form
13      rounding of 8F
14      every stage loads the set on the same cycle
15      the recursion can use the new a^8
======= ===============================================================

The products read the top ten bits of each output value from a copy of the
output register, which sits on the gated clock and holds the pair until the
next advance, so the pair needs no capture. The budget from the pair entering
the detector to the first cycle in which the recursion can use the new a^8 is
therefore 15 cycles, against a limit of 16. It splits into phase error 4,
step 1, integration 1, table lookup and correction 6, radius scaling 2 and
load 1. The recursion takes a^8 straight from the lookup's last register in
the load cycle, while the other stages read the next set, so the load costs no
cycle of its own beyond the write. The recursion reads a^8 from its
coefficient register without a further register, so the cycle after the load
is the first in which a pair can use it. On a gap cycle no pair uses either
set. A seed or retune goes through the same lookup, where no latency limit
applies.

Counted from the pair that started the round, with every cycle valid, the
first pair that each stage computes with the round's set is the 26th valid pair
after it at the zero, the 24th, 22nd and 20th at numerators 1 to 3, and the 18th
at the recursion, since each stage works on the pair at its operand position (0,
2, 4, 6 and 8) in cycle 15. Pairs 18 to 25 therefore mix the two sets, and the
26th is the first built with the new set at every stage. It leaves the tile 26
cycles after the starting pair. Each figure is one lower for every cycle of
the round (cycles 0 to 14) in which no pair advances, because the round runs on
the free clock.

STEP_MAX is 256 integrator units, which is one frequency-word LSB per update
(2 pi / 65536 rad, about 38 kHz at 2,496 MS/s). One round takes 15 cycles,
so the notch can move by at most 38 kHz every 11.1 ns, and it pulls in half
a monitor bin (128 words) in no less than 1.4 us. At mu = 0 nearly every step
clamps, but a single pair's error changes sign often, so the word moves back
and forth and the pull-in takes longer than that. Each increment of mu halves
the gain. A small gain (mu of about 8) is
needed for a deep notch, because a single pair gives a noisy error.

The RTL contains an assertion, outside synthesis, that counts the cycles
from the pair that started a round to the first cycle in which the recursion
holds a new a^8 while no load was pending, and fails above 16.

Tracking against loads
----------------------

A tracking update must never overtake a seed or retune that is still moving
through the pipeline. The section's load strobe comes in the cycle after the
issue (cycle 3 of a write), so a round whose load cycle is the issue cycle
still loads its set. From the load strobe until the marked pair reaches the
phase detector (the ``switch_out`` cycle), tracking is not allowed: an open
round is dropped, a lookup in flight for it is aborted, and the integrator
holds. At ``switch_out`` the integrator takes the loaded word, and the first
valid pair after the marked pair starts the next round. Tracking is not allowed
in the ``switch_out`` cycle itself, because the section is still busy then.

Mixed-set transient
-------------------

A tracking load changes every stage at once, so the pairs between the input
register and the recursion (at most nine pairs, 18 samples) are built partly
with the old set and partly with the new one. The two sets differ by one
step, so a^k turns by at most k x 2 pi / 65536 rad. The change of each stage
times its operand bound (max|x| for the zero, 2 max|x| after it) and the gain
of the stages behind it (at most 8, 4 and 2) add up to 32 steps of max|x|, and
a^8 against y adds 16 more. One sample's error in y is therefore at most
48 x 2 pi / 65536 x max|x| = 0.0046 max|x|. The 18 samples fall on eight
chains of the recursion, at most three on one chain, so the transient is at
most 0.014 max|x| (-37 dB of the input's peak) and decays by r^8 every four
cycles.

Clock gates
-----------

Apart from the datapath, most of the section's registers load in only a few
cycles of a tracking round, and in reset. They run on thirteen more gates of
the free clock, each an ``nbic_clock_gate`` with ``scan_en`` as its test
enable, so every gate is open in scan shift. A gate opens in every cycle in
which one of its registers may load and while ``rst_n`` is low. Each register
keeps its own load condition behind the gate, so no register holds a different
value in any cycle. The flop counts are those of synthesis.

======================== ============================================ ===================================== =====
gate                     registers                                    open when                             flops
======================== ============================================ ===================================== =====
u_coeff.u_stage_gate     stage registers of every stage               a^8 presented, marker loads, reset    960
u_coeff.u_next_gate      next set                                     c or any a presented, reset           160
u_track.u_capture_gate   c_held_re, c_held_im, rr, ii, ir, ri          take                                  128
u_track.u_pair_gate      p_re, p_im                                   stage_valid[0]                        34
u_track.u_product_gate   product_words_q                              stage_valid[1]                        128
u_track.u_step_gate      error, step, integrator                      stage_valid[4:2], switch_out, reset   60
u_lookup.u_issue_gate    issue state, held frequency, table address   launch, issuing, reset                46
u_lookup.u_table_gate    sine, cosine, slope, table_index             address_valid                         43
u_lookup.u_unit_gate     c_re, c_im, radius digits, unit_index        table_valid                           83
u_lookup.u_product_gate  product_re_q, product_im_q, product_index    unit_valid                            130
u_lookup.u_scaled_gate   a_re, a_im, a_index                          product_valid                         34
u_radius.u_gate          every register                               start to done, after_reset, reset     124
u_sequencer.u_gate       every register                               load, busy, reset                     55
======================== ============================================ ===================================== =====

Two enables are wider than the loads behind them. The tracking load and the
writes into the next set wait for ``abort``, which comes late in the cycle
from the sequencer and the tracking loop, and a gate's enable has less of the
cycle than its registers' inputs because the gate sits higher in the clock
tree. The stage gate therefore opens whenever the lookup presents a^8
(``a_ready`` with ``a_index`` 3), and the next-set gate whenever it presents
any value (``c_ready`` or ``a_ready``). An aborted value costs one open cycle
and loads nothing.

The radius squares have no reset and follow the operand a cycle later. A
reset clears the operand, so the radius gate also opens in the cycle after it
(``after_reset``), which keeps the squares exact after a one-cycle reset.

The tracking loop's round control and the lookup's valid bits change in most
cycles of a round and drive the enables, so they stay on the free clock.

Size and timing
---------------

We synthesize the tile at ``NOTCHES = 1`` with the project's synthesis run at
the slow corner. The run recovers area until the clock is met with almost
nothing to spare, so its slack at 741 ps says little about the margin. We
therefore also run it at 681 ps, and a build that meets 681 ps has about
60 ps of margin at 741 ps. The report's own worst slack counts every
register's fan-out before any buffering, so it reads lower than the estimate
of the layout, and placement is the check that follows.

================ ======= ========= ================== ================== ===========
build            cells   registers estimate at 741 ps estimate at 681 ps worst slack
================ ======= ========= ================== ================== ===========
earlier pipeline 47,516  6,100     misses by 48 ps    misses by 77 ps    -158 ps
current pipeline 48,226  5,910     met, 4 ps spare    met, 2 ps spare    -83 ps
================ ======= ========= ================== ================== ===========

The changes behind the figures are these:

- The lookup's table stage took the choice between a seed's word and the
  tracked word, the address rounding, the table and the quadrant signs in one
  cycle. The address now has a register of its own, with one copy of the
  entry number per table.
- Each coefficient digit drove the rows of four products. With a copy per
  part it drives two, and the operands of the zero section and the
  numerators are copied the same way.
- The multiply-add's second stage had three levels of carry-save adders, the
  carry-propagate add and the saturation. The first stage now reduces 18 rows
  to three words, so the second has two levels, and the recursion saturates
  in its loop register instead.
- The scaling by r and the phase detector's products built full products in
  one cycle. The scaling is now in carry-save form with a separate rounding
  step, and the phase detector reads the output pair without a capture
  cycle, which pays for a separate step register before the integrator.
- Dropping the constant carry-save bits, three bits of the multiply-add
  width and the fourth carry-save word of each part pays for the copies, so
  the register count falls from 6,100 to 5,910.

The longest paths left are the first stages of the multiply-adds (Booth rows
and five levels of carry-save adders) and the lookup's correction. The power
meters of the tile are outside this section. These figures are estimates from
synthesis alone, before placement.

Verification
------------

``tests/notch/run_notch.py`` builds a stimulus of about 16,700 cycles (a
tone with noise, valid gaps at the front-end's rate, flushes, input stops,
seeds, superseded retunes, releases, tracking at the largest step and at
random gains, tracking switched off for one to three cycles in every step of
a lookup, and a reset in mid-traffic). It runs the model, writes the
inputs and expected outputs to a vector file, and runs
``tests/notch/tb_notch.sv`` in Verilator and in the four-state simulator.
The testbench compares every output bit in every cycle and repeats the
tracking-latency assertion from outside the design. It also compares the next
set with the model's in every cycle, because an aborted lookup that writes
into it is rewritten before any stage loads it, and it checks three internal
rules that no output shows. No Booth digit of a stage register sets
both its "one" and its "two" bit, because the multipliers take "one" first and
would hide it. The sequencer's launch frequency changes only in the edge of a
start and then equals the request, because the lookup reads it only after the
radius powers, by which time any later load has restarted the request. The
radius ``done`` lasts exactly one cycle, although the sequencer reads it only
while it waits for the powers. The
testbench also counts the open cycles of every clock gate after the first
reset. A gate that never opens, or that is open in more cycles than its limit
(well above its share in this stimulus and below that of its inverted
enable), fails the run, because a stuck or inverted enable is otherwise hidden
by the load conditions behind it. Every gate whose enable has a reset term,
the datapath's among them, must also be open in every reset cycle, because
the registers behind it reset synchronously and are rewritten before this
stimulus reads them. The four-state simulator
command is taken from ``FOUR_STATE_SIM``, and a run without it fails.

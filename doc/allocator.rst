Notch allocator
===============

The allocator places the tiles' notches on the strongest carriers that the spectral monitor finds.
It works in rounds, one per completed accumulation. In each round it reads the notches of the
accumulation's chain, reads the 256 bins, and then makes at most one change per notch it owns plus
at most one seed. It never writes a notch that software owns, and the tile refuses such a write in
any case. Software sets the allocator up through ``ALLOC_CFG`` and ``ALLOC_THRESH`` and watches it
through ``ALLOC_STATUS`` (*Control*).

Bins and frequency words
------------------------

The monitor delivers bins in natural order (*Spectral monitor*). Bin ``k`` holds the power at
``k/256`` of the chain's sample rate, and bins 128 to 255 are the negative frequencies
``(k - 256)/256``. A tone ``exp(j 2 pi F n / 65536)`` therefore peaks at bin ``F/256``, which is the
sign convention of the notch's frequency word. The allocator seeds and retunes with ``F = 256 k``
and takes the bin of a running notch as ``k = (F + 128) >> 8`` modulo 256, so half a bin rounds
up. For example, on a chain of 2,496 MS/s a carrier 39 MHz above the channel centre peaks at bin 4 and is seeded with
F = 0x0400, and one 39 MHz below it peaks at bin 252 and is seeded with F = 0xFC00.

Round
-----

A round starts when ``acc_ready`` is high, ``acc_count`` differs from the count of the previous
round and ``ALLOC_CFG.enable`` is 1. The round takes the chain from ``acc_chain`` and goes through
these steps:

#. Read ``TILE_INFO`` of that tile, and ``NOTCH_STATUS`` and ``NOTCH_DEPTH`` of each notch that
   ``TILE_INFO.NOTCHES`` reports (at most two). The enable and owner bits are read again in every
   round, so a change by software is always seen.
#. Raise ``reading``, so the monitor keeps the accumulation, and read bins 0 to 255.
#. Decide for each notch that the allocator owns, and write the result.
#. Seed the lowest free notch with the new peak, if there is one.

A round reads five registers and 256 bins and writes at most two registers, which takes about 300
cycles when the bin port grants every cycle. That is well within one burst (about 1,100 cycles),
so the allocator keeps up even with an accumulation of one burst.

Peak search
~~~~~~~~~~~

A bin counts only when its value is above ``ALLOC_THRESH``. A bin is inside the guard of a notch
when the notch is enabled, whoever owns it, and the ring distance between the bin and the notch's
bin is at most ``guard``. The search finds:

* the new peak, which is the largest bin that is inside no guard;
* for each notch, its local peak, which is the largest bin inside that notch's guard.

When two bins are equal the lower index wins.

Decisions
~~~~~~~~~

For a notch that is enabled and owned by the allocator, in this order:

#. Release when the depth reading is valid (not 0xFFFFFFFF) and the two powers are close, that is
   when the input power field is at most the output power field or exceeds it by less than
   ``16 x margin``.
   The write is ``NOTCH_CTRL = 0``.
#. Otherwise retune when the notch has a local peak whose ring distance from the notch's bin is
   more than ``retune`` bins. The write is ``NOTCH_CTRL`` with enable 1, the local peak's F, and
   the track enable and gain from ``ALLOC_CFG``.

After both notches, the new peak seeds the lowest notch that was free when the round read it, with
the same fields as a retune. A notch released in this round is free for the next round.
The round uses the tile's own notch count from ``TILE_INFO``, so with one notch per tile that
software has seeded, the round still reports its new peak in ``ALLOC_STATUS`` but writes nothing,
and counts neither a seed nor a refusal.

The power fields are 16-bit floating-point values whose upper six bits are the exponent, so a
difference of 1,024 is a factor of two. A ``margin`` of 64 releases a notch whose depth is less than
3 dB. Because the tile returns 0xFFFFFFFF from a seed or retune until a full window after the
switch has ended, a notch is never released on a reading taken before it was placed.

Refusals
~~~~~~~~

The tile answers a write with ``ctl_rdata = 1`` when software took the notch between the
allocator's read and its write. The allocator counts the refusal and moves on. The next round reads
the notch again and leaves it alone.

Freeze and MBIST
----------------

``freeze`` is registered on its way in, so the allocator sees it one cycle after it rises. It then
abandons its round, issues no new transfer, waits for the tile transfer in flight and for every bin
read it was granted, drops ``reading`` and then raises ``frozen``. A transfer that the round issues
in the cycle in which it sees ``freeze`` is waited for like any other. When ``freeze`` falls it records ``acc_count``, so the next round starts only on an
accumulation that completes after MBIST. The monitor restarts its accumulation when MBIST ends, so
that accumulation is a full one.

Pipeline
--------

The allocator is placed in the south strip and must close 741 ps there with room for the wires, so
no step of it holds more than a byte-wide compare or subtract. The sequencer is one-hot. The
monitor's ``acc_ready``, ``acc_chain`` and ``acc_count`` and the ``freeze`` input are registered
on the way in, and a round begins three cycles after ``acc_ready`` rises.

A bin goes through four registered stages. Stage 1 holds the returned word, stage 2 the threshold
test by bytes and the ring offsets to each notch, and stage 3 the joined threshold test and the
guard hits. The running peaks are loaded from stage 4. A 32-bit compare against the running peak
does not fit the loop, so the bin is compared a cycle ahead, while it is in stage 3, both with each
running peak and with the bin then in stage 4. If that bin was taken, it is the running peak when
the new bin reaches stage 4, and the second compare applies. For example, with bins of 9, 7 and 8
in a row, the 7 is compared with the peak before the 9 and with the 9, and since the 9 was taken
only the second result counts.

The release term (the power gap taken a byte at a time, then the margin test) and the retune term
(the ring distance, then the retune test) each take a further two or three registered steps, and
the round waits until they have settled behind the last bin before it decides.

Disabling
---------

When ``ALLOC_CFG.enable`` falls, the allocator finishes its round and then releases every notch it
owns on all eight tiles. This is the way for software to take a notch back from the allocator.
``ALLOC_STATUS`` shows the sweep as pending until it has ended.

Clock gates
-----------

Most of the allocator's registers change only in a round, so two groups of
them run on gated copies of ``clk``. Each gate is an ``nbic_clock_gate``
with ``scan_en`` as its test enable, so every gate is open in scan shift and
every chain shifts through it. In capture ``scan_en`` is low and a gated flop
captures only when its gate's enable is high. A gate opens in every cycle in
which one of its registers may load, and each register keeps its own load
condition behind the gate, so no register holds a different value in any cycle
than it would on the free clock. The flop counts are those of the RTL.

================= ============================================= ============================================ =====
gate              registers                                     open when                                    flops
================= ============================================= ============================================ =====
u_record_gate     peak_bin, peak_power, local_bin, local_power  ``stage4_valid`` and ``stage4_above``        120
u_sequence_gate   every register of the round sequencer:        reset, any step but IDLE, ``sweep_pending``, 209
                  the step, the tile and bin requests, the      ``round_due``, ``tb_req``, ``tb_ack``,
                  write fields, the counts, the notch records   ``bin_req``, ``freeze_q``, a change of
                  read from the tile and the status fields      ``ALLOC_CFG.enable``
================= ============================================= ============================================ =====

A peak record loads only on a take, and every take needs a valid bin over the
threshold in stage 4, which is the record gate's enable. The take also needs
the guard hits and the compare of the cycle before, which is too deep a term for
a gate's enable, so the records keep their takes as load conditions. The records
have no reset, and ``peak_found`` and ``local_found`` tell whether they hold
anything. A reset clears ``stage4_valid``, so the gate stays shut after the
first edge of a reset.

In IDLE the round sequencer's registers change only to start a sweep or a round,
to drop a tile request or take its acknowledge, to count a bin grant, to take a
freeze, or to note a change of the enable bit (which sets the pending sweep).
The sequence gate's enable is the OR of exactly these terms, and outside IDLE it
is always open. A step register that is not one-hot counts as outside IDLE and
returns to IDLE. The gate is open through reset, since most of these registers
reset.

A few registers stay on the free clock:

* ``freeze_q``, ``acc_ready_q``, ``acc_chain_q``, ``acc_count_q`` and
  ``round_due`` follow their inputs in every cycle, and ``freeze_q`` and
  ``round_due`` drive the sequence enable.
* The four bin stages and the release and retune terms load in every cycle from
  the bin read data, ``ALLOC_THRESH``, ``ALLOC_CFG`` and the notch records. The
  read data changes with every read of a bin bank, software's included, and
  software can write the registers at any time, so these stages move between
  rounds and a gate would change what they hold.
* ``peak_found``, ``peak_took``, ``local_found`` and ``local_took`` clear in
  every IDLE cycle and follow the takes in every other cycle, which neither
  enable covers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and synchronous reset
   * - ``scan_en``
     - in
     - test enable of the allocator's clock gates, high in scan shift
   * - ``alloc_cfg[31:0]``, ``alloc_thresh[31:0]``
     - in
     - register values
   * - ``alloc_status[31:0]``
     - out
     - status register value
   * - ``freeze``
     - in
     - stop for MBIST
   * - ``frozen``
     - out
     - idle and holding
   * - ``acc_ready``, ``acc_chain[2:0]``, ``acc_count[15:0]``
     - in
     - completed accumulation from the monitor
   * - ``bin_req``, ``bin_addr[7:0]``
     - out
     - bin read request, held until granted
   * - ``bin_gnt``
     - in
     - the request is taken in this cycle
   * - ``bin_rdata[31:0]``, ``bin_rvalid``
     - in
     - read data, in grant order
   * - ``reading``
     - out
     - the completed accumulation must be kept
   * - ``tb_req``, ``tb_write``, ``tb_tile[2:0]``, ``tb_addr[6:0]``, ``tb_wdata[31:0]``
     - out
     - tile bus transfer, ``tb_req`` is a one-cycle strobe
   * - ``tb_ack``, ``tb_rdata[31:0]``
     - in
     - end of the transfer, one at a time

Registers
---------

.. list-table:: ``ALLOC_CFG``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - enable
     - run rounds
   * - 1
     - track
     - track enable written with a seed or retune
   * - 5:2
     - mu
     - loop gain shift written with a seed or retune
   * - 9:6
     - guard
     - guard around an enabled notch, in bins (0 to 15)
   * - 12:10
     - retune
     - distance in bins that a local peak must exceed for a retune (0 to 7)
   * - 20:13
     - margin
     - release when the powers differ by less than ``16 x margin`` in float units
   * - 31:21
     - (none)
     - read back as written, ignored by the allocator

We suggest 0x00080513 to start: enable, tracking on, gain shift 4, guard 4, retune beyond one bin,
and release below 3 dB.

``ALLOC_THRESH`` is the bin value, in the monitor's units after its power shift, that a peak must
exceed.

.. list-table:: ``ALLOC_STATUS``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - busy, a round or sweep is in progress
   * - 1
     - frozen
   * - 2
     - the last round found a new peak
   * - 5:3
     - chain of the last round
   * - 6
     - waiting for an accumulation after MBIST
   * - 7
     - release sweep pending
   * - 11:8
     - seeds written, modulo 16
   * - 15:12
     - retunes written, modulo 16
   * - 19:16
     - releases written, modulo 16
   * - 23:20
     - writes refused by a tile, modulo 16
   * - 31:24
     - bin of the last round's new peak (0 when none was found)

Model and tests
---------------

``model/allocator.py`` gives the writes of one round from the configuration, the tile's registers
and the bins, in the order that the RTL issues them. ``tests/cases/gen_allocator.py`` draws random
rounds (free, software-owned and allocator-owned notches, invalid, close, deep and boundary depth
readings, peaks inside and outside the guards, equal bins, refusals, tiles with 0, 1, 2 or 5
notches) and writes them with the model's writes and status. ``tests/test/allocator_tb.sv`` plays
each round to the RTL with random bin grants and checks every write and the status word. In about
one round in seven it raises ``freeze`` during the bin read and checks that the allocator freezes,
that it does not act on the old accumulation after ``freeze`` falls, and that the round then runs
in full on the next one. Before the first round it runs a release sweep over software's notches
alone, which reads every status and writes nothing, and it ends with a release sweep over its own.
The notch count must change only while a round reads the tile's registers, or at the round's start.

The bench also watches both gated clocks, because the load conditions behind
the gates would hide a stuck or inverted enable. The record clock must not pulse
unless a bin over the threshold returned four edges earlier. The sequence clock
must not pulse while the allocator is idle as seen at its ports, that is with no
round, sweep or freeze under way, no tile or bin request or acknowledge out,
``freeze`` and the enable bit unchanged since the last edge, and no new
accumulation count. A run fails when either clock was checked shut in fewer than
1,000 edges or never seen open. Each run takes 200 rounds, and the bench
passes in Verilator and in the four-state simulator for seeds 1 to 6.

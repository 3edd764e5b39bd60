Tile
====

Each receive chain has its own ``nbic_tile``. The tile takes two complex samples
a cycle on its south side, runs them through ``NOTCHES`` cascaded notch sections
(2 as planned, 1 accepted) and sends them out on its north side. Beside the
datapath it holds the notch registers with their owner bits, two power meters per
section, and the port of the tile control bus. The tile has one clock,
``core_clk``, and no crossing. The top registers each chain's samples near the
pins before they reach the tile (see `Sample distribution`_).

Samples
-------

A sample pair is one 48-bit word ``{Q1, I1, Q0, I0}``. Each field is a 12-bit
two's-complement value, and sample 0 (bits 23:0) is the earlier one. The tile
works on pairs only and never splits one.

The datapath is a chain of registers:

#. the input register, which takes ``din`` and ``din_valid`` every cycle and
   forces the word to zero when ``din_valid`` is low,
#. the notch sections, each 12 pairs deep (see *Notch section*),
#. the output register, which drives ``dout`` and ``dout_valid``.

The sections advance only in cycles in which the sample enable is high, that is
in cycles in which the input register holds a valid pair or the tile is flushing.
Latency is therefore fixed in pairs, not in cycles. We count it as
``D = 12 x NOTCHES`` pairs (24 as planned): pair ``n`` leaves on ``dout`` in the
cycle after the advance that takes pair ``n + D`` from the input register. With
every cycle valid, a pair appears on ``dout`` ``D + 2`` cycles after it was on
``din``, which is 26 cycles at ``NOTCHES = 2``. A released notch passes its input
with the same latency, so ``D`` never depends on how many notches are active.

``dout_valid`` is high for exactly one cycle per valid pair that leaves. In other
cycles ``dout`` must be ignored. It can change when an invalid pair leaves, in a
flush or after a reset.

Sample enable and clock gates
-----------------------------

The sample enable is the OR of the registered input valid and the flush state, and
it comes straight from flops. Every section gates its datapath clock with it
through one ``nbic_clock_gate``, whose test enable is ``scan_en``. The gate is
also open while the tile is in reset, so the gated flops see edges and reset even
when no sample arrives.

About 7.6% of the cycles carry no sample (2,496 MS/s delivered against
2,700 MS/s of capacity). In those cycles every datapath register holds, so each
look-ahead recursion still sees exactly the pair that it needs four pairs back.
The registers, the meters, the tracking loops and the bus port do not depend
on the sample enable, and a bus write in a gap cycle takes effect as in any
other cycle. Their rarely loaded registers sit behind gates of their own,
which open in every cycle in which those registers may load and in reset. The
section's gates are listed with the notch section.

The register file's gate opens while a request, its answer or its
acknowledge is in the pipeline, when a load is issued to a section, and in
reset. It holds the notch registers, the window length, the load hand-off and
``ctl_rdata``. The read data returns to zero in the cycle after each answer,
which is why the acknowledge cycle opens the gate too. Each meter's snapshot
has a gate that opens at the window end.

A few registers change rarely but stay on the free clock. The request register
and the answer word load the bus fields in every cycle, and the float
conversion of a depth reading follows the read select in every cycle. A gate
would need a new load condition for them and change what they hold between
requests. The running sums and the window count of a meter load in most
cycles.

A valid bit travels with every pair through the gated stages, and ``dout_valid``
is taken from it. A pair entering the first section while the input is idle is
a zero pair marked invalid. It moves the datapath on like a real pair but is never
counted by a meter, never used by a tracking loop and never leaves as valid.

Idle flush
----------

The front-end delivers 208 valid cycles in every 225, so even with all 17 empty
cycles of a frame in a row no gap within a reception is longer than 17 cycles.
When the registered input valid has been low for 32 consecutive cycles, the
reception has ended and the tile starts to flush. The first zero pair enters in
the 33rd consecutive cycle in which the registered input valid is low. It pushes one
invalid zero pair a cycle until every valid pair inside has left, then closes the
gates again. The tile knows when that is from a count of the valid pairs between
the input register and the output register. A valid pair arriving during a flush
simply enters in place of the next zero pair and ends the flush.

The drain is bounded. If the last valid pair of a reception is in the input
register in cycle ``t``, it leaves on ``dout`` no later than cycle ``t + 33 + D``.
At ``NOTCHES = 2`` that is at most 58 cycles after the pair was on ``din``: one
cycle into the input register, 32 idle cycles, and 24 flush advances with the
output register's cycle after the last.

Control bus
-----------

The control bus is a single-transfer register bus on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Port
     - Direction
     - Meaning
   * - ``ctl_req``
     - in
     - one-cycle request strobe
   * - ``ctl_write``
     - in
     - 1 for a write, valid with ``ctl_req``
   * - ``ctl_addr[7:0]``
     - in
     - bit 7 is the requester (0 software, 1 the notch allocator), bits 6:0 the
       word address, valid with ``ctl_req``
   * - ``ctl_wdata[31:0]``
     - in
     - write data, valid with ``ctl_req``
   * - ``ctl_ack``
     - out
     - one-cycle strobe exactly three cycles after ``ctl_req``
   * - ``ctl_rdata[31:0]``
     - out
     - with ``ctl_ack``, the read data or the write result (0 accepted, 1
       refused), and 0 in every other cycle

A requester issues no new request before it has seen the acknowledge of the last
one. The request is registered in the cycle after ``ctl_req`` (cycle 1), a write
takes effect at the end of cycle 1, and a read returns the values that the
registers and status bits hold in cycle 1. A read of a status bit in the same
cycle as an event therefore sees the state before that event.

Register map
------------

Word addresses are in ``ctl_addr[6:0]``. Notch ``n`` (0 or 1) has its block at
``0x10 + 8n``. Addresses that are not listed, and the block of a notch that
``NOTCHES`` leaves out, read 0 and ignore writes (the write is acknowledged with
0).

.. list-table::
   :header-rows: 1
   :widths: 11 17 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - TILE_INFO
     - RO
     - [7:0] ``NOTCHES``, [15:8] version 0x01, [31:16] 0x4E43
   * - 0x01
     - TILE_CTRL
     - RW
     - [4:0] K, meter window of 2^K valid samples. A value below 4 is written as 4
       and above 16 as 16. Reset 8.
   * - 0x02
     - TILE_STATUS
     - RO
     - [0] receiving (sample enable high, gates open), [1] flushing, the tile's
       flush state, which is also 1 in the cycle in which an arriving valid pair
       ends a flush
   * - 0x10+8n
     - NOTCH_CTRL(n)
     - RW
     - [0] enable, [1] track enable, [5:2] mu (loop gain shift), [31:16]
       frequency word F. Reset 0.
   * - 0x11+8n
     - NOTCH_RADIUS(n)
     - RW
     - [15:0] pole radius r, unsigned Q0.16. Reset 0xFD70 (0.99).
   * - 0x12+8n
     - NOTCH_STATUS(n)
     - RO
     - [0] enabled, [1] owner (1 = allocator), [2] switch pending, [3] depth
       valid, [31:16] current frequency word (tracked)
   * - 0x13+8n
     - NOTCH_DEPTH(n)
     - RO
     - [31:16] input power, [15:0] output power, each a 16-bit float, or
       0xFFFFFFFF while the reading is not valid

The frequency word F gives w = 2 pi F / 65536 radians per sample. A write to
TILE_CTRL restarts the window of every meter but leaves the readings as they are.

Owners, seeds and releases
--------------------------

A notch is free while it is disabled. Its owner bit reads 0 then, and both
requesters may write its registers. A write of NOTCH_CTRL with enable 1 to a free
notch is a seed, and the writer becomes the owner. While the notch is enabled,
only its owner may write NOTCH_CTRL and NOTCH_RADIUS. A write from the other
requester is refused: ``ctl_rdata`` is 1 with the acknowledge and nothing
changes. The control unit turns a refusal into an ERROR response on AHB and a
refusal code to the allocator. Reads are never refused.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - State and write
     - Result
     - Coefficients
   * - free, NOTCH_CTRL enable 1
     - seed, writer becomes owner
     - new set from F and r
   * - free, NOTCH_CTRL enable 0
     - fields stored, still free
     - unchanged (all zero)
   * - enabled, owner, enable 0
     - release, owner cleared
     - all zero
   * - enabled, owner, enable 1, F changed
     - retune
     - new set from F and r
   * - enabled, owner, enable 1, same F
     - track enable and mu updated
     - unchanged
   * - enabled, owner, NOTCH_RADIUS
     - r stored
     - used at the next seed or retune
   * - enabled, other requester
     - refused (rdata 1)
     - unchanged

"F changed" compares the written F with the F field of NOTCH_CTRL, not with the
tracked frequency. To pull a notch back to a value that tracking has left, its
owner can write a different F and then the wanted one.

A seed, retune or release becomes one load to the section, with enable, F and r
as the registers hold them when it is issued. The section switches the whole
coefficient set at one sample index. One load at a time is outstanding per
section. A further seed, retune or release is stored in the registers at once but
waits until the section has shown the previous load on its output, and is then
issued with the register values of that moment. NOTCH_STATUS shows switch pending
from the write until the section reports the new set on its output. With no
samples arriving the switch waits, and switch pending stays high.

Power meters and depth
----------------------

Every section has an input meter and an output meter. Each adds
I0^2 + Q0^2 + I1^2 + Q1^2 of every valid pair, the input meter before the
section and the output meter after it. A window is 2^K valid samples, which is
2^(K-1) valid pairs counted at the section output. Both sums cover the same
cycles, so in a steady stream the input sum covers the pairs that enter while the
window's pairs leave. The sums are 40 bits wide, enough for 2^16 samples at full
scale (2^16 x 2 x 2^22 = 2^39).

At the window end both sums are copied together into a snapshot, and a read of
NOTCH_DEPTH converts that snapshot into one 32-bit word. A reading therefore
never mixes two windows and never tears across transfers. A read whose cycle 1
is the window's last cycle gets the previous window.

The two powers are unsigned 16-bit floats ``{e[5:0], m[9:0]}``. A sum S of 0
gives 0. Otherwise, with p = floor(log2 S), the exponent e is p + 1 and m holds
the ten bits below the leading one, truncated, and zero-filled when p is below
10. For example, S = 1,000,000 has p = 19, e = 20 and m = 0x3A1, so the field is
0x53A1.

At every seed, retune and release the meters of that notch restart. The reading
turns invalid (0xFFFFFFFF) when the load is issued, and stays invalid until one
full window has ended that started with the first output pair built wholly with
the new set (the section marks it with ``switch_out``). The allocator can thus
never release a notch on a window measured before its seed. After reset every
notch is released and its first window counts.

Meter pipeline
--------------

The pair power at each section boundary takes two registers. The first holds
I^2 + Q^2 of each sample of the pair, and the second their sum, which is forced to
zero for an invalid pair. A meter therefore adds the power in every cycle and
uses the valid bit only to count pairs. The power at the boundary between two
sections serves as the output power of the first and the input power of the
second.

Each 40-bit sum adds the power to its low 25 bits, and the carry out of that
adder selects either the high 15 bits or their increment, which is formed in
parallel. Whether a sum starts again in a cycle (restart, TILE_CTRL write or
reset) is decided one cycle ahead. The register block hands each meter the load
and the TILE_CTRL write a cycle early, and the meter keeps its own copies of
them and one start flag for each sum and for the pair count. The start flags are
also set by reset, so the sums and the count need no reset of their own, and the
40-bit adders see no control logic ahead of them. The snapshots have no reset
either, because a reading is only shown once a full window has set depth valid.

The float conversion of a depth read has two stages, which fit the cycles
between the request and the acknowledge. The first finds the byte that holds the
leading one and keeps it with the ten bits below it. The second finds the
leading one inside that byte and cuts out the mantissa. In the example above,
S = 1,000,000 has its leading one in byte 2 (bits 23:16), at offset 3.

Reset
-----

``core_rst_n`` is synchronous and active low, and comes from the top through its
reset pipeline. It clears the input and output valid bits, the flush state and
its counters, every notch register (to the values in the map), the owner bits,
the outstanding loads, the meters and their readings, and the bus pipeline. The
clock gates are open throughout, so each section resets its own datapath and
tracking loop in the same cycles. Registers that hold only sample data have no
reset, and nothing reads them until a valid pair has replaced them.

The tile registers ``core_rst_n`` once at its south edge and then copies it into
one register per unit: each notch section, each meter with its pair power, the
register file, and the shell (input and output registers, flush state and the
last pair power). Every reset path inside the tile therefore starts at a flop
near its unit, and none is longer than a plain register-to-register hop. The
copies are kept as separate registers in synthesis. The logic sees a change of
``core_rst_n`` two cycles after the port, and below "in reset" means those
delayed cycles.

The minimum length of ``core_rst_n`` at the tile is two cycles, because the
reset pipeline passes the pulse unchanged and each section needs two (*Notch
section*, Datapath pipeline). Outputs are known from the third cycle after the port first shows
the reset. The unit test resets the tile for one cycle in mid-traffic and after
a start from unknown state.

A request is ignored while the tile is in reset. A transfer whose request cycle
or either of the next two cycles falls in reset gets no acknowledge, and whatever
it wrote is cleared by the reset. A transfer whose acknowledge cycle is the first
cycle of reset is acknowledged, and its write is then cleared. The top issues
no request for 16 cycles after its core reset ends, and the tile's logic leaves
reset four cycles after the top.

Sample distribution
-------------------

``nbic_sample_dist`` sits in the top's south strip. For each chain it registers
``din`` and ``din_valid`` near the chain's pins and forwards them to the tile
above. The tile reset is the top's core reset delayed by four flops in all. Two
are in the strip, the second with one copy per chain that drives the tile's
``core_rst_n``, and two are inside the tile. Each chain's input valid register
resets with a copy that passes through two more flops beside it, so it sees the
reset in exactly the cycles that the tile's logic does. Neither side then takes
samples while the other is in reset. A sample that reaches the top's register
in the last cycle before the reset pipeline asserts is dropped by the tile,
which is already in reset.

The same input registers feed the selection tree for the spectral monitor. Three
registered levels of 2-to-1 multiplexers pick chain ``chain_sel[2:0]`` and bring
its pairs to ``sel_data[47:0]`` and ``sel_valid``, three cycles after the input
registers. Each level uses the select bit of the cycle in which the pair entered
the tree, so a change of ``chain_sel`` takes effect on one pair boundary. The tree
converges in the middle of the strip, so a pair travels at most half the die
width. The top's ``dout`` ports come straight from the tiles' output registers.

The monitor gets the same ``chain_sel`` in the same cycle and arms its capture
again a fixed number of cycles after a change (*Monitor*). The last pair of the
old chain leaves ``sel_data`` two cycles after the change and the first pair of
the new chain three cycles after it, so the tree's depth must stay below that
re-arm delay. A further tree level, or a register on ``chain_sel`` in front of
the tree alone, adds one cycle to this count and must be checked against it.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Port
     - Direction
     - Meaning
   * - ``din[7:0][47:0]``, ``din_valid[7:0]``
     - in
     - the sample pins of the eight chains
   * - ``tile_din[7:0][47:0]``, ``tile_din_valid[7:0]``
     - out
     - registered samples to each tile
   * - ``tile_rst_n[7:0]``
     - out
     - the core reset of each tile, two cycles late
   * - ``chain_sel[2:0]``
     - in
     - the chain to bring to the monitor
   * - ``sel_data[47:0]``, ``sel_valid``
     - out
     - the selected chain's pairs

Unit test
---------

``tests/tile/run_tile.py`` drives the tile and ``model/tile.py`` with the same
vectors and compares every output pair and every acknowledge and read word in
every cycle after reset. It runs each scenario at both values of ``NOTCHES``, in
Verilator and in the four-state simulator, and prints ``TILE UNIT PASS`` only when
all of them pass and each has exercised what it is meant to. The four-state
command comes from ``FOUR_STATE_SIM``, which the tool setup defines, and the run
fails when it is missing. The testbench also checks three things that no output
shows. The register file's clock gate must be shut in every cycle that is not
within three cycles of a request or a reset and has no load issued, and must
open at least once. Each meter's snapshot gate must stay shut for seven cycles
after it opens, since a window is at least eight pairs. The radius squares of
the first section must equal the products of the operand of the cycle before,
also right after a one-cycle reset. A second bench, ``tb_sample_dist.sv``, checks the
input registers, the reset delay and the selection tree against a reference
history with random chain changes and resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Scenario
     - What it drives
   * - passthrough
     - released notches at full rate and at the front-end's 92.44% rate
   * - seeds
     - seeds from both requesters, a retune, a mu update and releases, with a
       tone and status and depth reads
   * - frontend
     - random 92.44% valid patterns with random stops around 32 idle cycles,
       and writes forced into gap cycles
   * - owners
     - random writes of both requesters to both notches, with refusals
   * - depth
     - depth reads by both requesters in the cycles around window ends, at
       K = 8, 4 and 5
   * - resets
     - resets in mid-traffic at the minimum length, with transfers in flight and
       requests during the reset
   * - xprop
     - ``din_valid`` low through reset and long after, with unknown idle inputs,
       checking that ``dout_valid``, ``ctl_ack`` and ``ctl_rdata`` are never
       unknown from the third cycle after the reset starts

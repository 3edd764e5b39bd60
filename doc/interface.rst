Interface
=========

``nbic_top`` takes eight streams of complex samples, two samples per core cycle
each, removes narrowband carriers from them in eight tiles and returns them in
the same order and format with a fixed latency in samples. Software configures
and watches the block over 32-bit AHB-Lite, and the tester reaches it through an
IEEE 1149.1 TAP and 36 scan chains. The tile ``nbic_tile`` is hardened on its
own, so its ports and registers are given here as well.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 7 6 12 16 33

   * - Port
     - Width
     - Dir
     - Clock
     - Edge of the die
     - Function
   * - ``din0`` .. ``din7``
     - 48
     - in
     - ``core_clk``
     - south, under tile k
     - sample pair of chain k
   * - ``din0_valid`` .. ``din7_valid``
     - 1
     - in
     - ``core_clk``
     - south, under tile k
     - ``din`` of that chain holds a pair in this cycle
   * - ``dout0`` .. ``dout7``
     - 48
     - out
     - ``core_clk``
     - north, over tile k
     - output pair of chain k
   * - ``dout0_valid`` .. ``dout7_valid``
     - 1
     - out
     - ``core_clk``
     - north, over tile k
     - high for one cycle per output pair
   * - ``core_clk``
     - 1
     - in
     -
     - south, centre
     - core clock, 741 ps (10 ns in scan shift)
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - south, centre
     - core domain reset, active low
   * - ``ahb_clk``
     - 1
     - in
     -
     - west
     - fabric clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``ahb_rst_n``
     - 1
     - in
     - asynchronous
     - west
     - fabric reset, active low
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     -
     - in
     - ``ahb_clk``
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     -
     - out
     - ``ahb_clk``
     - west
     - AHB-Lite slave outputs, all from registers
   * - ``tck``
     - 1
     - in
     -
     - west
     - test clock, 20 ns, asynchronous
   * - ``trst_n``
     - 1
     - in
     - asynchronous
     - west
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - 1
     - in
     - ``tck`` rising
     - west
     - TAP inputs
   * - ``tdo``
     - 1
     - out
     - ``tck`` falling
     - west
     - TAP output, 0 outside Shift-IR and Shift-DR
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 36
     - in, out
     - ``core_clk``
     - south under tile k for bits 4k+3 .. 4k, west for 35 .. 32
     - scan chains
   * - ``scan_en``
     - 1
     - in
     - ``core_clk``
     - south, centre
     - scan shift enable and test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - south, centre
     - test clocking and reset bypass

The port budgets and their derivation are in *Timing constraints*.

Samples
-------

A pair is one 48-bit word ``{Q1, I1, Q0, I0}``. Each field is a 12-bit
two's-complement value, and sample 0 (bits 23:0) is the earlier one. For
example, sample 0 = 5 - 3j followed by sample 1 = -1 + 2j is the word
0x002FFFFFD005, with ``I0`` in bits 11:0 and ``Q1`` in bits 47:36. Output pairs
have the same format.

Valid rules
~~~~~~~~~~~

Each chain is sampled at every rising edge of ``core_clk``. When ``dinK_valid``
is high the pair on ``dinK`` is taken, and when it is low ``dinK`` is ignored
and may be unknown. There is no back-pressure. Every pair taken leaves once, in
order and whole, and ``doutK_valid`` is high for exactly the one cycle in which
it is on ``doutK``. In other cycles ``doutK`` must be ignored. It can change
when an invalid pair leaves, in a flush or after a reset. The eight chains are independent, and each may have any pattern of
valid cycles.

Latency
~~~~~~~

The latency is fixed in pairs, not in cycles, because the notch datapath moves
only when a pair arrives. With ``D = 12 x NOTCHES`` pairs, pair ``n`` of a
chain leaves on ``doutK`` three cycles after pair ``n + D`` was on ``dinK``.

.. list-table::
   :header-rows: 1

   * - ``NOTCHES``
     - Latency in pairs
     - Latency in samples
     - Cycles from ``din`` to ``dout`` with every cycle valid
   * - 1
     - 12
     - 24
     - 15
   * - 2
     - 24
     - 48
     - 27

A released notch passes its input with the same latency, so the latency never
depends on how many notches are active. The tile's share of these figures and
the section's pipeline are in *Tile*, section Samples, and *Notch section*,
section Datapath pipeline.

Flush
~~~~~

When ``dinK_valid`` has been low for 32 consecutive cycles, tile K takes the
reception as ended and pushes invalid zero pairs through its sections until
every valid pair has left. The first zero pair enters in the 33rd consecutive
cycle in which the tile's registered input valid is low. The last pair of a reception, on ``dinK`` in cycle
``t``, therefore leaves no later than cycle ``t + 35 + D``, which is 47 cycles
at ``NOTCHES = 1`` and 59 at ``NOTCHES = 2``. A valid pair that arrives during
the flush takes the place of the next zero pair and ends it.

The front-end delivers 208 valid cycles in every 225, so no gap inside a
reception is longer than 17 cycles. A gap of 32 cycles or more inside a stream
is still handled, but the notches then filter the samples after it against
zero samples instead of the real ones before it.

Throughput
~~~~~~~~~~

Each chain takes one pair per cycle, 2 samples per cycle or 2.7 GS/s, and the
block 16 samples per cycle. The bench measures this from the first output pair
to the last with every valid held high, where it must be at least 16.

AHB-Lite
--------

The slave decodes ``haddr[12:0]``, so the block answers an 8 KiB window that
``hsel`` selects and repeats through the rest of it. An address phase is taken
when ``hsel``, ``hready`` and ``htrans[1]`` are high. Only single 32-bit word
transfers are carried out. NONSEQ and SEQ are treated alike, so a burst is
carried out beat by beat, each beat with its own wait states. ``hburst`` and
``hprot`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - word read or write of ``ID`` or ``RESET_STATUS``
     - OKAY, no wait state
   * - word read or write of any other mapped address
     - wait states, then OKAY or ERROR as below
   * - ``htrans`` IDLE or BUSY
     - OKAY, no wait state, nothing accessed
   * - ``hsize`` other than word, or ``haddr[1:0]`` not 0
     - ERROR, nothing accessed
   * - address outside every window
     - ERROR, nothing accessed
   * - any core-side address while ``RESET_STATUS.bridge_ready`` is 0
     - ERROR, nothing accessed
   * - core-side access that is waiting when the core reset asserts
     - ERROR
   * - write to the bin window
     - ERROR
   * - bin read without the software lock, without a completed accumulation or
       during MBIST
     - ERROR
   * - tile write refused by the tile (owner rule)
     - ERROR, nothing changed

ERROR takes two cycles, ``hreadyout`` low with ``hresp`` high and then both
high. Writes to read-only registers and to unused words of the top and tile
windows are ignored with OKAY, and unused words read 0.

An access to any other register that is not refused in its address phase
crosses into the core clock and back, one at a time, so its wait states depend
on the phase of the two clocks (see *Control*, section AHB-Lite transfers, for
measured counts). A tile access can also wait behind one transfer of the
allocator on the same tile, and a bin read behind at most four open reads of the
allocator. No
access waits without bound.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Byte address
     - Window
     - Access
   * - 0x0000 .. 0x00FF
     - top registers
     - as the table below
   * - 0x0400 .. 0x07FF
     - bin ``b`` at 0x0400 + 4b
     - read only, under the software lock
   * - 0x1000 + 0x200t + 4r
     - tile ``t`` (0 .. 7), word ``r`` (0 .. 127)
     - as the tile register map
   * - 0x0100 .. 0x03FF, 0x0800 .. 0x0FFF
     - none
     - ERROR

Top registers
~~~~~~~~~~~~~

``ID`` and ``RESET_STATUS`` are held on the fabric side and answer while the
core is in reset. The others are on the core clock and reset with the core.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 52 15

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4E42, [15:8] version 0x01, [7:0] number of tiles 8
     - 0x4E420108
   * - 0x004
     - ``RESET_STATUS``
     - RO
     - [0] ``core_ready``, the core domain is out of reset. [1] ``bridge_ready``,
       core-side accesses are accepted.
     - 0x00000000
   * - 0x010
     - ``MON_CTRL``
     - RW
     - [0] ``mon_enable``, [3:1] ``chain_sel``, [7:4] ``acc_log2`` (m, a write
       above 8 is stored as 8), [12:8] ``power_shift``
     - 0x00000E40
   * - 0x014
     - ``MON_STATUS``
     - RO
     - [0] ``acc_ready``, [3:1] ``acc_chain``, [4] monitor busy, [31:16]
       ``acc_count``
     - 0x00000000
   * - 0x018
     - ``BIN_LOCK``
     - RW
     - [0] ``bin_hold``, the software lock
     - 0x00000000
   * - 0x020
     - ``ALLOC_CFG``
     - RW
     - allocator configuration (*Notch allocator*, section Registers)
     - 0x00000000
   * - 0x024
     - ``ALLOC_THRESH``
     - RW
     - bin value that a peak must exceed
     - 0x00000000
   * - 0x028
     - ``ALLOC_STATUS``
     - RO
     - allocator status (*Notch allocator*, section Registers)
     - 0x00000000
   * - 0x030
     - ``MBIST_STATUS``
     - RO
     - [0] ``mbist_active``, a March run is in progress
     - 0x00000000

Bits not listed read 0. ``RESET_STATUS`` reads 0x3 in normal operation. The
reset value of ``MON_CTRL`` leaves the monitor off, on chain 0, with m = 4 and a
shift of 14. An accumulation of 2^m bursts cannot saturate while
``acc_log2 <= power_shift + 2`` (see *Spectral monitor*, section Power and
accumulation). ``acc_log2`` and ``power_shift`` take effect at the first burst
of the next accumulation.

Bin window
~~~~~~~~~~

A read of 0x0400 + 4b returns bin ``b`` of the completed accumulation, whose
chain ``MON_STATUS.acc_chain`` gives. Bin ``b`` holds the power at ``b/256`` of
the chain's sample rate, and bins 128 to 255 are the negative frequencies. The
read gets OKAY only when ``BIN_LOCK.bin_hold`` is 1, ``MON_STATUS.acc_ready`` is
1 and no March run is in progress, all three when the read reaches the core
side. A read that is still waiting for the bin port when ``acc_ready`` falls or
a March run starts gets ERROR.

Software reads a spectrum this way:

#. write 1 to ``BIN_LOCK``,
#. poll ``MON_STATUS`` until ``acc_ready`` is 1 and note ``acc_chain``,
#. read the 256 bins,
#. write 0 to ``BIN_LOCK``.

The 256 words then all come from one accumulation.

Tile windows
~~~~~~~~~~~~

An access to 0x1000 + 0x200t + 4r becomes one transfer on tile ``t``'s control
bus with the software requester bit and word address ``r``. For example,
``NOTCH_CTRL(0)`` of tile 2 is at 0x1440 and ``NOTCH_DEPTH(1)`` of tile 7 at
0x1E6C. A read returns the tile's word with OKAY, including the 0xFFFFFFFF of
an invalid depth reading. A write gets OKAY when the tile accepts it and ERROR
when the tile refuses it.

With the bridge and the tile bus idle, at the rated clocks, the tile takes the
access's ``ctl_req`` at the 14th or 15th rising edge of ``core_clk`` after the
``ahb_clk`` edge that ends the address phase. The phase of the two clocks
decides which.

Tile ports
----------

``nbic_tile`` has one clock and no crossing. Its samples come from the top's
input register of its chain and its outputs go straight to the top's ``dout``
ports.

.. list-table::
   :header-rows: 1
   :widths: 28 7 6 14 45

   * - Port
     - Width
     - Dir
     - Tile side
     - Function
   * - ``core_clk``
     - 1
     - in
     - south, centre
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - south
     - synchronous reset, active low, from the top's reset pipeline. The
       tile's logic sees the top's core reset four cycles late.
   * - ``din``, ``din_valid``
     - 48, 1
     - in
     - south
     - input pair and its valid, as at the top
   * - ``dout``, ``dout_valid``
     - 48, 1
     - out
     - north
     - output pair and its one-cycle valid, from the tile's output register
   * - ``ctl_req``
     - 1
     - in
     - south
     - one-cycle request strobe
   * - ``ctl_write``
     - 1
     - in
     - south
     - 1 for a write, valid with ``ctl_req``
   * - ``ctl_addr``
     - 8
     - in
     - south
     - [7] requester (0 software, 1 the allocator), [6:0] word address, valid
       with ``ctl_req``
   * - ``ctl_wdata``
     - 32
     - in
     - south
     - write data, valid with ``ctl_req``
   * - ``ctl_ack``
     - 1
     - out
     - south
     - one-cycle strobe three cycles after ``ctl_req``
   * - ``ctl_rdata``
     - 32
     - out
     - south
     - with ``ctl_ack`` the read word, or 0 for an accepted and 1 for a refused
       write, and 0 in every other cycle
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - south
     - the tile's four scan chains
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable and test enable of the section clock gates
   * - ``test_mode``
     - 1
     - in
     - south
     - no load inside the tile

Tile control bus
~~~~~~~~~~~~~~~~

A transfer is a ``ctl_req`` strobe in cycle 0 with ``ctl_write``, ``ctl_addr``
and ``ctl_wdata``, and ``ctl_ack`` with ``ctl_rdata`` in cycle 3. The tile
registers the request in cycle 1, a write takes effect at the end of cycle 1,
and a read returns what the registers and status bits hold in cycle 1. A read
of a status bit in the cycle of an event therefore sees the state before it. A
requester issues no new request before it has seen the acknowledge of the last
one. A request is acknowledged only when ``core_rst_n`` was high at the port in
its own cycle and the two cycles before it, and is otherwise ignored (see
*Tile*, section Reset).

At the top, ``nbic_tile_arbiter`` drives the eight buses, each through a
register stage beside its tile that delays the request by one cycle and the
acknowledge and read data by one more. The arbiter therefore sees an acknowledge
five cycles after its own request, while the tile's pins keep the timing above.
Each bus carries one transfer at a time and takes the next request from the
arbiter in the cycle after the arbiter has seen the acknowledge. One request
leaves the arbiter per cycle, so at most one acknowledge arrives per cycle. No
request is issued for 16 cycles after the core reset ends.

Tile registers
~~~~~~~~~~~~~~

Notch ``n`` (0 or 1) has its block at word ``0x10 + 8n``. Addresses not listed,
and the block of a notch that ``NOTCHES`` leaves out, read 0 and ignore writes,
which are acknowledged with 0. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 52 15

   * - Word
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``TILE_INFO``
     - RO
     - [7:0] ``NOTCHES``, [15:8] version 0x01, [31:16] 0x4E43
     - 0x4E430102 at ``NOTCHES = 2``
   * - 0x01
     - ``TILE_CTRL``
     - RW
     - [4:0] K, meter window of 2^K valid samples. Bits 4:0 below 4 are
       written as 4 and above 16 as 16.
     - 0x00000008
   * - 0x02
     - ``TILE_STATUS``
     - RO
     - [0] receiving (the sample enable is high), [1] flushing, the tile's flush
       state, which is also 1 in the cycle in which an arriving valid pair ends a
       flush
     - 0x00000000
   * - 0x10 + 8n
     - ``NOTCH_CTRL(n)``
     - RW
     - [0] enable, [1] track enable, [5:2] mu (loop gain shift), [31:16]
       frequency word F
     - 0x00000000
   * - 0x11 + 8n
     - ``NOTCH_RADIUS(n)``
     - RW
     - [15:0] pole radius r, unsigned Q0.16
     - 0x0000FD70 (0.99)
   * - 0x12 + 8n
     - ``NOTCH_STATUS(n)``
     - RO
     - [0] enabled, [1] owner (1 the allocator), [2] switch pending, [3] depth
       valid, [31:16] current frequency word, as tracking has moved it
     - 0x00000000
   * - 0x13 + 8n
     - ``NOTCH_DEPTH(n)``
     - RO
     - [31:16] input power, [15:0] output power, or 0xFFFFFFFF while the reading
       is not valid
     - 0xFFFFFFFF

F gives the notch frequency w = 2 pi F / 65536 radians per sample. On a chain of
2,496 MS/s, F = 0x0400 places the notch 39 MHz above the channel centre and
F = 0xFC00 39 MHz below it.

Owners, seeds, retunes and releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A disabled notch is free, reads owner 0, and takes writes from either
requester. While it is enabled only its owner may write ``NOTCH_CTRL`` and
``NOTCH_RADIUS``, and a write from the other requester is refused with
``ctl_rdata`` = 1 and changes nothing. Reads are never refused, and
``TILE_CTRL`` has no owner.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Notch state and write
     - Result
     - Coefficients
   * - free, ``NOTCH_CTRL`` with enable 1
     - seed, the writer becomes owner
     - new set from F and r
   * - free, ``NOTCH_CTRL`` with enable 0
     - fields stored, still free
     - unchanged, all zero
   * - free, ``NOTCH_RADIUS``
     - r stored
     - used by the next seed
   * - owner, ``NOTCH_CTRL`` with enable 0
     - release, owner cleared
     - all zero
   * - owner, ``NOTCH_CTRL`` with enable 1 and another F
     - retune
     - new set from F and r
   * - owner, ``NOTCH_CTRL`` with enable 1 and the same F
     - track enable and mu updated
     - unchanged
   * - owner, ``NOTCH_RADIUS``
     - r stored
     - used by the next seed or retune
   * - other requester, ``NOTCH_CTRL`` or ``NOTCH_RADIUS``
     - refused
     - unchanged

"The same F" compares the written F with the F field of ``NOTCH_CTRL``, not
with the tracked frequency. To pull a notch back to a frequency that tracking
has left, the owner writes another F and then the wanted one.

A seed, retune or release switches the whole coefficient set at one sample
index, and every output pair from that index on is computed with the new set.
Switch pending is set by the write and clears in the second cycle after the
advance that brings the first pair built with the new set into the section's
last register, even if the input then stops. A second seed, retune or release
is stored at once and issued with the register values of that moment in the
cycle in which the first one's switch pending clears. The switch needs pairs to
move until that pair reaches the section's last register, so while the input is
stopped before then switch pending stays high.

A load is issued in cycle 2 of its write on the tile's control bus, or, when
stored, in the cycle in which the previous load's switch pending clears. Its
set is armed 18 cycles after the issue, and the switch's sample index is that
of the first pair that advances from then on, which is from cycle 20 of the
write for a load that waits for nothing.

Depth readings
~~~~~~~~~~~~~~

Each notch has an input and an output meter. Over a window of 2^K valid
samples they sum ``I^2 + Q^2`` of the samples before and after the section, and
at the window end both sums are copied together. A reading is one word holding
both sums of one window, so it never mixes windows or tears across transfers.
The output meter counts a pair as it leaves the section, and the reading is
new from the third cycle after that advance. A read whose cycle 1 is the cycle
of the advance that takes the window's last pair out of the section, or one of
the two cycles after it, gets the previous window.

Each power is an unsigned 16-bit float ``{e[5:0], m[9:0]}``. A sum S of 0 gives
0. Otherwise, with p = floor(log2 S), e is p + 1 and m holds the ten bits below
the leading one, truncated, and zero-filled when p is below 10. For example,
S = 1,000,000 gives 0x53A1. The depth in dB is about 3 (d / 1024) where d is
the input field less the output field. A real reading has e of at most 40, so
0xFFFFFFFF is never a reading.

The reading turns invalid at a seed, retune or release and stays invalid until
a full window has ended that started with the first pair built with the new set.
``NOTCH_STATUS`` bit 3 shows the same. After reset the first window of every
notch counts. A write of ``TILE_CTRL`` restarts every window with the pair that
advances in the write's request cycle. A window that would end with that
advance is not published, and the reading keeps the window before it.

TAP
---

The TAP follows IEEE 1149.1 on ``tck`` (20 ns) with a 4-bit instruction
register. ``tms`` and ``tdi`` are taken at the rising edge of ``tck``, and
``tdo`` changes at the falling edge, so the tester strobes it before the next
rising edge. Outside Shift-IR and Shift-DR ``tdo`` is driven 0, and it has no
output enable. ``trst_n`` resets the TAP asynchronously (see Resets).

Every register shifts least significant bit first. Bit 0 sits next to ``tdo``
and leaves first, and ``tdi`` enters at the highest bit, so in a scan longer
than the register the bits from ``tdi`` appear on ``tdo`` after exactly as many
cycles as the register is long. In the tables below bit 0 is the first bit out
and the first bit in.

Instructions
~~~~~~~~~~~~

The instruction register captures 0001, so the first four bits on ``tdo`` in
Shift-IR are 1, 0, 0, 0. An instruction is shifted in with its least
significant bit first (0x8 is 0, 0, 0, 1 on ``tdi``) and takes effect at
Update-IR. IDCODE is selected by ``trst_n`` and in Test-Logic-Reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 8 18 24

   * - Code
     - Instruction
     - Data register
     - Bits
     - Capture-DR loads
     - Update-DR does
   * - 0001 (0x1)
     - IDCODE
     - device identification
     - 32
     - 0x14E43001
     - nothing
   * - 1000 (0x8)
     - MBIST_CTRL
     - start
     - 1
     - 0
     - a 1 starts a March run on every SRAM
   * - 1001 (0x9)
     - MBIST_STATUS
     - MBIST status
     - 77
     - done, pass, fail and first failing address of the seven SRAMs
     - nothing
   * - 1111 (0xF)
     - BYPASS
     - bypass
     - 1
     - 0
     - nothing
   * - every other code
     - BYPASS
     - bypass
     - 1
     - 0
     - nothing

The block has no boundary-scan register, so the codes that the chip may use
for EXTEST and SAMPLE/PRELOAD (0000 among them) select the bypass register
here. Bypass and MBIST_CTRL are the same one-bit register, which captures 0,
so a bypass scan returns a 0 and then ``tdi`` one cycle late. They differ only
at Update-DR.

IDCODE
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Bits
     - Field
     - Value
     - Bits on ``tdo``, first out on the left
   * - 0
     - fixed by IEEE 1149.1
     - 1
     - 1
   * - 11:1
     - manufacturer
     - 0x000
     - 0 0 0 0 0 0 0 0 0 0 0
   * - 27:12
     - part number
     - 0x4E43
     - 1 1 0 0 0 0 1 0 0 1 1 1 0 0 1 0
   * - 31:28
     - version
     - 0x1
     - 1 0 0 0

The whole register reads 0x14E43001. A manufacturer field of 0 is no JEDEC
code. The value is the ``IDCODE_VALUE`` parameter of ``nbic_tap``, which the top
leaves at its default, so another value needs a new synthesis.

MBIST_CTRL
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Field
     - Meaning
   * - 0
     - start
     - captures 0. Updated as 1, it raises the start pulse for the one TCK cycle
       that follows Update-DR, and the core starts a run at the pulse's rising
       edge. Updated as 0, it does nothing.

A start is ignored while a run is in progress, while the core is in reset,
and when the pulse is still high as the core leaves reset. Update-DR straight
from Capture-DR updates the captured 0, so it starts nothing. The pulse
reaches the core through a two-flop synchronizer. It lasts one TCK cycle
(20 ns), which is 27 core cycles at 741 ps, so the core cannot miss it.

MBIST_STATUS
~~~~~~~~~~~~

Each SRAM has an 11-bit group at bits 11i+10 .. 11i, in the order done, pass,
fail and the first failing address, least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 5 20 24 10 7 7 7 20

   * - i
     - SRAM
     - Wrapper instance
     - Words x bits
     - done
     - pass
     - fail
     - first failing address
   * - 0
     - capture bank 0
     - ``g_capture[0].u_bank``
     - 256 x 64
     - 0
     - 1
     - 2
     - 10:3
   * - 1
     - capture bank 1
     - ``g_capture[1].u_bank``
     - 256 x 64
     - 11
     - 12
     - 13
     - 21:14
   * - 2
     - capture bank 2
     - ``g_capture[2].u_bank``
     - 256 x 64
     - 22
     - 23
     - 24
     - 32:25
   * - 3
     - capture bank 3
     - ``g_capture[3].u_bank``
     - 256 x 64
     - 33
     - 34
     - 35
     - 43:36
   * - 4
     - bin bank 0
     - ``g_bin[0].u_bank``
     - 256 x 32
     - 44
     - 45
     - 46
     - 54:47
   * - 5
     - bin bank 1
     - ``g_bin[1].u_bank``
     - 256 x 32
     - 55
     - 56
     - 57
     - 65:58
   * - 6
     - FFT delay line
     - ``u_delay_line``
     - 64 x 64
     - 66
     - 67
     - 68
     - 74:69, with 76:75 reading 0

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Field
     - Meaning
   * - done
     - the engine has finished all six March C- elements and its read pipeline
       is empty. It is captured through a two-flop synchronizer on TCK.
   * - pass
     - 1 with done when no read mismatched, and 0 while the engine runs
   * - fail
     - 1 from the first mismatching read on. It can rise before done, but only
       a captured done of 1 makes it final.
   * - first failing address
     - the word address of the first mismatching read, or 0 when there is none

Every field reads 0 after the core reset and from the start of a run until the
engine sets it. The TAP takes pass, fail and the address of a group only while
its synchronized done is 1, and 0 otherwise. An engine changes them only while
its done is low and keeps them through a core reset, which clears done alone.
Done reaches Capture-DR two TCK edges after it changes, so a captured done of 1
means that the other ten bits of its group are final. A capture within two TCK
edges after the core reset has cleared done reads the last run's result, and a
later one reads 0. The results are kept until the next start.

After a run in which all seven SRAMs pass, every group reads 011 followed by
eight zeros (done, pass, fail, address), which is 0xC_0180_3006_00C0_1803
for the 77 bits. For example, a bit of bin bank 1 stuck at 1 at address 0x5A is
seen by the first read of element 1 there, so bits 65 .. 55 read done 1, pass
0, fail 1 and address 0x5A (on ``tdo``: 1 0 1 0 1 0 1 1 0 1 0), the status
reads 0xD_6A80_3006_00C0_1803, and the other six groups read done and pass.

MBIST sequence
~~~~~~~~~~~~~~

MBIST runs in the mbist mode of *Scan and test*: ``test_mode`` and ``scan_en``
at 0, ``core_clk`` at 741 ps, both functional resets released and ``tck`` at
20 ns. Samples and AHB may keep running, because the run first drains the
monitor and freezes the allocator (see *Test logic*, section MBIST entry and
exit, and the rows on MBIST in Where requests meet).

Every scan below starts and ends in Run-Test/Idle and is written as the
values of ``tms`` and ``tdi`` at successive rising edges of ``tck``, with
``tdo`` as strobed before the edge of each shift cycle. An IR scan takes 10
TCK cycles and a DR scan of n bits takes n + 5.

.. list-table::
   :header-rows: 1
   :widths: 5 19 24 22 22 8

   * - Step
     - Scan
     - ``tms``
     - ``tdi``
     - ``tdo`` in the shift cycles
     - TCK
   * - 1
     - TAP reset
     - 1 1 1 1 1 0 (or ``trst_n`` low for 5 ns with ``tms`` at 1, then 0)
     - any
     - 0
     - 6
   * - 2
     - IR, MBIST_CTRL
     - 1 1 0 0, 0 0 0 1, 1 0
     - x x x x, 0 0 0 1, x x
     - 1 0 0 0
     - 10
   * - 3
     - DR, 1 bit
     - 1 0 0, 1, 1 0
     - x x x, 1, x x
     - 0
     - 6
   * - 4
     - IR, MBIST_STATUS
     - 1 1 0 0, 0 0 0 1, 1 0
     - x x x x, 1 0 0 1, x x
     - 1 0 0 0
     - 10
   * - 5
     - DR, 77 bits
     - 1 0 0, 76 x 0 then 1, 1 0
     - 0 in every cycle
     - the status, bit 0 first
     - 82

The start pulse rises at the last edge of step 3, as the TAP leaves
Update-DR. Step 5 captures the status at its third edge. The tester repeats
step 5 (the instruction stays selected, and repeating step 4 as well does no
harm) until the seven done bits (0, 11, 22, 33, 44, 55 and 66) are 1, and then
compares the whole register with the pass value above. A run with every SRAM
good gives 110 00000000 on ``tdo`` seven times over.

The run takes about 2,580 core cycles from the start pulse to the last done.
Entry takes about 12 of them: three to synchronize the pulse and start the
sequence, six for the monitor to drain, and three to switch the wrappers and
start the engines. The allocator freezes within that time when it is idle,
and otherwise after its open tile transfer and bin reads. The six elements
issue one operation a cycle, 10 per word, so a 256-word SRAM takes 2,560
cycles (1.90 us) and the delay line 640, and done rises seven cycles after
the engine issues its last read, once its read pipeline is empty. Altogether that is
about 1.91 us at 741 ps, and done reaches the TAP two TCK cycles (40 ns)
later. The run time scales with the core period, while the scans scale with
TCK.

For example, the BIST check on the final netlist runs steps 1 to 5 with step 4
repeated before each status scan, so each poll takes 92 TCK cycles. Its first
capture comes 13 TCK cycles (260 ns, about 350 core cycles) after the start,
before any engine can be done, and the bench's MBIST run checks that such a
capture reads all zeros. The second capture, 105 cycles (2.10 us) after the
start, reads all seven SRAMs done and passed, and its scan ends 184 TCK cycles
(3.68 us) after the start. That is the 3.7 us that *Simulation results*,
section Checks on the netlists, reports. A tester that waits in Run-Test/Idle
instead should still check every done bit, because the allocator can delay
the start of the run.

Resets
------

Each domain has its own reset. ``core_rst_n`` and ``ahb_rst_n`` act two edges
of their own clock after the pin falls and are released two edges after it
rises, so their clocks must run during reset; in ``test_mode`` the pin acts
directly. ``trst_n`` clears the TAP
asynchronously. No reset reaches another domain, and a port never takes a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and at least 4 ``ahb_clk`` cycles
     - core side of the bridge, top registers, arbiters, monitor, allocator,
       MBIST sequencer and March results, and four cycles later the tiles and
       the top's sample input registers
   * - ``ahb_rst_n``
     - 4 ``ahb_clk`` cycles
     - AHB slave and the fabric side of the bridge, except its held transfer
   * - ``trst_n``
     - 5 ns, with ``tck`` running or stopped
     - TAP controller, instruction and data registers, start pulse and ``tdo``

When ``trst_n`` rises with ``tck`` running, ``tms`` must be held at 1. Every
TAP flop then leaves reset in Test-Logic-Reset, whichever edge of ``tck`` it
sees first.

Core reset
~~~~~~~~~~

Alone, the core reset releases every notch, returns the tile and top registers
to their reset values and drops both accumulations. ``ID``, ``RESET_STATUS``
and the TAP keep working, and ``RESET_STATUS`` reads 0 during the reset.

The core domain enters reset two edges after ``core_rst_n`` falls and the
tiles four cycles later, so ``doutK_valid`` can still be high at the first
seven rising edges after the fall. Every pair that has not left by then is lost, and ``doutK_valid`` stays
0 until pairs taken after the release come out. A core-side AHB access that is
waiting gets ERROR unless its acknowledge had already crossed, and a write in
flight is lost with the rest of the core state. A March run in progress ends, and
``MBIST_STATUS`` reads 0 in every field from the second TCK edge after the
core domain enters reset until the next run sets it.

After the release, the first pair taken is the one on ``dinK`` at the seventh
rising edge of ``core_clk`` after the pin rises (two synchronizer edges and
four reset pipeline stages before the input register), or one edge later when
the pin rises close to an edge. A core-side access gets ERROR until
``RESET_STATUS`` reads 0x3, which happens three or four ``ahb_clk`` cycles
after the release, once the bridge has seen the core side out of reset and
quiet. A tile access also waits out the 16 cycles of the arbiter. A start pulse from the
TAP that is still high at the release is ignored.

Fabric reset
~~~~~~~~~~~~

Alone, the fabric reset clears the AHB slave and the fabric side of the bridge.
From the third ``ahb_clk`` edge after the pin falls ``hreadyout`` is 1,
``hresp`` is 0 and no address phase is taken, because AHB-Lite resets the master with the bus and the
master issues nothing.
The core side is untouched and finishes any transfer it has taken.

A write in flight lands intact or not at all. It lands exactly when the core
side took the request before the request fell. The master gets no response
either way, so software that needs to know reads the register back. A read in
flight is finished on the core side and its data are discarded.

In the first cycle after the release, ``ID`` and ``RESET_STATUS`` answer with
OKAY and a core-side access gets ERROR. Core-side accesses get ERROR until
``RESET_STATUS.bridge_ready`` reads 1, which needs the synchronized quiet
status and so takes at least two cycles. A response to a transfer from before
the reset never completes a new one (see *Control*, section Bridge).

TAP reset
~~~~~~~~~

Alone, the TAP reset puts the controller in Test-Logic-Reset and selects
IDCODE, even with ``tck`` stopped. A scan in progress is abandoned without its
Update, so nothing is loaded. A March run that has started goes on to its end
and keeps its results, and the core and fabric are untouched. A reset in the
TCK cycle after an Update-DR of a 1 into ``MBIST_CTRL`` cuts the start pulse
short, and the run then starts if the core has already seen the pulse and not
otherwise. The tester gives the start again after the reset, which is harmless
because a start during a run is ignored.

After the release IDCODE is selected, so the first Capture-DR loads the IDCODE
value without an instruction being loaded.

Where requests meet
-------------------

Two requests on one address or resource have the outcome below, or the table
says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - software and the allocator waiting for one tile bus
     - software goes first and the allocator in a later cycle. Each requester
       has one transfer open at most, so neither waits longer than one transfer
       of the other.
   * - software and the allocator on different tiles
     - one request leaves per cycle, software first when both can go
   * - software and the allocator seed the same free notch
     - the write that reaches the tile first seeds it and owns it, and the
       other is refused. Software's reaches first when both wait in one cycle.
   * - software writes a notch that the allocator owns
     - ERROR, nothing changes
   * - the allocator writes a notch that software owns
     - refused, counted in ``ALLOC_STATUS`` [23:20], and the next round leaves
       the notch alone
   * - a write of the other requester waits while the owner releases
     - it reaches the tile after the release and finds the notch free
   * - ``ALLOC_CFG.enable`` falls while the allocator owns notches
     - the allocator finishes its round and then releases every notch it owns,
       with ``ALLOC_STATUS`` [7] high until it has. Software writes to those
       notches are refused until then.
   * - a read and a write on one tile register
     - the bus carries them in grant order, and a read sees every write granted
       before it
   * - a depth read and a window end
     - the read returns one window's pair. A read whose cycle 1 is the cycle of
       the advance that takes the window's last pair out of the section, or one
       of the two cycles after it, gets the previous window.
   * - a ``TILE_CTRL`` write and a window end
     - every window restarts with the pair that advances in the write's request
       cycle. A window that would end with that advance is not published, and
       the reading keeps the window before it.
   * - a seed, retune or release while the previous one is switching
     - stored at once, issued when the previous one has switched
   * - a tracking update and a seed or retune
     - tracking holds from the write until the new set reaches the output (see
       *Notch section*, section Tracking against loads)
   * - a control write and a cycle without a sample
     - the write takes effect as in any other cycle
   * - software and the allocator reading bins
     - software first, and each read returns to its own requester
   * - bin reads and the accumulation
     - while the software lock or the allocator holds it, the completed
       accumulation and its tag and count do not change. The monitor can
       transform one more burst into the other bank and then waits, and the
       next accumulation is published after the hold falls.
   * - software lock held for long
     - no new accumulation is published, so the allocator starts no round and
       the monitor stops after one more burst
   * - chain reselect during a burst
     - the burst and the accumulation in progress are dropped, capture starts
       again 10 cycles later, and the completed accumulation stays readable with
       its old chain
   * - ``MON_CTRL`` write with the same ``chain_sel``
     - no restart. A new ``acc_log2`` or ``power_shift`` applies from the next
       accumulation.
   * - MBIST and the monitor
     - MBIST wins. The burst and both accumulations are dropped, granted bin
       reads return, and only then do the SRAMs switch to the March engines.
       After the run a fresh burst and accumulation start.
   * - MBIST and a software bin read
     - ERROR from the start of the run to its end, and a waiting read is
       dropped with ERROR
   * - MBIST and the allocator
     - the allocator finishes its tile transfer and granted bin reads, then
       holds. After the run it waits for a full accumulation.
   * - MBIST and software register or tile accesses
     - carried out as usual
   * - an MBIST start during a run or during the core reset
     - ignored

Scan and test
-------------

Scan covers every flop except those of the TAP and the reset synchronizers.
There are 36 chains, four in each tile and four at the top. Tile K uses
``scan_in`` and ``scan_out`` bits 4K+3 .. 4K and the top's own chains bits
35 .. 32. The chains are stitched in layout, so in the RTL ``scan_out`` is 0.
``scan_en`` selects shift in every scan flop and opens every clock gate.
``test_mode`` moves the fabric flops onto ``core_clk`` and makes
``core_rst_n`` and ``ahb_rst_n`` act without their synchronizers. It is static
in every mode and must change only while ``ahb_clk`` is stopped or the fabric is
in reset, because the test clock multiplexer is not glitch-free.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks running
     - Ports in use
   * - func
     - 0
     - 0
     - ``core_clk`` 741 ps, ``ahb_clk``, ``tck``
     - samples, AHB, TAP (idle or IDCODE)
   * - shift
     - 1
     - 1
     - ``core_clk`` 10 ns, ``tck``
     - ``scan_in``, ``scan_out``, resets from the pins
   * - capture
     - 1
     - 0
     - ``core_clk`` 741 ps, ``tck``
     - all inputs held by the tester, outputs observed
   * - mbist
     - 0
     - 0
     - ``core_clk`` 741 ps, ``ahb_clk``, ``tck``
     - TAP starts and polls, samples and AHB as in func
   * - tap
     - 0
     - 0
     - ``core_clk`` 741 ps, ``ahb_clk``, ``tck``
     - TAP reads the status registers

The tile has the modes func, shift and capture, and is in its functional state
in mbist and tap.

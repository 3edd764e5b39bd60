Control
=======

Software reaches the canceller through a 32-bit AHB-Lite slave on the fabric
clock. The slave answers its two fabric registers at once and hands every other
access to a request and acknowledge bridge, which carries it into the core clock
domain. There the access goes to the top register file, to the monitor's bin read
port or to one of the eight tile control buses. The tile buses and the bin port
are shared with the notch allocator, and two small arbiters decide who goes first.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Module
     - Clock
     - Job
   * - ``nbic_ahb_slave``
     - fabric
     - AHB-Lite protocol, address decode, fabric registers, responses
   * - ``nbic_bridge_ahb``
     - fabric
     - request side of the bridge, tag, recovery after a fabric reset
   * - ``nbic_bridge_core``
     - core
     - acknowledge side of the bridge, dispatch to the register file, bins or tiles
   * - ``nbic_regfile``
     - core
     - monitor, lock, allocator and MBIST registers
   * - ``nbic_tile_arbiter``
     - core
     - software and allocator onto the eight tile control buses
   * - ``nbic_tile_bus_stage``
     - core
     - one register stage in each direction of a tile bus, placed at its tile
   * - ``nbic_bin_arbiter``
     - core
     - software and allocator onto the monitor's bin read port

The fabric clock is ``ahb_clk`` in mission mode. In ``test_mode`` the fabric flops
run on ``core_clk`` through ``nbic_clock_mux``, and both reset synchronizers pass
their pin straight through.

AHB-Lite transfers
------------------

The slave decodes ``haddr[12:0]``, so the block takes 8 KiB of the system map and
``hsel`` selects it. It supports single transfers of 32-bit words. An address phase
is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. Every response comes
from registers, so ``hreadyout``, ``hresp`` and ``hrdata`` never depend
combinationally on the bus inputs.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - word read or write of ``ID`` or ``RESET_STATUS``
     - OKAY with no wait state
   * - word read or write of any other mapped address
     - wait states while the bridge works, then OKAY or ERROR
   * - ``hsize`` other than word, or ``haddr[1:0]`` not zero
     - ERROR, nothing is accessed
   * - address outside every window
     - ERROR
   * - core-side address while ``RESET_STATUS.bridge_ready`` is 0
     - ERROR, nothing is accessed
   * - ``htrans`` IDLE or BUSY
     - OKAY with no wait state, nothing is accessed
   * - SEQ beat of a burst
     - carried out as a single transfer of its own address

ERROR takes two cycles as AHB-Lite requires: ``hreadyout`` low with ``hresp`` high,
then both high. Bursts therefore work beat by beat, each beat with its own wait
states, and a master that sees ERROR may cancel the rest. ``hburst`` and ``hprot``
are ignored. Writes to read-only registers and to unused words of the top register
window are ignored with OKAY, and unused words read 0.

Measured in the unit test at 400 MHz, a read of a fabric register has no wait
state, a read of a top register has 7 or 8 and a read of an idle tile 9 or 10,
depending on the phase of the two clocks.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Byte address
     - Window
     - Access
   * - 0x0000 .. 0x00FF
     - top registers
     - below
   * - 0x0400 .. 0x07FF
     - bin window, bin ``b`` at 0x0400 + 4b
     - read only, under the software lock
   * - 0x1000 + 0x200t + 4r
     - tile ``t`` (0 to 7), tile word ``r`` (0 to 127)
     - as the tile register map
   * - all others
     - none
     - ERROR

Top registers
~~~~~~~~~~~~~

``ID`` and ``RESET_STATUS`` are held on the fabric side and answer even while the
core is in reset. The rest are in ``nbic_regfile`` on the core clock and are reset
by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 50 14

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
     - [0] ``core_ready``, the core domain is out of reset.
       [1] ``bridge_ready``, core-side accesses are accepted
     - 0x0
   * - 0x010
     - ``MON_CTRL``
     - RW
     - [0] ``mon_enable``, [3:1] ``chain_sel``, [7:4] ``acc_log2`` (a write above 8
       is stored as 8), [12:8] ``power_shift``
     - 0x00000E40
   * - 0x014
     - ``MON_STATUS``
     - RO
     - [0] ``acc_ready``, [3:1] ``acc_chain``, [4] monitor busy, [31:16]
       ``acc_count``
     - 0x0
   * - 0x018
     - ``BIN_LOCK``
     - RW
     - [0] ``bin_hold``, the software lock
     - 0x0
   * - 0x020
     - ``ALLOC_CFG``
     - RW
     - 32 bits passed to the allocator (fields in *Allocator*)
     - 0x0
   * - 0x024
     - ``ALLOC_THRESH``
     - RW
     - 32 bits passed to the allocator (fields in *Allocator*)
     - 0x0
   * - 0x028
     - ``ALLOC_STATUS``
     - RO
     - 32 bits from the allocator (fields in *Allocator*)
     - allocator
   * - 0x030
     - ``MBIST_STATUS``
     - RO
     - [0] ``mbist_active``
     - 0x0

``RESET_STATUS`` reads 0x3 in normal operation. The reset values of ``MON_CTRL``
give a monitor that is off, watches chain 0 and, once enabled, sums 2^4 bursts with
a shift of 14. At that shift one burst adds less than 2^16 to a bin (16,272 for a
full-scale tone on a bin centre), and the accumulation bound of *Monitor* allows
``acc_log2`` up to 16, so every value that the register can hold keeps every sum
below 2^32.

Bin window
~~~~~~~~~~

A read of bin ``b`` returns word ``b`` of the completed accumulation whose chain
``MON_STATUS.acc_chain`` gives. The software lock keeps the monitor from writing
that bank, so 256 reads under the lock all come from one accumulation. A bin read
gets ERROR unless all of these hold when it reaches the core side:

#. ``BIN_LOCK.bin_hold`` is 1,
#. ``MON_STATUS.acc_ready`` is 1,
#. no MBIST runs (``MBIST_STATUS.mbist_active`` is 0).

A read that waits for the bin port when ``acc_ready`` falls or MBIST starts is
dropped and also gets ERROR. Writes to the bin window always get ERROR. The usual
sequence is to set the lock, poll ``MON_STATUS`` until ``acc_ready`` is 1, read the
bins, and clear the lock, after which the monitor goes on.

Tile windows
~~~~~~~~~~~~

An access to 0x1000 + 0x200t + 4r becomes one transfer on tile ``t``'s control bus
with ``ctl_addr = {0, r}``, bit 7 being the requester bit of software. Reads return
``ctl_rdata``. A write gets OKAY when the tile answers 0 and ERROR when it answers 1,
which is the tile's refusal of a write to a notch that the allocator owns. For
example, when the allocator has seeded notch 0 of tile 2, a write of
``NOTCH_CTRL(0)`` at 0x1440 gets ERROR and changes nothing, while a read of it gets
OKAY with the allocator's value.

Bridge
------

The bridge is a four-phase handshake. The fabric side loads the write bit, the
word address (``haddr[12:2]``) and the write data into its transfer registers,
flips its tag bit, and raises ``xfer_req``. The core side synchronizes the request
through ``nbic_sync``, takes the held fields into its own registers, carries out the
access, places the read data, the error bit and the received tag on its outputs,
and one cycle later raises ``xfer_ack``. The fabric side synchronizes the
acknowledge and accepts it only if the echoed tag equals its own. It then samples
the held response, drops the request and completes the AHB data phase. The core
side drops the acknowledge when it sees the request low. Every other signal that
crosses is held data, read only while the synchronized request or acknowledge
says that it is stable.

An acknowledge with the wrong tag is discarded. The fabric side then drops its
request, so that the core side can close that old handshake, and raises the request
again with its own tag. The tag resets with the fabric side, so across a fabric
reset it cannot tell an old acknowledge from a new one by itself, and the quiet
status below does that.

The core side reports ``core_quiet`` when it has no open transfer, its acknowledge
is low and it sees the request low. The fabric side starts a transfer only when the
synchronized ``core_quiet`` is high and the synchronized acknowledge is low, so a new
transfer never overlaps the tail of the previous one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signals
     - Direction
     - Crossing
   * - ``xfer_req``
     - fabric to core
     - ``nbic_sync`` in ``nbic_bridge_core``
   * - ``xfer_tag``, ``xfer_write``, ``xfer_addr``, ``xfer_wdata``
     - fabric to core
     - held data, set one ``ahb_clk`` cycle before ``xfer_req`` rises and taken
       when the synchronized request is seen
   * - ``xfer_ack``, ``core_quiet``, core domain reset
     - core to fabric
     - ``nbic_sync`` in ``nbic_bridge_ahb``
   * - ``xfer_ack_tag``, ``xfer_error``, ``xfer_rdata``
     - core to fabric
     - held data, read only while the synchronized ``xfer_ack`` is high

The held data are stable for at least one cycle of the receiving clock before the
synchronized strobe that qualifies them, so their paths, like the synchronizer
inputs, are bounded to one ``core_clk`` period and have no hold check.

Three rules protect the bridge across resets. Each side's reset acts on its own
clock, so the other side can still see the old synchronized request or
acknowledge for two of its own cycles after the reset has cleared it.

* The fabric transfer registers have no reset. A request that the core side has
  taken therefore keeps its address and data through a fabric reset, and the core
  side finishes it as it was. Only the tag clears, together with the request, so a
  request that the core side takes just after a fabric reset echoes tag 0, which
  the first transfer after the reset (tag 1) never matches.
* The core side's acknowledge tag, error and read data have no reset either. The
  core reset clears ``xfer_ack``, and while the fabric side still sees it high it
  reads the tag, error and data that went with it. An access whose acknowledge had
  not been raised ends with ERROR once the fabric side sees the core reset.
* After the core reset the core side takes a request only after it has seen the
  request low once, so a request left high from before that reset is never carried
  out.

Tile bus arbitration
--------------------

Software and the allocator each have at most one tile transfer open, and each tile
bus carries one transfer at a time. A request waits in ``nbic_tile_arbiter`` until
its tile's bus is free, which is from the cycle after the arbiter has seen the
acknowledge of the previous transfer. One request leaves the arbiter per cycle. When both requesters
can go in the same cycle, software goes first and the allocator follows in a later
cycle, whether or not they want the same tile. The order is fixed, and neither
requester can hold the other off for longer than one transfer, because each must
see its acknowledge before it asks again.

Each tile bus has its own request flop and its own copy of the request fields
(``ctl_write``, ``ctl_addr``, ``ctl_wdata``) in the arbiter, loaded only when a
request goes to that tile. One shared copy would have to reach all eight tiles
across the whole strip in one cycle, and in the second placement it missed by up
to 64 ps. Every bus then passes through a ``nbic_tile_bus_stage`` beside its
tile, which registers the request strobe and the fields on the way out and the
acknowledge and read data on the way back. The fields of a stage load only with
its own request, so a tile's inputs do not toggle while other tiles are addressed.

The stages are there for the floorplan. The arbiter sits in the middle of the
strip and tile 0 and tile 7 are about 400 um away, while the tile's own port
budget leaves the top only 500 ps of the 741 ps period on either side of its
control pins. Without the stages the buses to the end tiles missed by up to 97 ps
in the first placement (*First placement of both levels*). With them, every long
wire runs from one register to another and has the whole period, and once a stage
is placed beside its tile the hop to the tile's pins is short.

At the tile's pins nothing changes, and the acknowledge still comes three cycles
after the request. The arbiter sees it two cycles later, five cycles after its own
request. Because one request leaves per cycle and every round trip is the same
length for every tile, at most one acknowledge arrives per cycle, and one
register takes the read data for both requesters. A bus stage returns zero read
data in every cycle without an acknowledge, so this register is a plain OR of the
eight stages and loads every cycle. The requesters take its value only in the
cycle of their acknowledge. We chose this over letting the acknowledges select
the data, because the acknowledges of tiles 0 and 7 arrive after about 420 um of
wire and then had to enable 32 flops in the same cycle, which missed by 142 ps. A software transfer to an idle
tile takes eight core cycles from the core side of the bridge to its acknowledge.
After the core reset the arbiter issues no request for 16 cycles, and the tiles
leave reset four cycles after the top. The stages reset with the top, so a
request or acknowledge in flight at a core reset is dropped.

Bin port arbitration
--------------------

``nbic_bin_arbiter`` shares the monitor's bin read port. A request is held with its
address until the monitor grants it, and the data return in grant order, so a queue
of owner bits sends each return to its requester. At most four reads are open. When
software and the allocator both wait, software goes first. The monitor grants only
while it holds a completed accumulation and no MBIST request is pending.

``bin_hold`` at the monitor is the OR of the software lock and the allocator's
``reading``, so neither can see the completed accumulation change under it.

Clock gates
-----------

The request fields of the tile buses load only when a transfer goes out, so
they run on gated copies of ``clk``, one in the arbiter and one in each of the
eight bus stages. Each gate is an ``nbic_clock_gate`` with ``scan_en`` as its
test enable, so every gate is open in scan shift and every chain shifts through
it. In capture ``scan_en`` is low and a gated flop captures only when its gate's
enable is high. A gate opens in every cycle in which one of its registers may load, so no
register holds a different value in any cycle than it would on the free clock.
The flop counts are those of the RTL.

=================================== =============================================== ======================================= =====
gate                                registers                                       open when                               flops
=================================== =============================================== ======================================= =====
g_tile[k].u_bus_stage.u_fields_gate ``ctl_write``, ``ctl_addr``, ``ctl_wdata`` of    ``req_in``                              41 each
                                    stage k
u_tile_arbiter.u_fields_gate        the allocator's request copy and the eight      ``alloc_req``, or a pending request     371
                                    copies of the request fields                    once the hold-off has ended
=================================== =============================================== ======================================= =====

A bus stage's fields load in exactly the cycles of its request, so ``req_in`` is
their enable and their only load condition. In the arbiter the allocator's copy
loads with ``alloc_req``, and a bus's copy of the fields with a grant to that
bus, which needs a pending request and the end of the hold-off. The grant itself
also goes through the busy and free select, so the gate opens on the pending
bits and each copy keeps its own load condition behind it. None of these
registers has a reset. A reset clears the requests, the allocator's included,
and the pending bits, so both gates stay shut after the first edge of a reset.

The rest of the tile bus logic stays on the free clock. The read data of a
stage and the arbiter's return register follow their inputs in every cycle (a
stage returns zero in every cycle without an acknowledge). The request strobes,
the acknowledges and the busy and owner bits change at both ends of every
transfer, which the enables do not cover, and the pending bits and the hold-off
drive the enables. The slave, the bridge, the register file and the bin arbiter
have no clock gates.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, and never less than 4 ``ahb_clk`` cycles
     - Resets the core side of the bridge, the register file, both arbiters, the
       monitor, the allocator, the March engines and, four cycles later, the tiles.
       The fabric side sees ``core_ready`` fall, ends a waiting transfer with ERROR
       and refuses core-side accesses with ERROR until ``RESET_STATUS`` reads 0x3
       again.
   * - ``ahb_rst_n``
     - 4 ``ahb_clk`` cycles
     - Resets the AHB slave and the fabric side of the bridge, except its transfer
       registers. The core side finishes a transfer that it has already taken. Core-side
       accesses get ERROR until the synchronized ``core_quiet`` shows that the old
       transfer has ended, which ``RESET_STATUS.bridge_ready`` reports.
   * - ``trst_n``
     - as the TAP requires (*Test*)
     - Resets only the TAP, asynchronously and without TCK. A March run that has
       started goes on to its end, and the core and fabric are untouched.

Each reset acts two edges of its own clock after the pin falls and ends two edges
after the pin rises, as its ``nbic_reset_sync`` passes both edges through two flops. The core reset must be long
enough for the tiles (16 cycles) and for the fabric side to see it, so that a
transfer waiting on the core side ends. The fabric reset must last until the
request has fallen and the core side has seen it fall.

A write in flight at a fabric reset lands intact or not at all. It lands exactly
when the core side took the request before the request fell. The master, which the
same reset clears, gets no response either way, so software that needs to know
reads the register back.

A write in flight at a core reset is lost with the rest of the core state, and
the master gets ERROR unless the acknowledge had already arrived.

The first cycle after a reset is the cycle after its synchronizer releases. An
address phase in that cycle is decoded normally, and ``ID`` and ``RESET_STATUS``
answer with OKAY. After either reset the fabric side of the bridge stays in its
recovery state, and a core-side access gets ERROR, until it sees ``core_ready`` and
the synchronized ``core_quiet`` both high and the acknowledge low.
``RESET_STATUS.bridge_ready`` rises in the cycle after that. After a fabric reset
this takes at least two ``ahb_clk`` cycles, because both synchronized bits start
from 0. After a core reset it takes three or four, because ``core_ready`` needs two
or three cycles to pass its synchronizer and ``core_quiet`` rises two ``core_clk``
cycles after the core side releases and passes the same synchronizer.

We do not accept an access on ``core_ready`` alone and let it wait for quiet. A
write that started as the core reset began can end with ERROR late enough that the
master's next access lands just after ``core_ready`` has risen, and it would then be
taken while the core side has not yet shown that it is idle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - software and allocator on one tile bus
     - one transfer at a time, software first when both wait, allocator next
   * - software write to a notch that the allocator owns
     - the tile refuses it and the AHB transfer gets ERROR, nothing changes
   * - allocator write to a notch that software owns
     - the tile refuses it with ``ctl_rdata`` = 1 to the allocator
   * - software and allocator on the bin port
     - software first, each return goes to its requester
   * - software bin read and the monitor's bank writes
     - reads only under the lock with ``acc_ready``, which keeps the monitor off
       that bank
   * - software bin read and MBIST
     - ERROR while ``mbist_active`` is 1, and a waiting read is dropped with ERROR
   * - core-side access and a core reset
     - ERROR
   * - new access and a transfer left over from before a fabric reset
     - ERROR until the old transfer has ended, never its response

Verification
------------

``tests/control/nbic_control_tb.sv`` is the unit test of the slave, the bridge,
the register file, the arbiters and the reset rules. It wires the control modules
as the top does, the bus stages included, and puts behavioural models in place of
the tiles (acknowledge three cycles after the request, owner bit of notch 0, no
request accepted in reset), of the allocator (back-to-back transfers on tile 5)
and of the bin port.
``tests/control/run_control.py`` runs it in Verilator with random register
start values and in the four-state simulator, with the seed moving the phase of
``ahb_clk`` against ``core_clk``.

The test first goes through the register map, the refusals, the bin window and
an acknowledge whose tag is forced wrong, which must be dropped and the request
raised again. Then, with the allocator keeping tile 5 busy, it asserts
``ahb_rst_n`` for its minimum length in each ``ahb_clk`` cycle of a software read
and of a software write to tile 5, from the address phase to two cycles past the
end of the transfer, and issues a read or a write in the first cycle after the
reset. It does
the same with ``core_rst_n`` in each ``core_clk`` cycle, alone and together with
``ahb_rst_n``. It checks that:

* every transfer ends, and a core-side access in the first cycle after a reset gets
  ERROR,
* an interrupted write leaves the tile register at its old or its new value, never
  another, and every software write that reaches a tile carries its own address and
  data,
* a refused first write never reaches a tile,
* the first read after recovery returns its own register, never the interrupted
  transfer's data,
* the allocator's reads always return its own data,
* no tile request arrives in tile reset or within 16 cycles of the core reset,
* every acknowledge reaches the arbiter exactly five cycles after its request,
* the arbiter's copy of a tile bus's request fields changes only in the edge
  that raises that bus's request, after the first core reset. The bus stage
  loads the copy only then, so no tile sees a copy that drifts.
* the arbiter's field clock does not pulse in any edge at which every request
  taken so far has gone out on its tile bus and no allocator request arrives,
  after the first core reset. A run fails when the clock was checked shut in
  1,000 edges or fewer or seen open in 100 or fewer.

Last, the test sweeps ``core_rst_n`` alone, at its minimum length, over the
acknowledge of a core-side access. The reset falls 4 to 20 ns after the address
phase in 100 ps steps, around the acknowledge, which rises 8 to 10.2 ns after the
address phase with ``core_clk`` at 741 ps and ``ahb_clk`` at 2.5 ns. At each step it makes two bin window accesses
with ``BIN_LOCK`` at 0, one with each transfer tag, and a read of ``ALLOC_CFG``
just after writing it. Every bin access must end with the two-cycle ERROR, and the
register read with that ERROR or with OKAY and the written value. After each
reset the test waits for ``RESET_STATUS`` to read 0x3 and goes on.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - Verilator, seeds 1 to 3
     - pass, about 56,700 checks each
   * - four-state simulator, seeds 1 to 3
     - pass
   * - interrupted writes per run
     - 18 landed, 6 lost (seed 1)

Test logic
==========

The tester reaches the block through an IEEE 1149.1 test access port on TCK and through 36 scan
chains. The TAP starts March C- on all seven SRAMs at the core clock and reads back, per SRAM,
whether the engine is done, whether it passed, and the first failing address. Scan covers every
other flop of the design. This page describes the TAP, the MBIST sequence, the scan plan as seen
from the RTL, the reset synchronizers and the test clock multiplexer.

Test access port
----------------

The TAP (``nbic_tap``) has a 4-bit instruction register and the standard 16-state controller.
Every flop of the TAP's controller, instruction register and data registers resets asynchronously on
``trst_n``, so the controller is in Test-Logic-Reset and IDCODE is selected even when TCK never toggles
while ``trst_n`` is low. A low pulse of 5 ns is enough, with TCK running or stopped, and TMS must be
high at the first rising edge of TCK after the release. Five TCK cycles with TMS high reach the same
state. The two-flop synchronizer that brings the MBIST done flags into TCK has no reset, because it
settles within two TCK cycles and nothing reads it in Test-Logic-Reset. The instruction register captures ``0001``.

TDO changes on the falling edge of TCK, so the tester samples it on the next rising edge. Outside
Shift-IR and Shift-DR the TDO flop drives 0. The block has no output enable on TDO.

.. list-table:: Instructions and data registers
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Bits
     - Capture-DR loads
     - Update-DR does
   * - IDCODE
     - 0x1 (after reset)
     - device identification
     - 32
     - 0x14E43001
     - nothing
   * - MBIST_CTRL
     - 0x8
     - start bit
     - 1
     - 0
     - a 1 starts a run
   * - MBIST_STATUS
     - 0x9
     - MBIST status
     - 77
     - the status of all seven engines
     - nothing
   * - BYPASS
     - 0xF and every other code
     - bypass
     - 1
     - 0
     - nothing

The IDCODE value 0x14E43001 holds version 0x1, part number 0x4E43 and a manufacturer field of 0,
with bit 0 set as the standard requires. The block has no boundary-scan register, so EXTEST and
SAMPLE/PRELOAD belong to the chip's own boundary scan and their codes select BYPASS here.

Data registers shift least significant bit first. The status register holds SRAM ``i`` in bits
``11i+10`` to ``11i``:

.. list-table:: MBIST status fields of SRAM i
   :header-rows: 1

   * - Bits
     - Field
   * - 11i
     - done
   * - 11i+1
     - pass
   * - 11i+2
     - fail
   * - 11i+10 .. 11i+3
     - first failing address (the delay line uses the low 6 bits)

.. list-table:: SRAM order
   :header-rows: 1

   * - i
     - SRAM
     - Words x bits
   * - 0 to 3
     - capture banks 0 to 3
     - 256 x 64
   * - 4, 5
     - bin banks 0 and 1
     - 256 x 32
   * - 6
     - FFT delay line
     - 64 x 64

Running MBIST
-------------

Every Update-DR of a 1 into MBIST_CTRL starts a run, unless a run is already in progress. A
typical session is:

#. Load MBIST_CTRL, then shift and update a 1.
#. Load MBIST_STATUS and poll it until all seven done bits read 1 (about 2,600 core cycles, or
   2 us, after the monitor has drained).
#. Read pass, fail and the first failing address of each SRAM.

The update raises ``mbist_run`` for the following TCK cycle (20 ns), which is long enough for the
core clock to sample it. The pulse reaches the core through a two-flop synchronizer, and the core
acts on its rising edge. A TAP reset can only clear the pulse, so it never looks like a start. A
pulse that is still high when the core leaves reset is dropped, because the edge detector holds its
"seen" state during reset. Together with the asynchronous TAP reset, this keeps a random instruction
or a stray update at power-up from starting MBIST in mission mode.

The status crosses back into TCK as held data qualified by the done flags. Each engine changes its
pass, fail and address fields only while its done flag is low, and keeps them through a core reset,
which clears done alone. The TAP passes each done flag through its own two-flop synchronizer before
Capture-DR, and captures the other fields of that SRAM only while the synchronized flag is 1, and
zeros otherwise. A captured done of 1 therefore means the other fields of that SRAM have been stable
for at least two TCK cycles, and a capture just after a core reset reads the last result or zeros. Starting a run clears every
field in the core within a few core cycles, which is well before the seven TCK cycles that the
shortest path from the MBIST_CTRL update to the next MBIST_STATUS capture takes.

March C-
--------

Each SRAM has its own engine (``nbic_march``), parameterised by address and data width, which
drives the BIST port of the SRAM's wrapper at the core clock. The engine runs the six elements of
March C- with solid data:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

One operation is issued per cycle, 10 operations per word. A 256-word SRAM takes 2,560 cycles
(1.9 us) and the delay line 640. Each operation leaves the engine through a port register, and its
read data comes back two cycles later through the wrapper's read register, so each read carries
its expected value and address down a three-stage pipeline. The compare is done per byte lane and
registered, then joined and registered once more before the first mismatch latches its address.
Done rises seven cycles after the engine issues its last read, when the pipeline is empty. The delay line is a 1R1W
macro, so its wrapper sends a BIST write to the write port and a BIST read to the read port.

The engines are built for placement beside their SRAMs, since the first placement missed by 82 ps
on capture bank 3. The element register is one-hot and the end of each address run is registered a
step ahead, so the sequencer has no compare in its loop. The write data leaves through one flop per
byte lane, which drives eight wrapper inputs, and the clear and start pulses from the sequencer are
registered again in each engine.

For example, a bit of bin bank 1 stuck at 1 at address 0x5A is seen by the first read of element 1
at that address, so SRAM 5 reports done, fail and address 0x5A, and the other six report done and
pass. A bit stuck at 0 passes element 1 and is seen by element 2 at its own address.

MBIST entry and exit
--------------------

``nbic_mbist_ctrl`` sequences a run so that no functional access can meet a BIST access:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Waits for
   * - 1
     - raise ``mbist_active`` (register file), ``mbist_req`` (monitor) and ``freeze`` (allocator),
       and clear every engine
     - the rising edge of the start pulse
   * - 2
     - raise ``bist_sel`` on every wrapper
     - ``mbist_idle`` and ``frozen`` together
   * - 3
     - start all seven engines, one cycle after ``bist_sel`` (each engine acts a cycle after the
       pulse)
     -
   * - 4
     - drop ``bist_sel``
     - done from all seven engines
   * - 5
     - drop ``mbist_active``, ``mbist_req`` and ``freeze``, one cycle later
     -

The sequencer holds one ``bist_sel`` flop for each wrapper, in the SRAM order of the status
register, and all seven change in the same cycle. Each copy drives only the multiplexers of its
own SRAM, which lie up to 400 um from the others.

While ``mbist_active`` is high, AHB reads of SRAM-backed windows get an ERROR response. After
``mbist_req`` falls the monitor starts a fresh burst and a fresh accumulation, and the allocator
acts again only on the next completed accumulation. A core reset during a run ends it at once
(every flop of the sequence resets) and clears the status.

MBIST clock gates
-----------------

Outside a run the sequence and the March engines hold, so their control and
results run on gated copies of ``clk``, one for the sequence and one in each
engine. Each gate is an ``nbic_clock_gate`` with ``scan_en`` as its test enable,
so every gate is open in scan shift and every chain shifts through it. In
capture ``scan_en`` is low and a gated flop captures only when its gate's
enable is high. A gate opens in every cycle in which one of its registers may
load and while ``rst_n`` is low, and each register keeps its own load condition
behind the gate, so no register holds a different value in any cycle than it
would on the free clock. The flop counts are those of the RTL.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open when
     - Flops
   * - ``u_mbist_ctrl.u_sequence_gate``
     - state, ``mbist_active``, ``mbist_req``, ``freeze``
     - reset, a start request, any state but IDLE
     - 6
   * - ``u_engine_gate`` of each of the seven engines
     - sequencer (``running``, element, operation, address), read check flags (``read_valid``,
       ``lane_valid``, ``mismatch``), drain count, ``done``, ``pass``, ``fail``, ``fail_addr``
     - reset, the engine's copy of a clear or start, ``running``, ``draining``, a read in the check
       pipeline, ``lane_valid``, ``mismatch``
     - 37 in an engine of 256 words, 33 in the delay line's

In IDLE the sequence changes only on a start request. An engine between runs
changes nothing behind its gate: the sequencer moves only while running or on a
clear or start, the read check flags shift zeros once the last read has left,
and the results change only on a mismatch, at the end of the drain, or on a
clear or start. The engine's enable is the OR of these terms. Once a core
reset has ended, both gates therefore stay shut until the next start, and at
the end of a run they shut again with the results in place for the TAP.

The controller's start synchronizer and its seen flag drive the sequence
enable, and each engine's clear and start copies drive its own, so they stay on
the free clock. The seven ``bist_sel`` copies stay on it too, with their own
load conditions, because they lie beside their SRAMs across the strip: behind
the sequence gate their branch came 54 ps after the mean arrival of the top's
port registers at SS, over the port skew limit in capture. So do each engine's port register and the expected values and
addresses of the read check, which load from the sequencer in every cycle, and
the per-lane compare, which follows the wrapper's read register. That register
changes with every functional access to the SRAM, so a gate on the compare
would change what it holds.

Scan plan
---------

Every flop is a scan flop except these, which run the test and are left off the chains:

* every flop of the ``nbic_tap`` instance (state, instruction, data shift register, start pulse,
  TDO flop and the two flops of each done synchronizer), all on TCK;
* the ``first_stage`` and ``second_stage`` flops of every ``nbic_reset_sync`` instance.

The flops of ``nbic_sync`` instances in the core and fabric domains are ordinary scan flops, but
no chain may end on a ``first_stage`` flop, to avoid a metastable value reaching ``scan_out``.
``scan_en`` is the test enable of every clock gate. No scan flop has an asynchronous reset, so
``core_rst_n`` and ``ahb_rst_n`` act through the synchronous reset logic during capture.

In capture the tester must hold the AHB inputs still over the four core cycles before each capture
edge, and strobe the AHB outputs no sooner than four 741 ps periods after the last one, because
the capture constraints give the bus paths four cycles. ``make check-capture`` runs a capture on
the final netlists with the checker ``nbic_capture_protocol`` beside the top, which flags any break
of this rule.

Reset synchronizers
-------------------

``nbic_reset_sync`` is a two-flop synchronizer without a reset of its own: its output falls on
the second rising clock edge after the pin falls and rises on the second after the pin rises.
The other flops of its domain reset synchronously, so an output that fell with the pin would
reach their data inputs at any time within the clock cycle. The core and fabric domains
each have one. In ``test_mode`` the synchronizer is bypassed and the domain reset is the pin
itself, so the tester controls reset directly in shift and capture. The bypass is built from two
kit cells (``INVx2_ASAP7_75t_L`` and ``AO22x2_ASAP7_75t_L``), like the test clock multiplexer,
because the multiplexer that synthesis built had a third term in which the pin reached the
domain reset with ``test_mode`` low.

Test clock multiplexer
----------------------

In ``test_mode`` the fabric flops run on ``core_clk`` instead of ``ahb_clk``, so that the whole
design shifts and captures on one tester clock. ``nbic_clock_mux`` is built from two kit cells
(``INVx2_ASAP7_75t_L`` for the select and ``AO22x2_ASAP7_75t_L`` for the multiplexer) that
synthesis keeps as instantiated, so no logic is restructured on the clock path. ``test_mode`` is
static in every mode. It must only change while ``ahb_clk`` is stopped or the fabric is in reset,
because the multiplexer is not glitch-free.

Verification
------------

The unit tests run with ``python3 tests/test/run_test.py`` in Verilator and in the four-state
simulator, whose command line comes from the tool setup.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``mbist_tb``
     - TAP reset with TCK held at 0 from a random start (Test-Logic-Reset, IDCODE selected, start
       pulse low, TDO 0, wrappers on the functional path), IDCODE, IR capture, BYPASS for used and
       unused codes, an update of 0 that starts nothing, a clean run of all seven SRAMs, a run with
       stuck bits in three SRAMs showing fail and the failing address, a decoder fault in capture
       bank 0 (a write to word 255 also writes word 0) that only the descending elements find, at
       address 0, the entry order against
       stand-ins of the monitor and allocator with random drain times, a start during core reset, a
       core reset in mid-run and ``trst_n`` in Shift-DR. A core reset alone is swept in 1 ns steps
       over a status capture that follows a passed run, with the capture from 5 ns before the reset
       to 55 ns after it.
       Every group must read the passed result or 0, and 0 once the reset has crossed into TCK,
       and a further scan must read 0. After the first core reset the sequence and
       engine clocks must not pulse in any edge that leaves ``mbist_active`` low, and the run fails
       unless they were checked shut and the engines' clocks seen running in more than 1,000 edges each.
   * - ``sync_tb``
     - reset assertion and release after two edges, test bypass, the two-flop
       synchronizer and the clock multiplexer
   * - ``allocator_tb``
     - see the allocator's page

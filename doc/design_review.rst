Design review
=============

The specification was reviewed before any design work, from the requirements
alone, and a second time later. A last table holds faults found after RTL
freeze while the crossing report of the top was worked through. Each row below is a fault that was shown with
a concrete case. The specification was changed for every one of them, and the
last column names the test or run that shows the fix. Bench runs are named by
their plusarg (``test=...``) and run in the top-level testbench. Items that are
not yet covered stand in ``tb/pending`` or ``signoff/pending`` with their
reason.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one clock gate per section enabled by its own input valid, gated
       flops never saw an edge during reset, a write in a gap cycle met a
       stopped clock, a second section took a held pair twice, and about 60
       samples stayed in a tile when the stream stopped.
     - high
     - One sample enable per tile gates every section, the gate is open during
       reset, a valid bit travels with each pair, latency is fixed in samples,
       registers stay on the free clock, and an idle input flushes the
       pipeline. The top's input registers share the tile's reset delay.
     - ``test=frontend`` (random stops, flush, model comparison),
       ``test=resets``, the four-state run ``test=xprop``
   * - R2
     - Switching the coefficient set at one sample index put the recursion's
       first use of a tracking update at 20 cycles, against a limit of 16.
     - high
     - A tracking update loads every stage on the same cycle. Seeds and
       retunes still switch at one sample index.
     - The latency assertion in the notch section (fails above 16 cycles),
       active in every bench run
   * - R3
     - With synchronous resets, trst_n low and TCK stopped left the TAP and
       the MBIST start at random values.
     - high
     - The TAP's flops reset asynchronously on trst_n. The MBIST start is
       synchronized into the core clock and acts only out of core reset.
     - ``test=resets`` (TCK held low through trst_n), ``test=xprop`` from a
       random start, and the TAP unit bench
   * - R4
     - An endless bin sum wrapped after 256 bursts at full scale, and old
       peaks survived a chain reselect.
     - high
     - Accumulate a programmed 2^m bursts, write the first burst without
       adding, saturate, restart on reselect and MBIST, tag the result with
       its chain.
     - ``test=spectrum``
   * - R5
     - An IR split of 0.6% in the tile and 1.8% at the top did not fit the
       clustered SRAMs under two bump columns.
     - high
     - 0.4% in the tile and 2.0% at the top, SRAMs spread under tiles 2 to 5,
       a denser top grid over the middle.
     - Sign-off ``ir`` check at both levels (not yet run with the workload,
       see ``signoff/pending``)
   * - R6
     - A 10 ns TDO output delay against the rising edge of TCK left negative
       slack in every mode.
     - high
     - The output delay is given against the falling edge that launches TDO.
     - Sign-off ``slack`` at the top in every mode (not yet run)
   * - R7
     - After a fabric reset alone, an old tile read's acknowledge completed a
       new write with OKAY.
     - medium
     - A tag bit travels with every bridge transfer and its acknowledge.
     - ``test=resets`` (fabric reset in each cycle of a tile transfer) and
       the control unit bench
   * - R8
     - MBIST stopped the monitor but not the allocator, which seeded notches
       from March data.
     - medium
     - MBIST freezes the allocator, aborts the burst and drains the monitor
       before switching the wrappers, and AHB reads of SRAM windows get ERROR.
     - ``test=mbist``
   * - R9
     - A depth reading spread over four bus words mixed two windows.
     - medium
     - One word holds both powers of one window as 16-bit floats.
     - ``test=control`` (depth reads around window ends at K = 8)
   * - R10
     - Software and the allocator could write the same notch in turn.
     - medium
     - An owner bit per notch, writes from the other requester refused.
     - ``test=allocator`` (software writes around the allocator's seed
       sequence)
   * - R11
     - 16 samples per cycle cannot be reached at the front-end's valid rate.
     - medium
     - The figure is counted with every valid high, from the first output
       sample to the last. A second run uses the front-end pattern.
     - ``test=workload``, ``test=frontend``
   * - R12
     - Hold buffers came to about 8% of the top's area.
     - medium
     - Tiles pad their own inputs, SRAM clock pins hang on the register tree,
       delay cells are allowed, and tile views omit set_driving_cell.
     - Hold-buffer area script after hold repair (not yet run)
   * - R13
     - The cells settings were read as ceilings.
     - medium
     - The settings stay at twice each level's estimate and NOTCHES is chosen
       by the total.
     - Size check at each level on the trial synthesis (the tile passed it)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a 2^16-sample meter window and one-burst accumulations, the
       allocator released a notch on a depth reading from a window that ended
       before the seed, so the notch was seeded and released over and over.
     - high
     - Both meters restart at each seed, retune and release, the depth reading
       is invalid until a full window after the switch has ended, and the
       allocator releases only on a valid reading.
     - ``test=allocator``
   * - S2
     - A tracking update during a retune could overwrite the new zero with the
       old one, or give the recursion a new a^8 while its numerators were still
       built with the old set.
     - high
     - From a seed or retune until its first output reaches the phase
       detector, tracking loads are blocked, updates in flight are discarded
       and the integrator holds.
     - Notch unit test and ``test=frontend`` (retune with tracking on,
       compared with the model)
   * - S3
     - After a fabric reset alone, the reset tag matched the acknowledge of an
       old transfer, and a write left waiting in the core could land with its
       address and data cleared.
     - high
     - The bridge's address and data registers are not reset, and after a
       fabric reset core accesses get ERROR until the core side shows that the
       old transfer has ended.
     - ``test=resets``
   * - S4
     - A completed spectrum was overwritten about 2 us after it completed,
       while software needed about 3 us to read it, and the bin port had no
       access rule.
     - medium
     - A software lock keeps the completed accumulation. AHB bin reads are
       allowed only under the lock and outside MBIST, and get ERROR otherwise.
     - ``test=spectrum``

After RTL freeze
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The reset synchronizers cleared at once when their pin fell, while every
       other flop of their domains resets synchronously, so ``core_rst_n`` and
       ``ahb_rst_n`` reached those flops' data inputs at any time in the cycle.
     - medium
     - Both edges of each reset pass through the synchronizer's two flops, and
       the clocks run during reset.
     - ``test=resets`` and ``test=xprop``
   * - F2
     - Synthesis built the test bypass of each reset synchronizer as an OA222
       with the consensus term (pin or second stage), so with ``test_mode``
       held low the pin still reached the domain reset, and through it about
       970 synchronously reset flops of each mode (crossing check of the top's
       second and third whole sign-off runs).
     - medium
     - The bypass is an AND-OR of kit cells that synthesis keeps, as in the test
       clock multiplexer.
     - The crossing check of the top's whole sign-off

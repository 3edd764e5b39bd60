Clock gate enable mutants
=========================

The power work put 29 ``nbic_clock_gate`` instances into ``rtl/tile`` and
``rtl/top``, several of them inside generate loops, and each has an enable of
its own. The registers behind a gate keep their load conditions, so a gate that
opens too often changes no value, and only the unit benches' gate checks can
see it. ``make check-enable-mutants`` (``tests/mutants/run_enables.py``) gives
every gate three kinds of mutant: its enable stuck at 1, stuck at 0, and each
OR term of the enable removed in turn, the reset term included. For the tile
arbiter's field gate it also removes each term of the inner OR
(``sw_pending || alloc_pending``), and for the delay line's SRAM gate each
side of ``ram_wen | ram_ren``. That makes 122 mutants. Each one is written
into a copy of ``rtl/``, ``tests/`` and ``model/`` and run against the unit
bench that must catch it, which must fail with the message that the list
gives. An enable net that drives only its gate is changed at its assign, and a
signal that other logic also reads (``advance``, ``take``, ``pair_ready``,
``window_end`` and the valid bits) is changed at the gate's port alone.

The replay fails where a listed gate's terms no longer match the RTL, and where
a gate in the RTL has no entry, so the list can't fall behind the design.

What was run
------------

``make check-enable-mutants`` at commit ``fb17b7d``, four mutants at a time,
in Verilator only. The benches keep their short settings from the survivor
replay: the control, MBIST and allocator benches on seeds 1 and 2, the notch
bench on its one stimulus, the monitor's ``mbist`` scenario, and the tile
bench at ``NOTCHES`` = 2 with its ``owners``, ``resets`` and ``seeds``
scenarios. The run took 357 s beside a layout run. Every bench first passed on
the RTL::

  allocator   13 mutants: 10 caught, 3 equivalent
  control      8 mutants: 8 caught
  mbist       23 mutants: 20 caught, 3 equivalent
  monitor     13 mutants: 13 caught
  notch       55 mutants: 55 caught
  tile        10 mutants: 10 caught
  enable mutants: 0 of 122 not caught, 6 equivalent, 0 unit benches failing on the RTL, 357 s

The eight mutants of the seven SRAM gates are caught by the MBIST bench, which
checks that each SRAM's clock pulses in exactly the edges in which its wrapper
enables an access. The MBIST sequence gate's mutants are matched on the bench's
check that the sequence clock runs in every reset edge, since the seven SRAM
selects left that gate (the sequence registers now reset only through it). An
earlier run of the 114 mutants of the other gates, at commit ``d40d856``, gave
the same verdicts in 509 s.

``make check-enable-mutants-bad`` runs the replay on one bad input, the notch
datapath's enable with its two terms swapped, which changes nothing. The
replay must report it as not caught and exit non-zero, and it did::

  bad input: nbic_notch u_gate with its terms swapped (notch): SURVIVED
  enable mutants: 1 of 1 not caught, 0 equivalent, 0 unit benches failing on the RTL, 24 s
  CHECK enable-mutants-bad PASS: the replay failed on the mutant that changes nothing

With the bench changes below, ``make check-mutants`` still reports 0 of 10
survivors not caught, and ``make unit`` passes in both simulators (both run at
commit ``b5140fa``, whose benches are those of ``d40d856``).

First replay and the bench changes
----------------------------------

A first replay of the same mutants against the benches as they stood at
``e9a1172`` left 20 of the 114 uncaught. Three more notch mutants failed with
another message than the draft list expected, and the list was corrected.

=========  =======  ================  ======================
Bench      Mutants  Survived, first   Not caught, ``d40d856``
=========  =======  ================  ======================
notch      55       6                 0
tile       10       2                 0
monitor    13       3                 0
control    8        1                 0
mbist      15       3                 0 (3 equivalent)
allocator  13       5                 0 (3 equivalent)
=========  =======  ================  ======================

The RTL was not changed. The benches gained these checks:

- Notch bench. The seven gates whose enable has a reset term (datapath,
  coefficient sets, next set, tracking step, lookup issue, radius and
  sequencer) must be open in every reset cycle, as the section's description
  says, because their registers reset synchronously. The stimulus resets for
  three cycles in mid-traffic, but the datapath, the next set, the sequencer,
  the radius powers and the issue state were rewritten before anything read
  them, so the outputs never showed a register that missed its reset. The
  radius ``done`` must also last exactly one cycle. Without ``done`` in its
  enable the gate shuts in the cycle that should clear it, and ``done`` stays
  high until the next start, which the sequencer happens to ignore.
- Tile bench. Each meter's snapshot gate must stay shut for seven cycles after
  it opens, because a window is at least eight pairs (``window_log2`` of 4).
  The snapshot loads only at a window end, so a gate stuck open changed nothing
  else. The register gate without ``load_next`` was already caught by the
  ``owners`` scenario, where a load waits behind a busy section and is issued
  with no request in the pipeline, so the replay runs that scenario.
- Monitor bench. The polyphase hold, total and output point clocks must stay
  shut when no capture read has been made for ten cycles. The burst clock must
  run in every reset edge after the first, and the bench now holds
  ``mon_enable`` high with ``chain_sel`` at 0 through its reset, because
  otherwise the restart term kept the gate open in reset and hid a lost reset
  term.
- Control bench. Each tile bus stage's field clock may run only in an edge
  with its request. The stage reloads the arbiter's copy, which changes only
  with a grant, so a stage gate stuck open loaded the same value.
- Allocator bench. A freeze that arrives in IDLE must bring ``frozen`` within
  40 cycles, because MBIST can start while no round is under way. The bench
  froze the allocator only during its bin reads before, where the state term
  kept the gate open. The round sequencer's clock must also run in every reset
  edge after the first, since Verilator's random start state nearly always
  opened it through the state term.
- The MBIST and allocator benches print their gate figures, the open edges of
  each gated clock, and ``tests/test/run_test.py`` shows them on a pass. The
  replay compares them for the equivalent mutants.

Equivalent mutants
------------------

Six removed terms are implied by the others in every state that can be reached
(for ``tb_ack``, under the tile bus protocol), so the enable, and with it every
open cycle, is unchanged. The list gives each
one's reason, the replay reports them as equivalent, and it requires their
bench to pass with the same gate figures as on the RTL (for example
``clock gates: round sequencer open in 82202 edges, peak records in 432`` on
seed 1 of the allocator bench, for the RTL and for each of its three).

- March engine without ``(read_valid != '0)``. A read enters ``read_valid``
  only while ``running``. A run ends in reset or with ``clear_q``, which both
  clear ``read_valid``, or with its last operation, which starts the six-cycle
  drain, while a read leaves ``read_valid`` three cycles after it was issued.
- March engine without ``lane_valid``, which follows ``read_valid[2]`` a cycle
  later, and without ``mismatch``, which follows ``lane_valid`` a cycle later.
  Both are still within the run or its drain.
- Allocator sequencer without ``tb_req``. It is set only in an edge that leaves
  the sequencer outside IDLE (READ_REGS, WRITE, SWEEP_READ, SWEEP_WRITE, or
  FREEZING where a freeze overrides), and the next edge clears it.
- Allocator sequencer without ``tb_ack``. An acknowledge answers only the
  allocator's own request, and every state that sends one waits for it outside
  IDLE, FREEZING through ``bus_busy``. This one rests on the tile bus protocol
  as well as on the allocator: a reset clears the arbiter's requests together
  with the allocator, so no acknowledge arrives in IDLE.
- Allocator sequencer without ``bin_req``, which is set only on the step into
  READ_BINS and cleared on the step out of it or by a freeze.

Every mutant
------------

The table is taken from the run's output. Long hexadecimal words of the bench
messages are cut to their first eight digits here.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 10 38

   * - Gate
     - Mutant
     - Bench
     - Verdict
     - Bench message
   * - ``nbic_notch u_gate``
     - stuck at 1
     - notch
     - caught
     - ``cycle 94: dout 5440c52904b2 valid 1 busy 0 switch 0 freq 0000, expected 00001dbd...``
   * - ``nbic_notch u_gate``
     - stuck at 0
     - notch
     - caught
     - ``datapath gate shut in reset at cycle 0``
   * - ``nbic_notch u_gate``
     - without ``sample_en``
     - notch
     - caught
     - ``cycle 32: dout 000000000000 valid 0 busy 0 switch 0 freq 0000, expected 00001aa7...``
   * - ``nbic_notch u_gate``
     - without ``!rst_n``
     - notch
     - caught
     - ``datapath gate shut in reset at cycle 0``
   * - ``nbic_notch_coeff u_next_gate``
     - stuck at 1
     - notch
     - caught
     - ``next set gate open in 16636 of 16636 cycles, limit 50 %``
   * - ``nbic_notch_coeff u_next_gate``
     - stuck at 0
     - notch
     - caught
     - ``next set gate shut in reset at cycle 0``
   * - ``nbic_notch_coeff u_next_gate``
     - without ``c_ready``
     - notch
     - caught
     - ``cycle 384: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_coeff u_next_gate``
     - without ``a_ready``
     - notch
     - caught
     - ``cycle 386: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_coeff u_next_gate``
     - without ``!rst_n``
     - notch
     - caught
     - ``next set gate shut in reset at cycle 0``
   * - ``nbic_notch_coeff u_stage_gate``
     - stuck at 1
     - notch
     - caught
     - ``coefficient sets gate open in 16636 of 16636 cycles, limit 12 %``
   * - ``nbic_notch_coeff u_stage_gate``
     - stuck at 0
     - notch
     - caught
     - ``coefficient sets gate shut in reset at cycle 0``
   * - ``nbic_notch_coeff u_stage_gate``
     - without ``(a_ready && (a_index == 2'd3))``
     - notch
     - caught
     - ``cycle 422: dout 09e29b19a392 valid 1 busy 0 switch 0 freq 2657, expected 132b909d...``
   * - ``nbic_notch_coeff u_stage_gate``
     - without ``load_zero``
     - notch
     - caught
     - ``cycle 403: dout 8007ff80071b valid 1 busy 1 switch 1 freq 0000, expected 00007a48...``
   * - ``nbic_notch_coeff u_stage_gate``
     - without ``load_first``
     - notch
     - caught
     - ``cycle 403: dout a047ff800553 valid 1 busy 1 switch 1 freq 0000, expected 00007a48...``
   * - ``nbic_notch_coeff u_stage_gate``
     - without ``load_second``
     - notch
     - caught
     - ``cycle 403: dout cde7ff800508 valid 1 busy 1 switch 1 freq 0000, expected 00007a48...``
   * - ``nbic_notch_coeff u_stage_gate``
     - without ``load_third``
     - notch
     - caught
     - ``cycle 403: dout c0c7ff800480 valid 1 busy 1 switch 1 freq 0000, expected 00007a48...``
   * - ``nbic_notch_coeff u_stage_gate``
     - without ``load_pole``
     - notch
     - caught
     - ``cycle 403: dout b197ff8003ad valid 1 busy 1 switch 1 freq 0000, expected 00007a48...``
   * - ``nbic_notch_coeff u_stage_gate``
     - without ``!rst_n``
     - notch
     - caught
     - ``coefficient sets gate shut in reset at cycle 0``
   * - ``nbic_notch_sequencer u_gate``
     - stuck at 1
     - notch
     - caught
     - ``sequencer gate open in 16636 of 16636 cycles, limit 10 %``
   * - ``nbic_notch_sequencer u_gate``
     - stuck at 0
     - notch
     - caught
     - ``sequencer gate shut in reset at cycle 0``
   * - ``nbic_notch_sequencer u_gate``
     - without ``load``
     - notch
     - caught
     - ``cycle 373: dout 000000000000 valid 0 busy 0 switch 0 freq 0000, expected 00002000...``
   * - ``nbic_notch_sequencer u_gate``
     - without ``busy``
     - notch
     - caught
     - ``launch_freq is 0000 after a start``
   * - ``nbic_notch_sequencer u_gate``
     - without ``!rst_n``
     - notch
     - caught
     - ``sequencer gate shut in reset at cycle 0``
   * - ``nbic_notch_track u_capture_gate``
     - stuck at 1
     - notch
     - caught
     - ``tracking capture gate open in 16636 of 16636 cycles, limit 12 %``
   * - ``nbic_notch_track u_capture_gate``
     - stuck at 0
     - notch
     - caught
     - ``cycle 410: dout 8f5baecf8800 valid 1 busy 0 switch 0 freq 2658, expected 132b98f5...``
   * - ``nbic_notch_track u_pair_gate``
     - stuck at 1
     - notch
     - caught
     - ``tracking pair gate open in 16636 of 16636 cycles, limit 12 %``
   * - ``nbic_notch_track u_pair_gate``
     - stuck at 0
     - notch
     - caught
     - ``cycle 410: dout 8f5baecf8800 valid 1 busy 0 switch 0 freq 2658, expected 132b98f5...``
   * - ``nbic_notch_track u_product_gate``
     - stuck at 1
     - notch
     - caught
     - ``tracking product gate open in 16636 of 16636 cycles, limit 12 %``
   * - ``nbic_notch_track u_product_gate``
     - stuck at 0
     - notch
     - caught
     - ``cycle 410: dout 8f5baecf8800 valid 1 busy 0 switch 0 freq 2658, expected 132b98f5...``
   * - ``nbic_notch_track u_step_gate``
     - stuck at 1
     - notch
     - caught
     - ``tracking step gate open in 16636 of 16636 cycles, limit 35 %``
   * - ``nbic_notch_track u_step_gate``
     - stuck at 0
     - notch
     - caught
     - ``tracking step gate shut in reset at cycle 0``
   * - ``nbic_notch_track u_step_gate``
     - without ``stage_valid[2]``
     - notch
     - caught
     - ``cycle 410: dout 8f5baecf8800 valid 1 busy 0 switch 0 freq 2658, expected 132b98f5...``
   * - ``nbic_notch_track u_step_gate``
     - without ``stage_valid[3]``
     - notch
     - caught
     - ``cycle 410: dout 8f5baecf8800 valid 1 busy 0 switch 0 freq 2658, expected 132b98f5...``
   * - ``nbic_notch_track u_step_gate``
     - without ``stage_valid[4]``
     - notch
     - caught
     - ``cycle 410: dout 8f5baecf8800 valid 1 busy 0 switch 0 freq 2658, expected 132b98f5...``
   * - ``nbic_notch_track u_step_gate``
     - without ``switch_out``
     - notch
     - caught
     - ``cycle 404: dout 7ff21e7117ff valid 1 busy 0 switch 0 freq 0000, expected 132c17ff...``
   * - ``nbic_notch_track u_step_gate``
     - without ``!rst_n``
     - notch
     - caught
     - ``tracking step gate shut in reset at cycle 0``
   * - ``nbic_notch_radius u_gate``
     - stuck at 1
     - notch
     - caught
     - ``radius gate open in 16636 of 16636 cycles, limit 5 %``
   * - ``nbic_notch_radius u_gate``
     - stuck at 0
     - notch
     - caught
     - ``radius gate shut in reset at cycle 0``
   * - ``nbic_notch_radius u_gate``
     - without ``start``
     - notch
     - caught
     - ``cycle 384: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_radius u_gate``
     - without ``(phase != 3'd0)``
     - notch
     - caught
     - ``cycle 384: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_radius u_gate``
     - without ``done``
     - notch
     - caught
     - ``radius done high in two cycles in a row``
   * - ``nbic_notch_radius u_gate``
     - without ``after_reset``
     - tile
     - caught
     - ``radius squares do not follow the operand 0000``
   * - ``nbic_notch_radius u_gate``
     - without ``!rst_n``
     - notch
     - caught
     - ``radius gate shut in reset at cycle 0``
   * - ``nbic_notch_lookup u_issue_gate``
     - stuck at 1
     - notch
     - caught
     - ``lookup issue gate open in 16636 of 16636 cycles, limit 45 %``
   * - ``nbic_notch_lookup u_issue_gate``
     - stuck at 0
     - notch
     - caught
     - ``lookup issue gate shut in reset at cycle 0``
   * - ``nbic_notch_lookup u_issue_gate``
     - without ``launch``
     - notch
     - caught
     - ``cycle 384: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_lookup u_issue_gate``
     - without ``issuing``
     - notch
     - caught
     - ``cycle 387: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_lookup u_issue_gate``
     - without ``!rst_n``
     - notch
     - caught
     - ``lookup issue gate shut in reset at cycle 0``
   * - ``nbic_notch_lookup u_table_gate``
     - stuck at 1
     - notch
     - caught
     - ``lookup table gate open in 16636 of 16636 cycles, limit 45 %``
   * - ``nbic_notch_lookup u_table_gate``
     - stuck at 0
     - notch
     - caught
     - ``cycle 384: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_lookup u_unit_gate``
     - stuck at 1
     - notch
     - caught
     - ``lookup unit gate open in 16636 of 16636 cycles, limit 45 %``
   * - ``nbic_notch_lookup u_unit_gate``
     - stuck at 0
     - notch
     - caught
     - ``cycle 384: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_lookup u_product_gate``
     - stuck at 1
     - notch
     - caught
     - ``lookup product gate open in 16636 of 16636 cycles, limit 45 %``
   * - ``nbic_notch_lookup u_product_gate``
     - stuck at 0
     - notch
     - caught
     - ``cycle 386: next set 00000000..., expected 00000000...``
   * - ``nbic_notch_lookup u_scaled_gate``
     - stuck at 1
     - notch
     - caught
     - ``lookup scaled gate open in 16636 of 16636 cycles, limit 45 %``
   * - ``nbic_notch_lookup u_scaled_gate``
     - stuck at 0
     - notch
     - caught
     - ``cycle 386: next set 00000000..., expected 00000000...``
   * - ``nbic_tile_regs u_gate``
     - stuck at 1
     - tile
     - caught
     - ``register clock gate open with no request, reset or load``
   * - ``nbic_tile_regs u_gate``
     - stuck at 0
     - tile
     - caught
     - ``cycle 87: ack 1 rdata 00000000, model 1 20010003``
   * - ``nbic_tile_regs u_gate``
     - without ``request``
     - tile
     - caught
     - ``cycle 61: ack 1 rdata 00000000, model 1 00000001``
   * - ``nbic_tile_regs u_gate``
     - without ``answer``
     - tile
     - caught
     - ``cycle 61: ack 1 rdata 00000000, model 1 00000001``
   * - ``nbic_tile_regs u_gate``
     - without ``ctl_ack``
     - tile
     - caught
     - ``cycle 31: ack 0 rdata 2040003e, model 0 00000000``
   * - ``nbic_tile_regs u_gate``
     - without ``(|load_next)``
     - tile
     - caught
     - ``cycle 365: dout 1 800662528c29, model 1 800427518efe``
   * - ``nbic_tile_regs u_gate``
     - without ``!rst_n``
     - tile
     - caught
     - ``cycle 88: dout 1 7ff1a115dcdc, model 1 7967ff800800``
   * - ``nbic_power_meter u_snapshot_gate``
     - stuck at 1
     - tile
     - caught
     - ``snapshot clock gate of meter 1 open again 1 cycles after it opened``
   * - ``nbic_power_meter u_snapshot_gate``
     - stuck at 0
     - tile
     - caught
     - ``cycle 497: ack 1 rdata 00000000, model 1 79b37b25``
   * - ``nbic_polyphase u_held_gate``
     - stuck at 1
     - monitor
     - caught
     - ``polyphase held clock ran with no capture read in 10 cycles``
   * - ``nbic_polyphase u_held_gate``
     - stuck at 0
     - monitor
     - caught
     - ``accumulation 1: 256 bins differ``
   * - ``nbic_polyphase u_total_gate``
     - stuck at 1
     - monitor
     - caught
     - ``accumulation 1: 256 bins differ``
   * - ``nbic_polyphase u_total_gate``
     - stuck at 0
     - monitor
     - caught
     - ``error 400001 watchdog``
   * - ``nbic_polyphase u_point_gate``
     - stuck at 1
     - monitor
     - caught
     - ``polyphase point clock ran with no capture read in 10 cycles``
   * - ``nbic_polyphase u_point_gate``
     - stuck at 0
     - monitor
     - caught
     - ``accumulation 1: 256 bins differ``
   * - ``nbic_polyphase u_point_gate``
     - without ``total_valid``
     - monitor
     - caught
     - ``accumulation 1: 254 bins differ``
   * - ``nbic_polyphase u_point_gate``
     - without ``lane_one_pending``
     - monitor
     - caught
     - ``accumulation 1: 256 bins differ``
   * - ``nbic_tile_bus_stage u_fields_gate``
     - stuck at 1
     - control
     - caught
     - ``field clock of tile bus stage 0 ran without a request``
   * - ``nbic_tile_bus_stage u_fields_gate``
     - stuck at 0
     - control
     - caught
     - ``read after recovery``
   * - ``nbic_march u_engine_gate``
     - stuck at 1
     - mbist
     - caught
     - ``March engine clock ran outside MBIST``
   * - ``nbic_march u_engine_gate``
     - stuck at 0
     - mbist
     - caught
     - ``March engine active outside MBIST``
   * - ``nbic_march u_engine_gate``
     - without ``!rst_n``
     - mbist
     - caught
     - ``status not cleared by core reset``
   * - ``nbic_march u_engine_gate``
     - without ``clear_q``
     - mbist
     - caught
     - ``March engine active outside MBIST``
   * - ``nbic_march u_engine_gate``
     - without ``start_q``
     - mbist
     - caught
     - ``SRAM 3 clean status 00000000000``
   * - ``nbic_march u_engine_gate``
     - without ``running``
     - mbist
     - caught
     - ``SRAM 3 clean status 00000000000``
   * - ``nbic_march u_engine_gate``
     - without ``draining``
     - mbist
     - caught
     - ``SRAM 2 clean status 00000000000``
   * - ``nbic_march u_engine_gate``
     - without ``(read_valid != '0)``
     - mbist
     - equivalent
     - passes with the gate figures of the RTL
   * - ``nbic_march u_engine_gate``
     - without ``lane_valid``
     - mbist
     - equivalent
     - passes with the gate figures of the RTL
   * - ``nbic_march u_engine_gate``
     - without ``mismatch``
     - mbist
     - equivalent
     - passes with the gate figures of the RTL
   * - ``nbic_monitor_ctrl u_burst_gate``
     - stuck at 1
     - monitor
     - caught
     - ``burst clock of the monitor control ran while idle without a restart``
   * - ``nbic_monitor_ctrl u_burst_gate``
     - stuck at 0
     - monitor
     - caught
     - ``burst clock of the monitor control shut in reset``
   * - ``nbic_monitor_ctrl u_burst_gate``
     - without ``!rst_n``
     - monitor
     - caught
     - ``burst clock of the monitor control shut in reset``
   * - ``nbic_monitor_ctrl u_burst_gate``
     - without ``restart``
     - monitor
     - caught
     - ``accumulation 1 spans a restart``
   * - ``nbic_monitor_ctrl u_burst_gate``
     - without ``(capture_full && !running && !pending)``
     - monitor
     - caught
     - ``error 400001 watchdog``
   * - ``nbic_mbist_ctrl u_sequence_gate``
     - stuck at 1
     - mbist
     - caught
     - ``MBIST sequence clock ran outside MBIST``
   * - ``nbic_mbist_ctrl u_sequence_gate``
     - stuck at 0
     - mbist
     - caught
     - ``wrapper selects disagree: 1100011``
   * - ``nbic_mbist_ctrl u_sequence_gate``
     - without ``!rst_n``
     - mbist
     - caught
     - ``wrapper selects disagree: 1100011``
   * - ``nbic_mbist_ctrl u_sequence_gate``
     - without ``start_request``
     - mbist
     - caught
     - ``SRAM 2 clean status 00000000000``
   * - ``nbic_mbist_ctrl u_sequence_gate``
     - without ``(state != IDLE)``
     - mbist
     - caught
     - ``SRAM 0 clean status 00000000000``
   * - ``nbic_allocator u_record_gate``
     - stuck at 1
     - allocator
     - caught
     - ``peak record clock ran without a bin over the threshold in stage 4``
   * - ``nbic_allocator u_record_gate``
     - stuck at 0
     - allocator
     - caught
     - ``round 186 status 00da0e00, model 00aaae00``
   * - ``nbic_allocator u_sequence_gate``
     - stuck at 1
     - allocator
     - caught
     - ``round sequencer clock ran while the allocator was idle``
   * - ``nbic_allocator u_sequence_gate``
     - stuck at 0
     - allocator
     - caught
     - ``outputs not idle after reset``
   * - ``nbic_allocator u_sequence_gate``
     - without ``!rst_n``
     - allocator
     - caught
     - ``round sequencer clock shut in reset``
   * - ``nbic_allocator u_sequence_gate``
     - without ``(state != step(IDLE))``
     - allocator
     - caught
     - ``round 0 made 0 writes, model 1``
   * - ``nbic_allocator u_sequence_gate``
     - without ``sweep_pending``
     - allocator
     - caught
     - ``round 181 status 009a9e30, model 009aae30``
   * - ``nbic_allocator u_sequence_gate``
     - without ``round_due``
     - allocator
     - caught
     - ``round 0 made 0 writes, model 1``
   * - ``nbic_allocator u_sequence_gate``
     - without ``tb_req``
     - allocator
     - equivalent
     - passes with the gate figures of the RTL
   * - ``nbic_allocator u_sequence_gate``
     - without ``tb_ack``
     - allocator
     - equivalent
     - passes with the gate figures of the RTL
   * - ``nbic_allocator u_sequence_gate``
     - without ``bin_req``
     - allocator
     - equivalent
     - passes with the gate figures of the RTL
   * - ``nbic_allocator u_sequence_gate``
     - without ``freeze_q``
     - allocator
     - caught
     - ``no frozen within 40 cycles of a freeze in IDLE``
   * - ``nbic_allocator u_sequence_gate``
     - without ``(enable_last != cfg_enable)``
     - allocator
     - caught
     - ``sweep released 0000, owned 1494``
   * - ``nbic_tile_arbiter u_fields_gate``
     - stuck at 1
     - control
     - caught
     - ``arbiter field clock ran with no request waiting``
   * - ``nbic_tile_arbiter u_fields_gate``
     - stuck at 0
     - control
     - caught
     - ``allocator read returned another transfer's data``
   * - ``nbic_tile_arbiter u_fields_gate``
     - without ``alloc_req``
     - control
     - caught
     - ``allocator read returned another transfer's data``
   * - ``nbic_tile_arbiter u_fields_gate``
     - without ``(bus_open && (sw_pending || alloc_pending))``
     - control
     - caught
     - ``read after recovery``
   * - ``nbic_tile_arbiter u_fields_gate``
     - without ``sw_pending``
     - control
     - caught
     - ``tile register reset with the core``
   * - ``nbic_tile_arbiter u_fields_gate``
     - without ``alloc_pending``
     - control
     - caught
     - ``allocator read returned another transfer's data``

Not checked
-----------

- The mutants run in Verilator only, not in the four-state simulator.
- Factors of an AND are not removed: ``bus_open`` in the arbiter's field
  enable, the two terms of the peak record enable, and the terms inside
  ``take``, ``window_end``, ``even_ready`` and ``pair_ready``, which are
  functional signals of their own.
- Two mutants are caught only by a hang: the polyphase total gate stuck at 0
  and the burst gate without its capture-full term stop the monitor, and the
  bench's watchdog ends the run at 400,000 cycles.
- The gate figures of the equivalent mutants are compared on the seeds that
  the replay runs, and the equivalence itself rests on the reasons above.
- The replay adds 6 to 12 minutes at four jobs to ``make test``, where it
  runs beside ``make check-mutants``, depending on the machine's other load.
  It keeps each copy's log and sources, and removes a copy's bench build once
  the bench has answered as listed.

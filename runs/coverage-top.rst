Branch coverage of the top bench
================================

The sign-off coverage check of ``nbic_top`` asks for 90% of the RTL's branches over every run of
the bench. With the sweep run in place the bench reached 89.7%, and the sweep had already read
every entry of the tile's trig ROM. Most of what was left is code that no input reaches, so we
added stimulus for the reachable arms and looked for the cause of each of the others.

What was added
--------------

A tenth run, ``test=testlogic``, walks the TAP through the states that the other runs skip and
then resets the core in ``test_mode``. Each step is judged at the ports:

* an IR scan of IDCODE interrupted by Pause-IR, checked by the captured ``0001`` on TDO,
* a 40-bit DR scan with two pauses, which must give the IDCODE value and then the first eight bits
  shifted in, so no bit is lost or repeated across Pause-DR and Exit2-DR,
* an IR scan and a bypass scan that both update from Exit2, checked by the bypass delay of one bit,
* Capture-IR straight to Exit1-IR and Update-IR, which must select IDCODE (the captured ``0001``),
* Capture-DR straight to Update-DR in MBIST_CTRL, which must start nothing, and a 1 shifted in,
  paused and updated from Exit2-DR, which must start a March run that passes on all seven SRAMs,
* a core reset at its minimum length during numbered traffic in mission mode and again in
  ``test_mode``, where the first pair that gets through must come exactly two core cycles sooner
  after the pin rises, because the synchronizer is bypassed. ``test_mode`` changes only while
  ``ahb_rst_n`` holds the fabric in reset.

``test=control`` now also issues four pairs of AHB transfers back to back, with the second address
phase in the data phase of the first, and checks the data that each read returns.

The new run adds 10 us of simulation. All ten runs took 21.3 s in the sign-off bench
(24.9 s for nine before, the difference being load on the machine).

Results
-------

Both from ``signoff run signoff/nbic_top.toml --only lock,design,bench,coverage``::

  fail branches: 89.747 % (at least 90), 2556 of 2848 covered
  pass branches: 90.344 % (at least 90), 2573 of 2848 covered

==================  ============  ============
Figure              Before        After
==================  ============  ============
Branches            89.7% (2556)  90.3% (2573)
Lines               92.7%         92.8%
Runs                9             10
Simulation          24.9 s        21.3 s
==================  ============  ============

Arms that no input reaches
--------------------------

Of the 275 arms still open, 273 cannot be reached from the ports of the design as built.

The twiddle ROM has a case item for every exponent 0 to 255, for the real and the imaginary part.
Twiddle stage ``PAIR`` looks up ``n3 * k << 2 PAIR``, where the quadrant of the position gives
k = 0, 2, 1 or 3 and n3 takes the low 6, 4 or 2 bits of the position. Over all 256 positions the
three stages therefore produce 127 exponents: every value up to 63, the even values up to 126, the
multiples of 3 up to 189 and the multiples of 4 up to 180. The other 129 (for example 65, 67, 128
and everything from 190 up) are never addressed, which is exactly the 258 arms in
``uncovered.txt``. Every burst visits every position, so no longer or different spectrum run
reads them.

The allocator's 11 open arms read and decide on the second notch (``notch_count`` of 2, reads of
words 0x1A and 0x1B, the sweep's release of notch 1) or catch a state that is not one-hot. The
tiles are built with ``NOTCHES`` of 1, so ``TILE_INFO`` reports one notch, word 0x1A reads 0 and
the sweep never finds an owned notch 1. The state register only ever holds one-hot codes after
reset.

The others are:

* ``nbic_bridge_ahb`` line 78, a start in RECOVER. The AHB slave starts the bridge only when
  ``ready``, which is low in RECOVER, was high at the accepting edge.
* ``nbic_bridge_core`` line 159 and the allocator's ``default`` arm, codes outside the state
  encoding.
* ``nbic_march`` line 209, the first mismatch, which needs a faulty SRAM. The unit bench
  ``mbist_tb`` covers it with stuck bits.
* ``nbic_monitor_ctrl`` line 85, an ``acc_log2`` above 8, which the register file clamps on write.

Open items
----------

Two reachable arms stay open. ``nbic_bridge_ahb`` line 103 is a request that waits in ISSUE for
the previous handshake to return to zero. At 741 ps against 2.5 ns the core side returns it within
three fabric cycles, and even back-to-back transfers reach ISSUE later than that.
``nbic_bridge_core`` line 140 is a bin read dropped because MBIST starts while it waits for the
bin port, a race of about one core cycle between the TAP and the AHB port.

Excluding the unreachable arms under ``[[coverage.exclude]]`` in ``signoff/nbic_top.toml`` would
put the figure near 99.9%. Without that, the most that the RTL allows is 2575 of 2848 (90.4%),
so the margin over the limit stays small.

All ten runs also pass in the four-state simulator with the kit's cell models. The new stimulus
was not run on the netlists. It drives and reads only ports and registers and sets no input to an
unknown value.

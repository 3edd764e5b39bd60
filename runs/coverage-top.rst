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

Of the 275 arms still open, 273 could not be reached from the ports of the design as built.

Most were in the twiddle ROM, which had a case item for every exponent 0 to 255, for the real and
the imaginary part. Over all 256 positions the three twiddle stages address only 127 exponents,
so 129 of them (258 arms) were never read. Synthesis had also built the whole table in every
stage, so the ROM now has a first-quadrant table of its own for each stage, and every one of its
entries is read in each burst (run record "Twiddle tables per stage pair"). The same ten runs
then give::

  pass branches: 99.362 % (at least 90), 2492 of 2508 covered
  pass lines: 99.183 % (at least 90), 3640 of 3670 covered

The 16 arms left open are the 15 below that no input reaches and ``nbic_bridge_core`` line 140
under Open items. ``nbic_bridge_ahb`` line 103 was reached in this run.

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

No arm is excluded under ``[[coverage.exclude]]``. The most that the RTL allows is 2493 of 2508
(99.4%).

All ten runs also pass in the four-state simulator with the kit's cell models. The new stimulus
was not run on the netlists. It drives and reads only ports and registers and sets no input to an
unknown value.

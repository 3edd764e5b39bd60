Twiddle tables per stage pair
=============================

The three twiddle stages of the monitor's transform shared one ROM with a case item for every
exponent of W256. Each stage registered an 8-bit exponent ``n3 * bitrev(q) << 2 PAIR`` and looked it
up in its own copy of the whole table. Together the stages address 127 of the 256 exponents, the
second stage (``u_twiddle1``) only 31 and the third (``u_twiddle2``) only 7. The top bench counted
the other 129 as 258 arms that no input reaches.

What the netlist held
---------------------

Synthesis keeps every register as written, for the scan swap and the register-by-register proofs.
The exponent register therefore hides from the table which values reach it, and each stage got a
full 256-entry table. The register record of the top netlist also lists the low two exponent bits
of ``u_twiddle1`` and the low four of ``u_twiddle2`` as kept flops, although they load 0 in every
cycle::

  u_monitor.u_fft.u_twiddle2.exponent[0]  kept  u_monitor.u_fft.u_twiddle2.exponent[0]$_DFF_P_  QN  inverted

To size the waste we synthesized each stage alone with the project's libraries, cell list, Vt mix,
register policy and a 741 ps clock, once as it was, once with the entries that the stage never
addresses left as don't-care, and once with the new tables. The lookup alone is the exponent logic,
the exponent register, the table and a register on its 24 outputs.

====================  ==================  ==================  ==================
Lookup alone          Whole table         Don't-care          Per-stage table
====================  ==================  ==================  ==================
``u_twiddle0``        382 cells, 41.0     462 cells, 50.2     345 cells, 38.5
``u_twiddle1``        365 cells, 39.2     178 cells, 21.1     187 cells, 23.3
``u_twiddle2``        368 cells, 38.8     87 cells, 13.0      91 cells, 12.9
====================  ==================  ==================  ==================

Areas are in um2. The second and third stages carried about 16 and 26 um2 of table that serves no
function. In the first stage the whole table came out smaller than the don't-care version, so its
unused entries cost nothing there.

Fix
---

Each stage now works with W of its own block, N = 256 / 4^PAIR points. The exponent register is
``SPAN + 2`` bits wide (8, 6 and 4) and holds ``n3 * bitrev(q)`` without the shift, so the constant
bits are gone. The ROM takes ``PAIR`` as a parameter and holds only the first quadrant of its stage,
64, 16 or 4 entries, then turns the entry by the two quadrant bits of the exponent (times -j, then
times -1). Every entry of every table is addressed in each burst, so the ROM has no unreachable arm
and no default arm.

The values are unchanged. ``model/gen_twiddle_rom.py`` checks that turning the quadrant table gives
every entry of the W256 table that the model uses, and stops otherwise (seen to fail with a wrong
turn). A simulation of the old and new ROMs over every exponent of each stage, 336 values in all,
found no difference.

Whole stages and the top
------------------------

====================  ==========================  ==========================
Synthesis             Before                      After
====================  ==========================  ==========================
``u_twiddle0`` alone  3,603 cells, 506.2 um2      3,586 cells, 506.4 um2
``u_twiddle1`` alone  3,608 cells, 506.2 um2      3,487 cells, 495.9 um2
``u_twiddle2`` alone  3,554 cells, 503.2 um2      3,338 cells, 480.9 um2
``nbic_top``          44,858 cells, 10,812.1 um2  44,287 cells, 10,728.4 um2
Registers (top)       13,094                      13,088
Estimated miss        173 ps                      175 ps
Worst ideal slack     -1.8 ps                     -34.2 ps
====================  ==========================  ==========================

The top figures come from ``make synth-top`` on the commit before the change and on the change.
The top lost 571 cells, more than the 354 that the stages lost alone, because the rest of the
netlist shifts too. The worst ideal slack after the change is in the polyphase filter
(``u_polyphase.high_im[2][0][16]``), which the change does not touch. No twiddle path is among the
40 worst endpoints.

Checks
------

=========================================================  ======================================
Check                                                      Result
=========================================================  ======================================
``make lint``                                              pass at both levels
Monitor unit bench, five scenarios and one four-state run  all match the model bin for bin
Equivalence of the new top synthesis netlist with the RTL  equivalent, both proofs
Sign-off ``lock,design,bench`` of ``nbic_top``             pass, 15 of 15
Sign-off ``lock,design,bench,coverage`` of ``nbic_top``    pass, branches 99.4% (2492 of 2508)
=========================================================  ======================================

The tile's RTL is unchanged, so its bench and coverage were not rerun. The change has not been
through layout yet.

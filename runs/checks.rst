Project checks on the first netlists
====================================

The scripts in ``checks/`` measure the targets that the sign-off command leaves to the project: SLVT share, hold buffer area, tile utilization, channels between tiles, flat timing across both levels, the scan shift, BIST through the TAP and unknown control outputs after reset. Each make target (``make check-NAME``) prints one line ``CHECK NAME PASS|FAIL`` with its figures and exits non-zero on a failure. A missing input counts as a failure. By default the targets read the final layout of each level (``CHECK_STAGE=finish``). Flat timing reads the netlists and parasitics that the sign-off runs write.

No level has reached the clock tree yet, so we ran the checks on the synthesized netlists and on the placement recorded in *First placement of both levels* with ``CHECK_STAGE=synth`` or ``place``. Every check was also run once on an input that must fail, to show that it does.

Results on the current data
---------------------------

==============  ==============================  ======  ===================================================
Check           Input                           Result  Figures
==============  ==============================  ======  ===================================================
check-slvt      synthesized netlists            PASS    tile 8.6% of 47,516 cells, top 11.7% of 39,368
check-slvt      placed DEFs                     PASS    tile 11.4% of 50,934, top 12.9% of 45,886
check-holdbuf   (no DEF after hold repair yet)  FAIL    cannot run
check-util      placed tile DEF                 FAIL    63.6% against 68% +- 2, before the tree and routing
check-channels  placed DEFs                     PASS    every channel 11.988 um
check-flat      placed netlists                 FAIL    no parasitics, no clock tree
check-scan      placed netlists                 PASS    36 chains, 4,454 shift cycles, every bit correct
check-bist      synthesized and placed netlist  PASS    all 7 SRAMs done and passed 3.7 us after the start
check-xprop     RTL and synthesized netlist     PASS    1,766 samples each, none unknown
==============  ==============================  ======  ===================================================

The scan trace of the placed netlists found chains of 1,251 to 1,252 flops in the tile (0.1% from the mean) and 2,218 to 2,219 in the top's own chains (0.0%), with four lockup latches in the tile and one at the top, each where the chain moves to another clock branch. Every flop is on a chain except the TAP's and the reset synchronizers'.

Each check on a bad input
-------------------------

==============  ====================================================================  =========================================
Check           Bad input                                                             Line
==============  ====================================================================  =========================================
check-slvt      tile netlist with 9,500 RVT cells renamed to SLVT                     ``CHECK slvt FAIL nbic_tile 28.6% of 47516``
check-holdbuf   placed top, hold repaired at FF with ideal clocks and 40 ps margin    ``CHECK holdbuf FAIL nbic_top 10.01%``
check-util      placed tile DEF                                                       ``CHECK util FAIL 63.6% (target 68% +- 2)``
check-channels  an earlier placed top                                                 ``CHECK channels FAIL widest 12.096 um``
check-flat      placed netlists with placement-estimated SPEF                         ``CHECK flat FAIL ... with 158 drivers unannotated``
check-scan      tile netlist with one flop's scan enable tied low                     ``CHECK scan FAIL 8 of 36 chains shift wrongly``
check-scan      tile netlist with a lockup latch replaced by a buffer                 ``CHECK scan FAIL structure of 36 chains, 1 problems``
check-bist      bin bank model with bit 8 stuck at 1 at address 0x5A                  ``CHECK bist FAIL placed 2 of 7 SRAMs``
check-xprop     tile RTL whose ``dout_valid`` resets and loads only with a sample     ``CHECK xprop FAIL rtl 1766 of 1766 samples unknown``
==============  ====================================================================  =========================================

The hold-repaired top put 10,791 hold buffers in, and the split shows where they went::

  nets        buffers        um2    share
  sram            146        8.9    0.12%
  boundary         40        3.1    0.04%
  scan           9839      689.9    9.03%
  other           766       62.8    0.82%

With ideal clocks every flop-to-flop scan connection looks short at FF, so this is no forecast of the real repair, but it shows that the scan nets are the ones to watch at the top.

The earlier top placement had one channel of 12.096 um, between tiles 3 and 4, while the others were 11.988 um. The first placement has all seven at 11.988 um.

With one flop's scan enable tied low, each copy of the tile loses chain 0, so chains 0, 4, 8 and so on up to 28 fail, and the first bit out of each is unknown::

  chain 0: bit 0 out is x, expected 0
  chain 4: bit 0 out is x, expected 0

With the lockup latch of tile chain 0 replaced by a buffer, the shift still passes in zero-delay simulation, and only the structural trace sees it::

  nbic_tile chain 0: no lockup latch before g_section[0].u_notch.u_zero.x0_re[10]$_SDFF_PP0_

The stuck bit is seen by both bin banks, since they share the model, and each reports the failing address, as *Test logic* describes under March C-::

  SRAM 4: done 1 pass 0 fail 1 address 5a
  SRAM 5: done 1 pass 0 fail 1 address 5a

The ``dout_valid`` fault is the gated-reset case R1 of the design review. With ``din_valid`` low through reset the register never loads, and every sample after reset reads ``dout_valid xxxxxxxx``.

What is not checked yet
-----------------------

- Flat timing has run only on placed netlists, once with no parasitics and once with SPEF estimated from placement. The second run annotated all eight tiles through ``read_spef -path``, but with no clock tree its figures (insertion 123 ns) mean nothing. The pass side of the check waits for routed data. The check fails where a loaded net has no parasitics, and the estimated SPEF left about 150 such drivers (mostly tie cells), so extracted SPEF must be seen to pass that.
- The hold buffer split has only seen the repair above, not a repair after the clock tree.
- Utilization and channels have not seen a final DEF.
- The scan shift runs in zero-delay simulation, so it proves the connections and the polarity of every chain but not shift timing, which sign-off times in shift mode.

On the final layouts of the top's sixth run
-------------------------------------------

``make -k checks`` on the layouts of the tile's seventh and the top's sixth
whole sign-off run (build of commit ``450b270``) printed::

  CHECK slvt PASS nbic_tile 23.4% of 53291, nbic_top 21.8% of 58272 (limit 28%)
  CHECK holdbuf PASS nbic_tile 0.80% (...), nbic_top 3.25% (sram 0.01 boundary 0.60 scan 0.26 other 2.37) of cell area (limit 7%)
  CHECK util PASS 69.2% (target 68% +- 2)
  CHECK channels PASS widest 11.880 um, narrowest 11.880 um (limit 12 um, tile 106.920 x 106.920 um)
  CHECK flat FAIL SS setup -9.4/-568.2 hold 16.8/0.0 insertion 479.8 skew 129.8; FF setup 174.0/0.0 hold 9.7/0.0 insertion 345.9 skew 110.4
  CHECK scan FAIL cannot run: chain 35 stops at net _013087_
  CHECK bist PASS finish 7 SRAMs done and passed 3.7 us after the start
  CHECK xprop PASS rtl 1766 samples, none unknown; netlist 1766 samples, none unknown
  CHECK capture PASS finish 4 capture edges with the bus held at least 4 core cycles, ...
  CHECK capture_early_change PASS finish failed as it must: 1 capture protocol violations ...
  CHECK capture_early_strobe PASS finish failed as it must: 1 capture protocol violations ...

The scan trace stopped at a CKINVDCx16 that repair had put on a long scan
wire. With the kit's clock inverters taken as inverters it passed::

  CHECK scan PASS 36 chains shifted 6510 cycles, every bit out as shifted in (longest 3247); 0 structural problems

Flat timing now finds parasitics on every loaded driver. Its listing had also
named outputs with no net at all (a full adder's spare carry), which it counted
as 46 unannotated drivers on the fifth run. The skew and setup misses stand in
``signoff/pending`` (``runs/signoff-top.rst``, sixth run).

Checks on the tenth runs' layouts
---------------------------------

``make signoff`` ran ``make -k checks`` after the tile's and the top's tenth
sign-off runs (commit ``fba1dc5``). Every check passed::

  CHECK slvt PASS nbic_tile 23.4% of 53291, nbic_top 25.2% of 57703 (limit 28%)
  CHECK holdbuf PASS nbic_tile 0.80% (...), nbic_top 2.89% (sram 0.06 boundary 1.12 scan 0.40 other 1.31) of cell area (limit 7%)
  CHECK util PASS 69.2% (target 68% +- 2)
  CHECK channels PASS widest 11.880 um, narrowest 11.880 um (limit 12 um, tile 106.920 x 106.920 um)
  CHECK flat PASS SS setup 6.3/0.0 hold 24.0/0.0 insertion 449.7 skew 90.2; FF setup 167.2/0.0 hold 9.7/0.0 insertion 315.6 skew 63.7 (...)
  CHECK scan PASS 36 chains shifted 6506 cycles, every bit out as shifted in (longest 3245); 0 structural problems
  CHECK bist PASS finish 7 SRAMs done and passed 3.7 us after the start
  CHECK xprop PASS rtl 1766 samples, none unknown; netlist 1766 samples, none unknown
  CHECK capture PASS finish 4 capture edges with the bus held at least 4 core cycles, ...
  CHECK capture_early_change PASS finish failed as it must: ...
  CHECK capture_early_strobe PASS finish failed as it must: ...

Flat timing passes for the first time (``flat-timing.rst``). The top's own
chains are now 3,244 or 3,245 flops, since the twiddle tables lost six
registers. ``check-views`` is not part of ``make checks`` and did not run on
these layouts.

Checks on the eleventh runs' layouts
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran ``make -k checks`` after the
tile's and the top's eleventh sign-off runs, from a clean checkout of commit
``5ce336f`` with ``build/`` empty. Every check passed::

  CHECK slvt PASS nbic_tile 23.4% of 53291, nbic_top 23.4% of 56722 (limit 28%)
  CHECK holdbuf PASS nbic_tile 0.80% (sram 0.00 boundary 0.10 scan 0.10 other 0.60), nbic_top 2.42% (sram 0.01 boundary 1.65 scan 0.28 other 0.48) of cell area (limit 7%)
  CHECK util PASS 69.2% (target 68% +- 2)
  CHECK channels PASS widest 11.880 um, narrowest 11.880 um (limit 12 um, tile 106.920 x 106.920 um)
  CHECK flat PASS SS setup 18.8/0.0 hold 24.7/0.0 insertion 411.1 skew 86.1; FF setup 176.5/0.0 hold 9.7/0.0 insertion 279.6 skew 68.6 (ps, WNS/TNS; limits insertion 650, skew 120)
  CHECK scan PASS 36 chains shifted 6506 cycles, every bit out as shifted in (longest 3245); 0 structural problems
  CHECK bist PASS finish 7 SRAMs done and passed 3.7 us after the start
  CHECK xprop PASS rtl 1766 samples, none unknown; netlist 1766 samples, none unknown
  CHECK capture PASS finish 4 capture edges with the bus held at least 4 core cycles, outputs strobed 2.964 ns after capture (hreadyout 1 hresp 0)
  CHECK capture_early_change PASS finish failed as it must: 1 capture protocol violations in 4 capture edges and 1 strobes
  CHECK capture_early_strobe PASS finish failed as it must: 1 capture protocol violations in 4 capture edges and 1 strobes

The top's new clock (the test clock multiplexer beside the fabric, the core's
tree waiting at its root, ``signoff-top.rst``, eleventh run) took the flat
insertion at SS from 449.7 to 411.1 ps and the skew from 90.2 to 86.1 ps, and
the flat setup at SS from +6.3 to +18.8 ps. ``make views`` then ran on the same
build at commit ``cf3b1fe`` and read every view back (``views.rst``).

Checks of release 1.0.1
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran ``make -k checks`` after the twelfth
sign-off runs, from a clean checkout of commit ``f61bd91`` with ``build/``
empty. The layouts came out byte for byte as in release 1.0, and every check
passed. Flat timing now covers every mode (``flat-timing.rst``, section Every
mode), and its bad input, the shift constraints with the period cut to 200 ps,
runs with the checks::

  CHECK slvt PASS nbic_tile 23.4% of 53291, nbic_top 23.4% of 56722 (limit 28%)
  CHECK holdbuf PASS nbic_tile 0.80% (...), nbic_top 2.42% (sram 0.01 boundary 1.65 scan 0.28 other 0.48) of cell area (limit 7%)
  CHECK util PASS 69.2% (target 68% +- 2)
  CHECK channels PASS widest 11.880 um, narrowest 11.880 um (limit 12 um, tile 106.920 x 106.920 um)
  CHECK flat PASS func SS setup 18.8/0.0 hold 24.7/0.0 insertion 411.1 skew 86.1; func FF setup 176.5/0.0 hold 9.7/0.0 ...;
    capture SS setup -0.0/0.0 hold 24.7/0.0 ...; capture FF setup 117.5/0.0 hold 9.7/0.0 ...; shift SS setup 135.4/0.0 ...;
    shift FF setup 321.6/0.0 ...; mbist and tap as func (ps, WNS/TNS; limits insertion 650, skew 120)
  CHECK scan PASS 36 chains shifted 6506 cycles, every bit out as shifted in (longest 3245); 0 structural problems
  CHECK bist PASS finish 7 SRAMs done and passed 3.7 us after the start
  CHECK xprop PASS rtl 1766 samples, none unknown; netlist 1766 samples, none unknown
  CHECK capture PASS finish 4 capture edges with the bus held at least 4 core cycles, outputs strobed 2.964 ns after capture (...)
  CHECK capture_early_change PASS finish failed as it must: 1 capture protocol violations in 4 capture edges and 1 strobes
  CHECK capture_early_strobe PASS finish failed as it must: 1 capture protocol violations in 4 capture edges and 1 strobes
  CHECK flat FAIL shift SS setup -2047.7/-17900941.6 ...; shift FF setup -1556.9/-5537143.7 ...
  CHECK flat-bad PASS: the check failed on shift SS setup -2047.7

The capture check prints ``-0.0`` at SS for the borrowing lockup latch, whose
slack is exactly zero. ``make views`` then ran in a fresh checkout beside the
same build and read every view back (``views.rst``).

Checks of the release 1.1 candidate
-----------------------------------

``make -k checks`` ran after the fifteenth top run, on the final layouts of
commit ``dbe9469`` (the tile's from its thirteenth run), and every check passed
(excerpt in ``signoff/flat-thirteenth.txt``):

==============  ==============================================================
Check           Figures
==============  ==============================================================
check-slvt      tile 23.7% of 52,104 cells, top 24.4% of 58,532
check-holdbuf   tile 0.63%, top 2.42% (SRAM 0.12, boundary 1.11, scan 0.20,
                other 0.99) of cell area
check-util      68.4% (target 68% +- 2)
check-channels  11.880 um everywhere
check-flat      every mode: setup +9.6 ps at SS, hold +10.3 ps at FF,
                insertion 430.2 and 280.1 ps, skew 78.5 and 50.8 ps
check-scan      36 chains shifted 6,506 cycles, every bit out as shifted in
check-bist      all 7 SRAMs done and passed 3.7 us after the start
check-xprop     1,766 samples on the RTL and the netlist, none unknown
check-capture   held and strobed as required; both bad-input runs fail
check-flat-cut  fails on the shift constraints cut to 200 ps, as it must
==============  ==============================================================

Checks of release 1.1
---------------------

``make checks`` ran in the clean build of release 1.1 (commit ``655c5f9``,
``build/`` empty before ``make signoff SIGNOFF_ARGS=--record``), after the
tile's fourteenth and the top's sixteenth runs, and every check passed, in
1 min 42 s. Every ``CHECK`` line is the same, figure for figure, as in the
candidate's table above, since both final DEFs came out byte for byte as the
candidate's; ``make check-flat-cut`` failed on the shift constraints cut to
200 ps, as it must (excerpt in ``signoff/flat-release11.txt``).

Checks of release 1.2
---------------------

``make checks`` ran in the clean build of release 1.2 (commit ``0cbc5cd``, ``build/`` empty before
``make signoff SIGNOFF_ARGS=--record``), after the tile's fifteenth and the top's seventeenth runs,
and every check passed (excerpt in ``signoff/checks-release12.txt``). The spare check is new.

================  ==============================================================
Check             Figures
================  ==============================================================
check-slvt        tile 24.5% of 52,697 cells, top 12.7% of 59,985
check-holdbuf     tile 0.78%, top 2.30% (SRAM 0.16, boundary 1.07, scan 0.30,
                  other 0.76) of cell area
check-util        69.1% with the spares (target 68% +- 2)
check-channels    11.880 um everywhere
check-flat        every mode: setup 0.0 ps at SS at lockup latch
                  ``scan_lockup_3_0``, which borrows 2.9 ps (+25.1 ps on the
                  other paths), hold +9.3 ps at FF, insertion 429.9 and
                  279.3 ps, skew 82.0 and 50.9 ps
check-scan        36 chains shifted 6,578 cycles, every bit out as shifted in
                  (longest 3,281), spare flops included
check-bist        all 7 SRAMs done and passed 3.7 us after the start
check-xprop       1,766 samples on the RTL and the netlist, none unknown
check-capture     held and strobed as required; both bad-input runs fail
check-flat-cut    fails on the shift constraints cut to 200 ps, as it must
check-spares      tile 48 groups, 624 cells, 1.18% of its standard cells,
                  farthest cell 18.5 um from a complete group; top 125 groups,
                  1,625 cells, 2.71%, farthest cell 18.7 um (limit 20 um)
check-spares-bad  fails on the tile's DEF with group 003 taken out (2,278 cells
                  beyond 20 um) and with ``spare_grid_g003_inv1/A`` taken off
                  its tie net, as it must
================  ==============================================================

Checks of release 1.2.1
-----------------------

``make checks`` ran in the build of release 1.2.1 (commit ``9304e1a``) after the tile's sixteenth
and the top's eighteenth runs. Every check passed but the flat check, which missed setup at SS by
6.3 ps (excerpt in ``signoff/checks-release121.txt``). The flat check now also times ``scan_en``
in shift, which the shift constraints leave free.

================  ==============================================================
Check             Figures
================  ==============================================================
check-slvt        tile 24.5% of 52,697 cells, top 14.0% of 62,746
check-holdbuf     tile 0.78%, top 2.56% (SRAM 0.12, boundary 1.21, scan 0.32,
                  other 0.90) of cell area
check-util        69.1% with the spares (target 68% +- 2)
check-channels    11.880 um everywhere
check-flat        **FAIL**: setup -6.3 ps at SS in func, mbist and tap and
                  -6.0 ps in capture (total -37.4 ps), on nine scan-in paths
                  from ``scan_in[6]`` to ``scan_in[21]`` into the first chain
                  flops of tiles 1, 2, 3 and 5 (worst ``scan_in[12]`` to tile
                  3's ``g_power[0].u_power.sample_sum[22]``, -2.4 ps the least);
                  shift +176.2 ps at SS and +415.9 ps at FF; hold +9.7 ps at FF
                  in every mode; insertion 428.9 and 280.1 ps, skew 81.9 and
                  54.8 ps
check-scan        36 chains shifted 6,580 cycles, every bit out as shifted in
                  (longest 3,282), spare flops included
check-bist        all 7 SRAMs done and passed 3.7 us after the start
check-xprop       1,766 samples on the RTL and the netlist, none unknown
check-capture     held and strobed as required; both bad-input runs fail
check-flat-cut    fails on the shift constraints cut to 200 ps, as it must
check-spares      tile 48 groups, 624 cells, 1.18%, farthest cell 18.5 um; top
                  129 groups, 1,677 cells, 2.67%, farthest cell 19.9 um (limit
                  20 um)
check-spares-bad  fails on the tile's DEF with a group taken out (2,278 cells
                  beyond 20 um) and with ``spare_grid_g003_inv1/A`` taken off
                  its tie net, as it must
================  ==============================================================

The nine failing ends were listed by the same flat session of func at SS with a report of every
end below 0 ps added: -6.3, -5.0, -5.0, -5.0, -4.1, -3.7, -3.3, -2.6 and -2.4 ps, from ``scan_in``
12, 6, 8, 9, 13, 10, 14, 11 and 21. Sign-off's top run reads the same ports at the tiles' pins at
+21.4 to +23.9 ps through the tiles' timing views. The path is the top's port budget (half the
period, 370.5 ps from the flat mean arrival of 417.1 ps), seven hold buffers and a port buffer on the
top's side (151 ps), and six hold buffers and a port buffer inside the tile (147 ps), against a tile
flop clocked at 368.6 ps. The views give the tile's part a setup arc that the top's ECO reads with
more than its 10 ps margin, so it kept those hold cells. The row ``flat_timing`` of
``signoff/pending`` lists the miss.

Release 1.2.2
-------------

``make checks`` ran in the build of release 1.2.2 (commit ``6a4e9ea``) after the tile's seventeenth
and the top's nineteenth runs, and every check passed (excerpt in
``signoff/checks-release122.txt``). The top's routed database is that of release 1.2.1; its timing
ECO now reads the tiles as flat timing does and took out 105 hold cells (``flat-timing.rst``,
section The tiles' boundary as flat timing reads it).

================  ==============================================================
Check             Figures
================  ==============================================================
check-slvt        tile 24.5% of 52,697 cells, top 13.9% of 62,681
check-holdbuf     tile 0.78%, top 2.49% (SRAM 0.12, boundary 1.16, scan 0.30,
                  other 0.90) of cell area
check-util        69.1% with the spares (target 68% +- 2)
check-channels    11.880 um everywhere
check-flat        every mode: setup 0.0 ps at SS at lockup latch
                  ``scan_lockup_3_0``, which borrows (func, capture, mbist,
                  tap), +176.2 ps in shift; hold +9.7 ps at FF; insertion
                  429.0 and 280.2 ps, skew 81.9 and 54.8 ps; the scan inputs
                  into the tiles +62.7 ps or more at SS
check-scan        36 chains shifted 6,580 cycles, every bit out as shifted in
                  (longest 3,282), spare flops included
check-bist        all 7 SRAMs done and passed 3.7 us after the start
check-xprop       1,766 samples on the RTL and the netlist, none unknown
check-capture     held and strobed as required; both bad-input runs fail
check-flat-cut    fails on the shift constraints cut to 200 ps, as it must
check-spares      tile 48 groups, 624 cells, 1.18%, farthest cell 18.5 um; top
                  129 groups, 1,677 cells, 2.68%, farthest cell 19.9 um (limit
                  20 um)
check-spares-bad  fails on the tile's DEF with a group taken out (2,278 cells
                  beyond 20 um) and with ``spare_grid_g003_inv1/A`` taken off
                  its tie net, as it must
================  ==============================================================

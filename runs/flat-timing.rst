Flat timing over both levels
============================

The skew target covers every register and SRAM clock pin of both levels as
the chip sees them, so ``make check-flat``, which times the top's and all
eight tiles' netlists and parasitics flat, is the run that counts. After the
tile's seventh and the top's sixth sign-off run it failed: 129.8 ps of skew at
SS against 120, and -9.4 ps of setup on the sample inputs.

Where the arrivals lay
----------------------

We dumped the clock arrival of every register and SRAM clock pin from the flat
run (derates off, as the check reads them). At SS:

==========================  ===============  ==================
Sinks                       Arrival, ps      Note
==========================  ===============  ==================
Capture and bin SRAMs       359 to 383       own buffers, early on purpose
Strip registers             395 to 431       mean 430.3 in sign-off
Tile 4 registers            388 to 406       pin at 241.8 ps
Tile 3 registers            462 to 480       pin at 313.7 ps
All tiles                   388 to 480       pins at 242 to 314 ps
==========================  ===============  ==================

Inside each tile the registers span only 146 to 166 ps behind its clock pin,
as the tile's own sign-off says. The skew came from the top's tree, which fed
the eight tile pins 72 ps apart. The tree builder had the pins as sinks with
their views' insertion, balanced them only within its skew limit (38 ps apart
at the clock tree stage), and the routes pulled them further apart (tile 3
hung on a weak leaf 137 um from its branch). The SRAM pins at the early end
set the early end (350 ps) and still do, 36 ps before the strip's earliest
registers. With the tiles' registers inside the strip's span the whole
spread fits.

The fix
-------

Both changes are in ``flow/top/cts.tcl``, ``flow/top/eco.tcl`` and
``flow/top/tile_clock.tcl`` (see *Floorplan, power grid and scan*, section
Clock trees of the top):

1. The tiles' pins leave the built tree and hang on a symmetric tree of
   their own along the tile row, with its long nets on M6 and M7. Delay
   buffers at its root bring the pins to the strip's mean arrival at SS less
   the tiles' register latency (157 ps), so that the tiles' registers come
   with the strip's.
2. The routes still moved the pins apart (36 ps with the first layout, 68 ps
   after a balance on global-route estimates, which we took out again), so
   the timing ECO balances the tile tree once more on the extracted routes,
   with one plan for every buffer at the root and ahead of each leaf.
   Routed on M6 and M7, the final layout's pins lay 7 ps apart before that
   balance, which took three buffers off the root.

Taking the tiles off the built tree changed its shape, and in capture the
fabric branch behind the test clock multiplexer came 63 ps after the mean of
the port registers, which failed sign-off's port skew (the top's seventh run).
The multiplexer is now fed through its own buffer from the tree net whose
measured arrival, with the fabric tree's 281 ps, comes nearest the core's mean.
The eighth run then missed setup by 5 ps at SS on ``scan_in[11]`` into tile 2,
through eight plain buffers that hold repair had strung, with 175 ps of hold
to spare at FF. The ECO's trim of hold cells now takes such buffers too.

Tile pins at SS (derates off) in the runs along the way:

==================================  ================  ==========
Layout                              Tile pins, ps     Spread
==================================  ================  ==========
Sixth run, tree builder             241.8 to 313.7    72 ps
Own tile tree, balanced at CTS      290 to 326        36 ps (first layout)
Own tree, ECO balance (final)       246.5 to 253.4    7 ps
==================================  ================  ==========

Before and after
----------------

``make check-flat`` on the sign-off parasitics of both levels:

==========================  =================  =================  =================
Figure                      Sixth run          Tenth run          Eleventh run
==========================  =================  =================  =================
Insertion, SS               479.8 ps           449.7 ps           411.1 ps
Skew, SS                    129.8 ps           90.2 ps            86.1 ps
Setup, SS (worst path)      -9.4 ps            +6.3 ps            +18.8 ps
Hold, SS                    +16.8 ps           +24.0 ps           +24.7 ps
Insertion, FF               345.9 ps           315.6 ps           279.6 ps
Skew, FF                    110.4 ps           63.7 ps            68.6 ps
Setup, FF                   +174.0 ps          +167.2 ps          +176.5 ps
Hold, FF (worst path)       +9.7 ps            +9.7 ps            +9.7 ps
Verdict                     FAIL               PASS               PASS
==========================  =================  =================  =================

The eleventh run (commit ``5ce336f``, from a clean checkout) has the top's new
clock: the test clock multiplexer beside the fabric and the core's tree
waiting behind delay buffers at its root for the tiles' tree
(``signoff-top.rst``, eleventh run). The rest of this section reads the tenth.

The final run is the tenth sign-off run of the top (commit ``fba1dc5``) with
the tile's tenth. Its worst setup path at SS is ``scan_in[12]`` into tile 3's
scan chain at +6.3 ps (sign-off of the top alone reads +13.6 ps at that tile
pin), and the sample inputs are no longer among the worst. Its worst hold at
FF, +9.7 ps, lies inside tile 1 on a scan hop between two of its own
registers, which the tile's sign-off reads at +6.9 ps or better.

The sample inputs
-----------------

The worst input path of the sixth run, ``din1[39]`` into
``u_sample_dist.tile_din[87]``, took 327 ps from the port to its register at
SS: 2.3 ps of pin, 16.7 ps of port buffer and 308 ps in three hold delay cells
(the -568.2 ps that the check printed beside it is the total negative slack,
not the path). The register does sit beside the pins, as the plan has it. The
delay cells came from hold repair before routing, which saw hold at FF
against the reference register that the budgets count from
(``g_tile[7].u_bus_stage.ack_out``, at the far east end), with which the port
register shares only the first two levels of the tree, so the derates on the
rest count against hold. Routed, the path had 65.8 ps of hold to spare at FF,
but the ECO trims only ends within 10 ps of setup, and sign-off read +13.0 ps
there.

The budgets count from the mean clock arrival of the registers. Sign-off's
timing chapter says so for the port budgets, and its helper leaves out
macros, so sign-off's run of the top counts the strip's registers only
(430.3 ps at SS), while the flat run counts the tiles' registers too, 80% of
them (452.8 ps). Nothing in that chapter says the budget means the top's own
registers rather than all that the chip will time, so we left the flat
script's reference as it is: the flat run is the block as the integrator will
time it. With the tiles' registers now aimed at the strip's mean, the two
means agree: 417.7 ps over every core_clk register of both levels in the flat
run (from our dump of the arrivals, derates off) against 415.6 ps in the
tenth sign-off run, so the input budgets read within about 2 ps of each other
in both runs.

Every mode
----------

Since release 1.0.1 ``make check-flat`` times every mode's constraints (func,
capture, shift, mbist and tap) at SS and FF, ten sessions of the flat netlist
of both levels with sign-off's parasitics of each level, and holds setup and
hold at both corners to zero or above, and the insertion delay and skew of
``core_clk`` over every register and SRAM clock pin of both levels to 650 ps
and 120 ps. In shift and capture the fabric's registers are on ``core_clk``
behind the test clock multiplexer, so they count in the skew there. The scan
chains cross from the strip into every tile through lockup latches, and
capture runs at speed across the tile boundary, so these are the modes where
the tile's model could have hidden a miss from the top's sign-off.

After the twelfth sign-off runs (commit ``f61bd91``, clean checkout) every mode
passed. Excerpt in ``signoff/flat-twelfth.txt``:

=======  ============  ===========================================  ==========  ================================================
Mode     Setup, SS     Worst setup path                             Hold, FF    Worst hold path
=======  ============  ===========================================  ==========  ================================================
func     +18.8 ps      ``scan_in[2]`` into tile 0's meter count     +9.7 ps     tile 2, ``u_regs.ctl_rdata[30]`` to ``[31]``
capture  +0.0 ps       ``u_ahb_slave.hrdata[19]`` into the lockup   +9.7 ps     the same
                       latch ``scan_lockup_3_1``, which borrows
                       18.2 ps
shift    +135.4 ps     ``trst_n`` into ``u_tap.dr_shift[39]``       +9.7 ps     the same
                       (its 741 ps bound)
mbist    +18.8 ps      as func                                      +9.7 ps     the same
tap      +18.8 ps      as func                                      +9.7 ps     the same
=======  ============  ===========================================  ==========  ================================================

Insertion and skew are 411.1 ps and 86.1 ps at SS and 279.6 ps and 68.6 ps at
FF in every mode. Hold at SS is +24.7 ps in every mode and setup at FF at
least +117.5 ps (capture). Mbist and tap have func's clocks, budgets and case
analysis, so they read the same. Shift runs the core clock at 10 ns, and its
worst setup is the asynchronous ``trst_n`` with its 741 ps bound; its worst
hold is a functional path of the fft, whose data pins keep their checks with
``scan_en`` high, as sign-off times them too.

In capture at SS the lockup latch ``scan_lockup_3_1`` takes its data 18.2 ps
after it opens (sign-off reads 6.9 ps, with more reconvergence credit), so it
reads +0.0 ps and passes the time on. The check also lists the worst path out
of any latch: +37.7 ps at SS in capture (``scan_lockup_3_0`` into
``u_ahb_slave.hrdata[3]``), and +134.5 ps at FF. ``signoff-top.rst`` gives
sign-off's own figures of that chain.

The check was seen to fail on a bad input: ``make check-flat-cut`` times the
shift constraints with the shift period cut from 10 ns to 200 ps, and the check
fails on setup as it must, which the target requires::

  CHECK flat FAIL shift SS setup -2047.7/-17900941.6 hold 24.7/0.0 insertion 411.1 skew 86.1; shift FF ...
    miss: shift SS setup -2047.7
    miss: shift FF setup -1556.9
  CHECK flat-bad PASS: the check failed on shift SS setup -2047.7

Not checked
-----------

The flat run times every mode at SS and FF, not at TT. Its reference is chosen
by the same helper as sign-off's, in the flat session. It reads output budgets
against their reference pin as a capture clock, which is the conservative
reading (``views.rst``, section Output budgets in two timers).

Release 1.1 candidate
---------------------

After the fifteenth top run (commit ``dbe9469``, the gated layouts of both
levels) every mode passed again. Excerpt in ``signoff/flat-thirteenth.txt``:

=======  ============  =============================================  ==========
Mode     Setup, SS     Worst setup path                               Hold, FF
=======  ============  =============================================  ==========
func     +9.6 ps       tile 1, ``din_q[37]`` into the pair power's     +10.3 ps
                       ``sample_sum[47]``
capture  +9.6 ps       the same; out of the lockup latches +51.4 ps   +10.3 ps
shift    +283.1 ps     an MBIST failing address into the TAP's         +10.3 ps
                       shift register
mbist    +9.6 ps       as func                                        +10.3 ps
tap      +9.6 ps       as func                                        +10.3 ps
=======  ============  =============================================  ==========

Insertion and skew are 430.2 ps and 78.5 ps at SS and 280.1 ps and 50.8 ps at
FF. The worst hold at FF is a tile's pair power (``sample_sum[1]`` to
``[25]``, through the scan input). The tile's own sign-off reads its worst
setup at +2.2 ps on a scan input, against a budget that the top meets with room,
so the flat run, with the top's real arrival, reads more. ``make check-flat-cut``
failed on the shift constraints cut to 200 ps, as it must.

Release 1.1
-----------

In the clean build of release 1.1 (commit ``655c5f9``), ``make checks`` read
every mode's worst paths, insertion and skew exactly as in the candidate's
table above, since both final DEFs are byte for byte the candidate's (excerpt
in ``signoff/flat-release11.txt``).

The tiles' boundary as flat timing reads it
-------------------------------------------

On the layouts of release 1.2.1 the flat check read nine scan-in paths into
tiles 1, 2, 3 and 5 at -2.4 to -6.3 ps of setup at SS in func, mbist and tap
(-6.0 ps in capture), where sign-off's top run read them at the tiles' pins
through the timing views at +21.4 ps or more. A flat session of that layout
(func, SS, sign-off's parasitics) split the 28.6 ps of the worst path,
``scan_in[12]`` into tile 3's ``g_power[0].u_power.sample_sum[22]``:

- 14.6 ps inside the tile. The views' setup and hold checks carry no derate,
  and flat timing derates the tile's data path (147.2 ps late) and its clock
  path to the flop (147.5 ps early). A view of the tile written with the
  derates puts +13.8 to +14.7 ps on the scan input's setup table.
- 14.1 ps at the port. Flat timing counts the tiles' 47,200 registers (mean
  midpoint 390.8 ps) into the mean clock arrival that port budgets count from,
  and the top's 12,381 come earlier (375.2 ps), so the reference that flat
  timing picks arrives at 417.1 ps late against sign-off's 402.8 ps.

The top's timing ECO, which trims hold cells only on ends within 10 ps of
setup, had read these ends through the views and kept seven hold buffers on the
worst path (+68 ps of hold at FF there).

The tile's view sessions at SS and FF now also write a view with the derates
and the count and mean clock latency of the registers behind the tile's clock
pin (5,825 registers, 159.1 ps at SS). The top's ECO reads the derated views,
takes the top's derates off the tile, and moves the late side of every
``core_clk`` input budget by the difference between the flat mean arrival,
reckoned from its own registers, the tiles' clock pins and those figures, and
its reference (``flow/top/flat_reading.tcl``). A session with this reading on
the ECO database of release 1.2.1 read the nine ends at -1.8 to -7.0 ps
(``scan_in[12]`` -6.4 ps), within 1 ps of the flat check on most of them.

Attempts:

1. The derated views from the floorplan on, and the moved budgets from the
   tree on. On the global routes the tiles' registers read 57 ps later than
   the top's (the tile clock tree is balanced on extracted routes only in the
   ECO), so the budgets moved by 61.6 ps and repair chased -122.6 ps on the
   scan inputs. Stopped at detailed routing.
2. The same, with the budgets moved in the ECO alone. The boundary was met
   after the ECO (+5.6 ps at SS in the layout mode, 87 hold cells taken out),
   but the layout differed from the floorplan on: its tree spread the fabric
   registers in capture over 18.4 ps at SS against 11.5, and the fabric path
   from ``u_ahb_slave.phase[1]`` to ``hrdata[22]`` in capture ended at
   -22.6 ps (TNS -527.6 ps). Not taken to sign-off.
3. The stages up to routing read the plain views, so the routed database is
   that of release 1.2.1, and the ECO alone reads the tiles as flat timing
   does. It took out 105 hold cells (40 before), ended at 0.0 ps of setup at
   the borrowing lockup latch and +10.0 ps of hold, with no router violation.
   This is the layout of release 1.2.2.

On that layout (the top's nineteenth sign-off run, whose netlists and
parasitics it reads) ``make check-flat`` passes in every mode:

=======  ======================================  =========================
Mode     Setup, SS                               Hold, FF
=======  ======================================  =========================
func     0.0 ps at ``scan_lockup_3_0``, which    +9.7 ps
         borrows
capture  0.0 ps, the same; out of the latches    +9.7 ps
         +61.2 ps
shift    +176.2 ps                               +9.7 ps
mbist    0.0 ps, as func                         +9.7 ps
tap      0.0 ps, as func                         +9.7 ps
=======  ======================================  =========================

Insertion and skew are 429.0 ps and 81.9 ps at SS and 280.2 ps and 54.8 ps at
FF. A flat session of func at SS on the same data reads the latch's data pin
at +22.7 ps, the worst path between registers at +56.6 ps (inside tiles 1 to
5, ``u_notch.dout[37]`` to the pair power), and every scan input into a tile at
+62.7 ps or more (``scan_in[24]`` into tile 6); the nine ends of release 1.2.1
read +135.1 to +143.9 ps (``scan_in[12]`` +143.9 ps).

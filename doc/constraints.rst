Timing constraints
==================

Each level has one body of constraints (``constraints/nbic_tile.sdc`` and
``constraints/nbic_top.sdc``) arranged by clock and interface, and a short file
per mode that names the mode, sets the case analysis of the test controls and
then sources the body. All times are in ps and all loads in fF,
the units of the ASAP7 libraries. Every port budget counts from the mean clock
arrival at the port registers, which ``at_mean_arrival`` from the sign-off
command's SDC procedures supplies once the clock tree is built.

Modes
-----

=========  =========  =======  =================  ============================================
Mode       test_mode  scan_en  core_clk period    Files
=========  =========  =======  =================  ============================================
func       0          0        741                ``nbic_top_func.sdc``, ``nbic_tile_func.sdc``
shift      1          free     10000              ``nbic_top_shift.sdc``, ``nbic_tile_shift.sdc``
capture    1          0        741                ``nbic_top_capture.sdc``, ``nbic_tile_capture.sdc``
mbist      0          0        741                ``nbic_top_mbist.sdc``
tap        0          0        741                ``nbic_top_tap.sdc``
impl       0 (top)    free     741                ``nbic_top_impl.sdc``, ``nbic_tile_impl.sdc``
view       free       free     741                ``nbic_tile_view.sdc``
=========  =========  =======  =================  ============================================

The func, mbist and tap modes run the same clocks with the test controls off,
and the BIST and TAP paths are timed in all three, so their constraints are
the same. Layout uses the impl files. They leave ``scan_en`` free so that
placement and hold repair see the shift paths too. At the top ``test_mode``
stays at 0 in impl, because with the clock multiplexer open both ways the bus
inputs would be timed against core_clk with the fabric budget. Capture mode
covers the fabric registers on core_clk instead.

From the clock tree on, the top's layout also reads the capture file as a
second mode, with a scene for each corner, and every repair takes the worse of
the two. In capture the fabric registers run on core_clk at 741 ps, which the
impl file, with the fabric on ahb_clk at 2.5 ns, does not ask of them.

The tile's timing views are written from the view file. It has no driving
cell, clock uncertainty or derate, because the top applies all three to the
tile's arcs, and a second copy in the view would count them twice (the driving
cell alone adds about 25 ps to every arc).

The check arcs of those views carry no derate inside the tile, and the top's
mean clock arrival leaves the tiles' registers out, so flat timing reads the
ends at the tiles' boundary worse than the views do (28.6 ps on a scan input
of release 1.2.1). The top's timing ECO therefore reads views of the slow and
fast corners written with the derates, takes the top's derates off the tiles,
and moves the late side of each ``core_clk`` input budget by the difference
between the mean arrival with the tiles' registers counted and its reference,
so that it trims and adds hold cells on the figures of flat timing. Sign-off
and the hand-off read the views above.

The hand-off constraints are these files as the timer reads them on the final
layout, written out plainly, so that an integrator needs neither the sign-off
helper nor our Tcl. Each port budget then counts from the register whose clock
arrival lies nearest the mean, named by ``-reference_pin``. The top's timing
model has no such register, so each corner's model comes with its own budgets,
in which the register's late latency is added to every ``-max`` budget and its
early latency to every ``-min`` budget. For example, at SS the ``din`` inputs
have 300 ps of budget and the register 419 ps of late latency, so the model's
``-max`` input delay is 719 ps. The model's setup and hold arcs already carry
the 5% derates, and its delay arcs take the chip's own.

Clocks
------

=========  ========  ====================================================
Clock      Period    Notes
=========  ========  ====================================================
core_clk   741 ps    10 ns in shift
ahb_clk    2.5 ns    asynchronous, reaches the fabric registers through
                     the clock multiplexer only while ``test_mode`` is 0
tck        20 ns     asynchronous
=========  ========  ====================================================

Every clock has 22 ps of setup and 8 ps of hold uncertainty, with derates of
5% early and late on cells and nets. The SRAMs have a typical view only, so
their cell delays take 10%.

Top port budgets
----------------

These come from the specification. Every input is driven by
BUFx4_ASAP7_75t_L and every output loaded with 10 fF.

==========================  ===========  =========  ====================================
Ports                       Clock        Max (ps)   Notes
==========================  ===========  =========  ====================================
din*, din*_valid            core_clk     300
dout*, dout*_valid          core_clk     330
AHB inputs and outputs      ahb_clk      1250       core_clk in shift and capture
tdi, tms                    tck          10000
tdo                         tck (fall)   10000      IEEE 1149.1 changes TDO on the
                                                    falling edge
scan_in*, scan_out*         core_clk     50% of     the shift budget, kept in every
                                         period     mode
core_rst_n, ahb_rst_n       core_clk     100        shift and capture only
scan_en                     core_clk     50% of     shift only, as the scan data; held
                                         period     by case analysis in the other modes
test_mode                   core_clk     0          held by case analysis in every mode
==========================  ===========  =========  ====================================

Every -min is 0. In shift and capture the reset synchronizers are bypassed and
the tester drives both resets as data in step with core_clk. We give them
100 ps, which keeps the bypassed reset tree about as long as the synchronized
one in mission mode.

Tile port budgets
-----------------

The tile is timed alone, so its ports get budgets that stand for the top
around it. The tile's port registers and the top's registers hang on one
balanced tree, and sign-off holds the registers on port paths within 30 ps of
the mean arrival. For each interface we estimate what the top needs at the
slow corner, round it up, and leave the rest of the 741 ps period, less 22 ps
of uncertainty, to the tile.

===================  ==========  ==========  ==========  ==========================================
Ports                Top needs   Max (ps)    Tile keeps  Where the top's share goes
===================  ==========  ==========  ==========  ==========================================
din, din_valid       about 140   350         369         clock to output of the chain's input
                                                         register (60), 70 um across the strip and
                                                         channel (40), skew (30), derate
dout, dout_valid     about 400   400         319         the top's own 330, its output buffer and
                                                         the short way to the north edge (40),
                                                         skew (30)
ctl_* inputs         about 410   500         219         clock to output (60), up to 400 um from
                                                         the arbiter to tiles 0 and 7 (320), skew
ctl_rdata, ctl_ack   about 410   500         219         the same wire back to the arbiter
core_rst_n           about 130   300         419         the last stage of the reset pipeline,
                                                         placed under each tile
scan_en, test_mode   about 400   400         319         the top's scan enable tree across the die
scan_in, scan_out    150 + half  half the    about half  the top's wire from its south pins to
                     period      period and              the tile's pins
                                 150
===================  ==========  ==========  ==========  ==========================================

The 219 ps that the tile keeps on the control bus is enough for one register
right behind the pins, so the tile registers the control inputs on entry and
drives ``ctl_rdata`` and ``ctl_ack`` from registers.

Every tile input also has a -min of -20 ps. The fastest top path into a tile
pin at the fast corner (clock to output and a few microns of wire) is about
15 ps, and the tile's port registers can see the clock up to 30 ps later than
the top's launching register. So the data can reach a tile pin about 15 ps
before the tile's clock edge, and we round that to 20 ps. Each tile then pads
its own inputs for hold, where one repair covers all eight copies, and the top
needs no hold buffers on the tile boundary. Outputs have a -min of 0, since
every top path from a tile pin has at least its output buffer.

For example, ``din[0]`` in func mode is launched at the top's register at the
mean arrival, reaches the tile pin by 350 ps at the latest, and must meet the
tile's input register by 741 - 22 - setup. In the fast corner it may arrive
20 ps before the tile's clock edge, and the tile's own hold repair makes its
internal path at least 28 ps plus the register's hold time.

Exceptions
----------

Each exception has its reason beside it in the SDC. No sign-off mode has a
false path for setup, and there are no clock groups.

=====================================  ======================  ==================================
Paths                                  Exception               Reason
=====================================  ======================  ==================================
ahb_clk to core_clk and back           max delay 741 ps,       bridge requests and acknowledges
                                       no hold                 pass two-flop synchronizers, and
                                                               data are held across the handshake
tck to core_clk and back               max delay 741 ps,       MBIST start and done pass
                                       no hold                 synchronizers, results are held
trst_n                                 max delay 741 ps,       asynchronous TAP reset in every
                                       no hold                 mode
core_rst_n, ahb_rst_n (func, mbist,    max delay 741 ps,       asynchronous pins, each taken by
tap, impl)                             no hold                 a two-flop synchronizer
AHB ports (capture)                    multicycle 4 setup,     the tester holds the bus still
                                       3 hold                  through an at-speed capture
scan_en to ahb_clk (impl)              false path              no mode has scan_en high with the
                                                               fabric on ahb_clk
scan_en (impl, both levels)            multicycle 13 setup,    scan_en switches only at the
                                       12 hold                 10 ns shift period
=====================================  ======================  ==================================

The multicycle on the AHB ports in capture rests on the tester holding the
bus still through the launch and capture pulses. A 1.25 ns budget against
core_clk cannot fit in one 741 ps cycle. Timing the ports against a virtual
tester clock at the shift period does not help either, because the timer then
checks the closest pair of edges of two clocks whose periods (10,000 and
741 ps) share no common factor.

``make check-capture`` checks that tester protocol in simulation of the final
netlists of both levels. The bench ``nbic_capture_tb`` plays the tester. It
resets the design through a slow capture, loads the chains while driving
random bus values, holds the bus over the last four shift edges, gives the
launch and capture pulses at 741 ps and strobes the bus outputs four periods
after the capture edge. The checker ``nbic_capture_protocol`` sits beside the
top and raises an error at any rising edge of core_clk in capture mode whose
four preceding core cycles saw a bus input change, and at any output strobe
less than four 741 ps periods after the last capture edge. The target runs the
bench twice more, once with ``hsel`` changed between the launch and capture
edges and once with the strobe a period early. It passes only if both runs
fail on the checker's error, so the checker is seen to fail on a bad input
every time. This covers the protocol that the multicycle assumes, for this
bench's sequence. It does not time the bus paths, which the timer checks under
the multicycle, and a tester program must keep to the same protocol.

The two impl exceptions on ``scan_en`` hold by the modes themselves. Every
mode that runs core_clk at 741 ps (func, capture, mbist and tap) sets
``scan_en`` to 0 by case analysis, and the only mode in which it can be 1 is
shift, which also sets ``test_mode``, so the fabric registers then run on
core_clk and ``ahb_clk`` clocks none of them. In shift core_clk runs at 10 ns,
and sign-off times the ``scan_en`` paths there in full. Layout gives them 13
core periods (9.63 ns), which is no looser than shift. Without the multicycle,
the impl mode asked the enable to reach the tiles' ``scan_en`` pins within one
741 ps cycle of the top tree's mean arrival, which no mode needs, and the path
across half the strip missed it by 89 ps after the clock tree.

The shift files leave ``scan_en`` free, so its paths to the scan enable of
every scan flop and the test enable of every clock gate, the fabric's
included, are timed for setup and hold from the port budget (0 to 5,000 ps at
the top, -20 to 400 ps at the tile), at both levels and in the flat check.
``scan_en`` switches in every pattern, between the last shift edge and the
launch, so it needs both checks. ``test_mode`` is static through a test, so
every mode holds it by case analysis. The tile reads it nowhere, so its budget
there times no path.

Every bound on a crossing is one core period, the specification's largest
``set_max_delay``, and is given with ``-ignore_clock_latency`` so that the
wire and logic alone count.

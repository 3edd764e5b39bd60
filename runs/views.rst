Hand-off views of the signed-off layouts
========================================

``make views`` writes the hand-off views of both levels from the final
databases (``finish``) into ``build/views``, with ``manifest.csv`` naming each
file's view, level, corner, modes, stage and commit. It then reads every view
back (``make check-views``). We ran it on the layouts of the seventh tile and
sixth top sign-off runs, both SIGNOFF PASS. The content stamps of every layout
stage were unchanged, so no stage ran again. The whole target takes about two
minutes, and no session needs more than 10 s.

Output budgets in two timers
----------------------------

Release 1.0's read-back left one question open: in our own timer the flat top,
timed with the plain constraints of the corner and sign-off's parasitics, read
the ``dout`` and ``scan_out`` slacks 35 ps (FF) to 53 ps (SS) below sign-off's
and the model's, while its input slacks agreed within 3 ps. We timed one path
of each kind in both timers on the same netlist, parasitics and constraints:
sign-off's timer (OpenSTA, run as ``sta``) and our flat timer
(``tools/README.rst`` names it). Both read the release's
``nbic_top_func_slow.sdc``, where each output budget counts from the clock pin
of ``g_tile[4].u_bus_stage.ctl_wdata[28]$_DFFE_PP_`` by ``-reference_pin``.
At SS, in ps:

=====================================  ================  ================  ================  ================
Port                                   ``dout0[3]``      ``dout0[3]``      ``scan_out[5]``   ``scan_out[5]``
Timer                                  sign-off's        flat              sign-off's        flat
=====================================  ================  ================  ================  ================
Data arrival at the port, setup        602.3             602.4             598.9             599.0
Reference pin's clock, setup check     1151.6            1096.8            1151.6            1096.8
Clock reconvergence pessimism, setup   0.0               +4.3              0.0               +4.3
Output budget (-max)                   -330.0            -330.0            -370.0            -370.0
Setup slack                            197.3             146.8             160.7             110.2
Reference pin's clock, hold check      355.8             410.6             355.8             410.6
Hold slack                             123.6             73.2              129.4             78.9
=====================================  ================  ================  ================  ================

Sign-off's own records of the two ports read 197.4 and 123.4 ps, and 160.7 and
129.4 ps. Everything up to the port agrees within 0.1 ps: the launch through
the tile's model, the port buffer, its 10 fF load, the driving cell and the
wire. The difference lies all in the reference register's clock path. Sign-off's
timer looks the reference pin's arrival up on the same side as the data, so a
setup check counts from the pin's late arrival (410.6 ps of latency, with the
1.05 derate) and a hold check from its early arrival (355.8 ps, with 0.95), and
it gives no reconvergence credit. Our flat timer takes the reference pin as a
capture clock, as at any register: early arrival for setup, late for hold, with
credit for the part of the tree that the launch and the reference share (4.3 ps
at the root buffer). The two readings differ by the derate spread on the
reference's 410 ps of latency, about 55 ps at SS and 31 ps at FF.

At a register's own clock pin, sign-off's timer takes the capture side early
for setup as well. For an output delay with ``-reference_pin``, its source looks
the pin up on the data's side (``VisitPathEnds::visitOutputDelayEnd`` in
OpenSTA). We count that as the timer's error: every output budget that counts
from a pin is read optimistic by the derate spread. Input budgets count from the
launch side, which both timers read alike. Sign-off's output slacks therefore
carry that optimism. ``make check-flat`` times the outputs the conservative way,
and they pass there too, with +78.7 ps of setup at SS (``dout6_valid``) and
+29.8 ps of hold at FF (``dout5[36]``) on the worst outputs.

The hand-off now states the budgets so that no timer has to choose. The
constraints of each corner (``nbic_top_func_{slow,typical,fast}.sdc``) hold
every port budget as a number counted from the clock's edge. The reference
register's late arrival at that corner is added to an input's ``-max`` budget
and taken from an output's, and its early arrival goes into the ``-min``
budgets the same way, all read with sign-off's parasitics of the corner. These
are the arrivals that sign-off reads, so both timers read sign-off's figures
from these files. The mode constraints (``nbic_top_func.sdc`` and the others)
keep ``-reference_pin`` as sign-off's SDC has it, and the manifest says so. The
top's model has taken its budgets this way from the start, which is why it
always agreed with sign-off.

We read the views back on the released layouts (views built at commit
``f61bd91`` in a copy of the release build). The model, sign-off and the flat
run agree within 5.4 ps on every port group at SS and FF, and the output groups
are now held to the flat run as the inputs are::

  CHECK views PASS nbic_tile abstract 187 pins; nbic_top abstract 982 pins; nbic_tile sdc 3 modes;
  nbic_top sdc 5 modes; nbic_top model at SS and FF, worst port group -5.4 ps from sign-off and
  +3.1 ps from the flat run (tolerance 15 ps), 188 groups held to the flat run, outputs among them

===========  ======  ==========================  ==========================
Ports        Corner  Model minus sign-off        Model minus flat run
===========  ======  ==========================  ==========================
dout         SS      +0.2 to +1.0 ps             -0.6 to -0.1 ps
scan_out     SS      +0.5 and +0.8 ps            -0.4 and -0.2 ps
din          SS      +1.2 ps                     +2.2 ps
scan_in      SS      +1.2 and +2.0 ps            +2.2 and +3.1 ps
AHB          SS      -5.4 to +4.0 ps             -1.6 to +2.2 ps
JTAG         SS      -1.1 to +2.9 ps             -1.1 to +2.2 ps
all groups   FF      within 1.9 ps               within 1.1 ps
===========  ======  ==========================  ==========================

With release 1.0's constraints of the corner put back into a copy of the views
(budgets counted from the reference pin), the check fails on every output group
by the derate spread::

  CHECK views FAIL nbic_top model: SS dout0 max off the flat run by +51.0; SS dout0 min off the
  flat run by +51.2; ... (SS scan_out max off the flat run by +42.6, FF scan_out min by +22.4)

Views that follow content
-------------------------

A fresh checkout has every file dated at the checkout. With rules by date, make
found the tile's view scripts and constraints newer than a kept build's views,
wrote the tile's views again and then laid out the top again, so release 1.0's
records set those dates back by hand. Now the tile's views carry a content
stamp of their scripts, their constraints and the tile's last stage, as the
layout stages do, and the top's floorplan stamp holds the content of the tile's
views, so the top is laid out again only when the views change. The hand-off
views carry a stamp of the scripts, the constraints and sign-off's parasitics,
and they are written again when that stamp, a layout or the tile's views
change. Every target is declared not intermediate. While every target was only
secondary, make remade the tile's synthesized netlist behind an unchanged stamp
once the stamps were reached ahead of the layouts.

The twelfth runs' build was made with these rules. We cloned commit ``d92093e``
afresh beside it, linked ``build/`` to it, and ran ``make views`` there. Make
computed every stamp, found the layouts and the tile's views current, and ran
only the hand-off sessions: two physical, eleven SDC (the eight modes of both
levels and the three corners' func constraints) and three model sessions, in
65 s with the read-back. No synthesis, layout stage or tile view ran
(``grep STAGE_SCRIPT`` of the log names ``flow/views/`` alone). A second
``make views`` in the same checkout ran the read-back and nothing else.

On the eleventh runs' layouts, with sign-off's parasitics
---------------------------------------------------------

``make views`` ran on the build of the eleventh sign-off runs, both SIGNOFF
PASS, right after ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout
(views at commit ``cf3b1fe``, which differs from the runs' ``5ce336f`` only in
tests, records and the manifest step's notes). Every view was built and read
back::

  CHECK views PASS nbic_tile abstract 187 pins; nbic_top abstract 982 pins; nbic_tile sdc 3 modes;
  nbic_top sdc 5 modes; nbic_top model at SS and FF, worst port group -5.4 ps from sign-off (tolerance 15 ps)

Two things changed since the tenth runs' views, where the top's model missed
the AHB ports by up to 28.6 ps:

* The top's model, and the SPEF views, now take sign-off's own parasitics of
  each corner (``nbic_tile_SS.spef`` and so on, copied from the sign-off run),
  where they took the flow's extraction, which reads the west edge's AHB and
  JTAG port nets with up to 16% more capacitance. On the tenth runs' layouts
  that alone brought every AHB and JTAG group within 10 ps of sign-off, so the
  JTAG ports lose their wider 50 ps tolerance and 15 ps holds for all.
  ``make views`` therefore comes after ``make signoff``; without sign-off's
  parasitics its prerequisites are missing and it stops.
* Sign-off's timing records keep one path for each endpoint, so a port's
  figure there is the worst only of the endpoints whose worst path starts at
  it. ``hready`` read 27.0 ps worse in the model than in those records, because
  its worst path ends at ``u_ahb_slave.hrdata[26]``, whose own worst path starts
  at ``haddr[12]``. The check now also times the flat top with the same
  parasitics and the corner's plain constraints (new views
  ``nbic_top_func_{slow,typical,fast}.sdc``, whose budgets count from the
  register nearest that corner's mean arrival, as sign-off chooses it). A group
  that the model reads worse than sign-off's records by more than the tolerance
  passes only where the flat run agrees with the model within the tolerance
  and its worst endpoint's recorded path starts at another port; the line
  names both.

On the eleventh runs' layouts every compared group came within 5.4 ps of
sign-off, except ``haddr``, whose worst path ends at ``u_ahb_slave.phase[1]``,
whose recorded path starts at ``hsize[2]``:

=========  ======  ===================  ================  ===================================
Ports      Corner  Worst model/s-o      Model minus s-o   Note
=========  ======  ===================  ================  ===================================
din        SS      48.8 / 46.5 ps       +1.9 to +2.4 ps
dout       SS      100.0 / 99.9 ps      -0.8 to +0.2 ps
scan       SS      36.0 / 33.7 ps       -0.5 to +2.8 ps
AHB        SS      269.3 / 265.4 ps     -5.4 to +4.0 ps   ``haddr`` 270.8 against 518.5, flat
                                                          268.2 at ``phase[1]``
JTAG       SS      478.2 / 478.3 ps     -1.4 to +2.9 ps
din        FF      13.7 / 13.8 ps       -0.2 to +1.0 ps
dout       FF      61.1 / 60.0 ps       -0.5 to +1.1 ps
scan       FF      10.5 / 10.5 ps       -0.3 to +0.9 ps
AHB        FF      238.6 / 238.5 ps     -1.2 to +1.9 ps   ``haddr`` 743.6 against 887.2, flat
                                                          742.6 at ``phase[1]``
JTAG       FF      227.3 / 226.3 ps     -0.9 to +1.2 ps
=========  ======  ===================  ================  ===================================

The check was seen to fail on the tenth runs' views in the same build with the
tolerance set to 1 ps (``CHECK views FAIL nbic_top model: SS din0 max off by
+3.8; ...``), and it failed on those views, before the flat run was added, on
``hready`` (``SS hready max off by -27.0; FF hready max off by -20.1``).

Input groups that sign-off's records name as no endpoint's worst start
(``hready``, ``hsel``, ``htrans``, and the hold of the other AHB inputs and of
``tdi`` and ``tms``) are now held to the flat run within the same tolerance.
Run again with that addition on the same views and the release run's timing
records (the check reads only), it passed with 24 more groups, each within
2.9 ps of the flat run::

  CHECK views PASS ... nbic_top model at SS and FF, worst port group -5.4 ps from sign-off
  (tolerance 15 ps), 24 more held to the flat run

With a tolerance of 2 ps it fails on them (``SS hsel max off the flat run by
+2.5; ...``). Output groups are not held to the flat run: in our timer the flat
top reads the ``dout`` and ``scan_out`` slacks 35 ps (FF) to 53 ps (SS) below
sign-off's and the model's with either constraint set, while its input slacks
agree within 3 ps. The section Output budgets in two timers gives the cause,
found for release 1.0.1, and the output groups are held to the flat run since
then. The sections below record the views of earlier layouts.

What is built
-------------

=========  ===============================================  ================================================
View       Files                                            Source
=========  ===============================================  ================================================
GDS        ``nbic_tile.gds``, ``nbic_top.gds``              the finish stage's GDS; the top's already has
                                                            the tile's layout merged in
LEF        ``nbic_tile.lef``, ``nbic_top.lef``              the tile's is the abstract that the top was laid
                                                            out with; the top's is written the same way
Liberty    ``nbic_tile_{slow,typical,fast}.lib``            copies of the views that the top was laid out
                                                            and signed off with
Liberty    ``nbic_top_{slow,typical,fast}.lib``             one session a corner, with the tile's view of
                                                            that corner
Verilog    ``nbic_tile.v``, ``nbic_top.v``                  the final databases
SPEF       ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,            sign-off's extraction of each corner (the
           ``LEVEL_FF.spef``                                flow's own until the eleventh runs)
SDC        ``LEVEL_MODE.sdc`` for every mode                each mode's constraints read on the final layout
                                                            and written plainly
SDC        ``nbic_top_model_{slow,typical,fast}.sdc``       budgets at the ports of each corner's top model
SDC        ``nbic_top_func_{slow,typical,fast}.sdc``        func read with sign-off's parasitics of the
                                                            corner, budgets as numbers from the clock's edge
                                                            (since release 1.0.1)
=========  ===============================================  ================================================

ASAP7 has one set of extraction rules, and sign-off's three parasitics files
(SS, TT and FF) are byte for byte the same. So each level has one SPEF, which
serves all three corners. It comes from the flow's own extraction, the one that
the layout was repaired with, not from sign-off's. The two differ slightly: the
top's port nets read 1 to 16% more capacitance in ours (``haddr[8]`` 0.725 fF
against 0.654 fF, ``tdi`` 0.297 fF against 0.255 fF), and the ``ahb_clk`` port
net 39% more.

The plain SDC files keep the budgets as sign-off reads them, counted from the
register nearest the mean clock arrival (``-reference_pin``). They source
nothing and hold no Tcl. The comments that give each exception's reason are
lost in writing, so ``constraints/`` stays the place to read them.

The top's model is written from the plain func constraints without driving
cells and without clock uncertainty. Func, mbist and tap have the same clocks,
budgets and case analysis, so it covers those three. Shift and capture move the
fabric registers onto core_clk and are timed on the netlist with their own SDC.
The model's setup and hold arcs carry the 5% derates (10% on the SRAMs), and
its delay arcs do not, so the chip's own derates apply to them once. Beside
each corner's model we write its budgets, since the reference register is
inside the model: the register's late latency goes into every ``-max`` budget
and its early latency into every ``-min`` budget.

Read-back
---------

The check prints one line, here::

  CHECK views PASS nbic_tile abstract 187 pins; nbic_top abstract 982 pins; nbic_tile sdc 3 modes;
  nbic_top sdc 5 modes; nbic_top model at SS and FF, worst port group +13.5 ps from sign-off
  (tolerance 15 ps, tdi|tms|tdo=50)

Each LEF loads in the timer with the technology LEF. Its pins equal the pins of
every Liberty model of the level, and the GDS labels of the level's own cell
(read with KLayout), and every label lies on its pin's layer inside one of the
pin's shapes. The supply pins are on layers of their own: M6 in the tile, whose
signal pins are on M5, and M9 in the top, whose signal pins are on M4 and M5.
Each plain SDC reads on its level's netlist (the top's with the tile's model)
with no warning or error, and none has ``source``, ``set``, ``expr``,
``at_mean_arrival`` or the sign-off helper's path in it.

The top's model is read as the chip will see it: a wrapper holds one instance
of the model, with the corner's budgets, and every port's worst setup and hold
slack is compared with sign-off's worst slack of that port (``sta.tsv`` of the
func runs), by port group (``din0``, ``hrdata`` and so on).

=========  ======  =================  ======================  ==========
Ports      Corner  Worst model/s-o    Model minus sign-off    Tolerance
=========  ======  =================  ======================  ==========
din        SS      14.6 / 13.0 ps     -1.4 to +7.3 ps         15 ps
dout       SS      49.7 / 50.8 ps     -2.9 to +0.5 ps         15 ps
scan       SS      32.0 / 31.6 ps     -0.6 to +4.9 ps         15 ps
AHB        SS      271.3 / 272.0 ps   -7.2 to +13.5 ps        15 ps
JTAG       SS      513.7 / 480.4 ps   -41.7 to +33.3 ps       50 ps
din        FF      16.8 / 14.4 ps     -1.3 to +4.1 ps         15 ps
dout       FF      70.6 / 71.0 ps     -2.8 to +1.4 ps         15 ps
scan       FF      9.8 / 8.9 ps       -0.6 to +1.3 ps         15 ps
AHB        FF      202.2 / 204.4 ps   -10.7 to +6.8 ps        15 ps
JTAG       FF      233.2 / 218.0 ps   -17.5 to +15.2 ps       50 ps
=========  ======  =================  ======================  ==========

The core_clk ports agree within 8 ps. What is left on the AHB and JTAG ports,
which run along the west edge, is the extraction. We timed the flat layout in
the same timer once with our SPEF and once with sign-off's: with sign-off's the
AHB slacks came within 7 ps of sign-off and the JTAG slacks within 13 ps, and
with ours they moved by up to 14 ps on AHB and 41 ps on JTAG. The tolerance is
therefore 15 ps (2% of the core period) on every port but JTAG, and 50 ps on
JTAG, whose 20 ns period leaves 9 ns of setup slack and 218 ps of hold slack.
The resets (``core_rst_n``, ``ahb_rst_n``, ``trst_n``) are bounded by
``set_max_delay -ignore_clock_latency``, which no clock arc of a model
describes, so they are left out.

How the budgets got there
-------------------------

The first model's budgets took one reference register, chosen at SS, for every
corner, and the early latency for output ``-max`` budgets, as a clock that
captures late data would, and they left the derates out. Keeping the global
derates, so that the model's delay arcs take them, moved the output groups a
further 30 ps down (``scan_out`` -54 ps at SS, ``dout`` -34 to -38 ps at FF).
That showed that the output budgets took the wrong side of the reference
latency. The largest differences from sign-off, in ps:

=====================================  ===============  ===========
Port groups                            First budgets    Budgets now
=====================================  ===============  ===========
dout setup, SS                         -24.6            -2.9
dout hold, SS                          -29.3            -2.7
dout setup, FF                         -28.9            -2.8
din setup, FF                          +15.1            +2.6
din hold, FF                           -11.9            +4.1
=====================================  ===============  ===========

Sign-off picks the reference register again at each corner, and its FF
register's latency sits 11 ps from that of our SS register at FF. Each
corner's model now takes its own register. Sign-off's output paths also show
the reference register's clock path with the same delays as the launch path,
so its timer reads the late latency for output ``-max`` budgets too, and ours
now does the same. Against our own flat timing of the layout, the model was
within 3 ps on every input group from the start (5 ps on the ``scan_in`` hold
at SS).

A bad input makes the check fail
--------------------------------

Each bad input was a copy of ``build/views`` with one file changed, checked
with ``make check-views VIEWS_DIR=DIR``.

=======================================  =====================================================================
Bad input                                Line
=======================================  =====================================================================
tile LEF with ``din[7]`` renamed         ``CHECK views FAIL nbic_tile SS: the model's pins differ from the
                                         abstract's (abstract only ['din_7'], model only ['din[7]'])``
top LEF with one ``hwdata[3]`` shape     ``CHECK views FAIL nbic_top: 1 GDS labels lie outside their abstract
moved 5 um                               pin, such as hwdata[3]``
top FF model cut at 1 MB                 ``CHECK views FAIL load_nbic_top: the timer exited 1 (Error: views.tcl,
                                         50 STA-0164)``
mbist SDC with a false path from a       ``CHECK views FAIL .../nbic_top_mbist.sdc: 2 warnings or errors while
port that does not exist                 reading, the first: [WARNING STA-0366] port 'tdi_spare' not found.``
SS model in place of the FF model        ``CHECK views FAIL nbic_top model: FF din0 max off by -83.7; ...``
=======================================  =====================================================================

Not checked
-----------

- The TT model is written but not compared, since sign-off judges slack at SS
  and FF only.
- Port groups that sign-off names as no endpoint's worst start are not
  compared: the hold of every AHB input, of ``tdi`` and ``tms`` and of a few
  ``din*_valid``, and ``hsel``, ``hsize``, ``htrans`` and ``hready``
  altogether.
- The plain SDC's reference registers are chosen at SS. At FF, sign-off
  chooses another one, whose latency differs by about 11 ps.
- The plain SDC on the netlist and SPEF was read back but not timed against
  sign-off (answered for release 1.0.1 in the section Output budgets in two
  timers).
- The views' SPEF and the GDS are not compared with sign-off's beyond the port
  nets above, and the GDS is not checked again for DRC or LVS.

On the tenth runs' layouts
--------------------------

``make views`` ran again in the build of the tenth sign-off runs (commit
``fba1dc5``, 2 minutes). Both abstracts matched their GDS labels (187 and 982)
and their three models, and every plain SDC read without warnings. The top's
model failed its read-back on the AHB ports::

  CHECK views FAIL nbic_top model: SS hrdata max off by -25.6; SS hrdata min off by +18.5;
    SS hready max off by -28.6; SS hwrite max off by -24.7; FF hready max off by -18.9

Every other port group stayed within its tolerance. The model reads those
ports up to 28.6 ps more pessimistic than sign-off at SS, against 15 ps
allowed. On the sixth run's layout the flow's extraction alone moved these
ports by up to 14 ps. We have not yet found what the rest comes from on the
new layout, whose fabric clock is fed from near the root of the tree, so the
top's model stands open in ``signoff/pending`` and the views of the tenth run
are not handed off.

On the release 1.1 candidate's layouts
--------------------------------------

``make views`` ran in the build of the candidate's sign-off runs (tile
thirteenth, top fifteenth) at commit ``69ea4f7`` (45 s), and every view read
back::

  CHECK views PASS nbic_tile abstract 187 pins; nbic_top abstract 982 pins; nbic_tile sdc 3 modes;
    nbic_top sdc 5 modes; nbic_top model at SS and FF, worst port group +4.7 ps from sign-off and
    +4.8 ps from the flat run (tolerance 15 ps), 188 groups held to the flat run, outputs among them

The views are not handed off, since the top is not signed off.

On the layouts of release 1.1
-----------------------------

``make views`` ran in the clean build of release 1.1 (commit ``655c5f9``),
after the tile's fourteenth and the top's sixteenth sign-off runs, in 47 s,
and every view read back with the candidate's figures::

  CHECK views PASS nbic_tile abstract 187 pins; nbic_top abstract 982 pins; nbic_tile sdc 3 modes;
    nbic_top sdc 5 modes; nbic_top model at SS and FF, worst port group +4.7 ps from sign-off and
    +4.8 ps from the flat run (tolerance 15 ps), 188 groups held to the flat run, outputs among them

The tile's views are handed off with the tile, which is signed off. The top's
views are built and read back, but the top is not signed off (its mutant draw
over all modules is open, ``signoff-top.rst``, sixteenth run).

On the layouts of release 1.2
-----------------------------

``make views`` ran in the clean build of release 1.2 (commit ``0cbc5cd``), after the tile's
fifteenth and the top's seventeenth sign-off runs, in 69 s, and every view read back::

  CHECK views PASS nbic_tile abstract 187 pins; nbic_top abstract 982 pins; nbic_tile sdc 3 modes;
    nbic_top sdc 5 modes; nbic_top model at SS and FF, worst port group -6.5 ps from sign-off and
    +2.7 ps from the flat run (tolerance 15 ps), 188 groups held to the flat run, outputs among them

The spares add no pin, so both abstracts keep the pins of release 1.1. The tile's views are handed
off with the tile, which is signed off; the top's are built and read back, and the top is not signed
off (``signoff-top.rst``, seventeenth run).

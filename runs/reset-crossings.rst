Reset crossings and the timing of scan_en
=========================================

Two crossings gave wrong answers at a lone core reset, and no sign-off mode
timed a path from ``scan_en``. Both have one change of the top's RTL and of the
shift constraints of both levels, laid out once in a new run of both levels.

Held data cleared under a flag that is still crossing
-----------------------------------------------------

The bridge's core side cleared ``xfer_ack_tag`` and ``xfer_error`` with the core
reset, two core edges after the pin fell. The fabric side reads both while its
synchronized copy of ``xfer_ack`` is high, and that copy stays high for up to two
fabric cycles after the reset has cleared the acknowledge. A refused access whose
fabric tag was 0 then matched the cleared tag and completed with OKAY, with the
read data of an earlier transfer.

The March engines cleared done, pass, fail and the failing address in the same
edge at the core reset, and the TAP took pass, fail and the address as they
stood while its copy of done came through a two-flop synchronizer on TCK. A
capture within two TCK edges after the reset read done 1 with pass 0.

Both have one cause: held data that the other clock reads under a synchronized
flag was cleared by a reset of its own domain while the flag had not yet fallen
at the reader. The mend keeps the held data out of that reset.

* ``nbic_bridge_core``: the acknowledge's tag and error have no reset, as the
  read data already had. Every path to the acknowledge writes the error, and
  the tag is written when the request is taken, so neither is read before it is
  set.
* ``nbic_march``: pass, fail and the address hold through the core reset and
  clear only with a clear or start. Done alone clears at the reset.
* ``nbic_tap``: a group's pass, fail and address are captured only while its
  synchronized done is 1, and read 0 otherwise, so a capture sees an engine's
  final result or zeros, and every field reads 0 once the reset has crossed.

The other crossings were read against the same pattern. The fabric's transfer
registers have no reset. The tag clears with the request at a fabric reset, and
a request that the core side takes in the two cycles after it echoes tag 0, but
the fabric side takes no acknowledge until the core side is quiet again, and its
first transfer after the reset carries tag 1. The MBIST start pulse and the
reset synchronizers carry flags, not held data. The crossing reasons of the
top's sign-off configuration now say what is true after the mend.

Unit bench sweeps
-----------------

Both tests were run on the RTL before and after the mend, three seeds each, in
Verilator and in the four-state simulator, with the same counts in both.

==============================================  ============================  ===========
Test                                            Before the mend               After
==============================================  ============================  ===========
Control bench: core reset 4 to 20 ns after the  42 to 43 of 483 accesses      0 wrong
address phase in 100 ps steps, two bin-window   wrong (OKAY with stale data,
accesses (one per tag) and a register read      all at tag 0, resets 8.9 to
per step                                        13.3 ns after the address)
MBIST bench: capture from 5 ns before to 55 ns  40 of 61 captures read done   0 wrong (47 read
after a lone core reset, 1 ns steps, after a    1, pass 0, fail 0             passed, 14 zeros)
passed run
==============================================  ============================  ===========

The acknowledge rose 8.0 to 10.2 ns after the address phase, so the sweep covers
it on both sides.

scan_en in sign-off
-------------------

Every sign-off mode of both levels had set ``scan_en`` by case analysis (0 in
func, capture, mbist and tap, 1 in shift), so no run and no flat check timed a
path from it, the tile's budget for it was applied in no mode, and the top's
impl constraints false-path it to the fabric registers. The shift files now
hold only ``test_mode``, and ``scan_en`` is timed from its port budget at the
10 ns shift period to every scan flop's enable and every clock gate's test
enable, the fabric's included, at both levels and in the flat check.

The layouts needed no change for it. The impl constraints of both levels
already gave ``scan_en`` a multicycle with hold on the launch edge, so layout
had repaired its hold. The tile's layout, whose RTL did not change, came out
with the area, wire length and power of release 1.2, and the top was laid out
again for its new RTL. The figures below are from the shift mode of the
sign-off runs of this release (``signoff-tile.rst``, sixteenth run;
``signoff-top.rst``, eighteenth run).

=====================================  ===========  ==================  ==================
scan_en paths in shift                 Endpoints    Setup, worst (SS)   Hold, worst (FF)
=====================================  ===========  ==================  ==================
Tile, budget -20 to 400 ps             5,841        +8,360 ps           +74.8 ps
Top, budget 0 to 5,000 ps              13,146       +1,356 ps           +51.7 ps
Top, fabric registers on core_clk      (included)                       +217.1 ps
Top, clock gates' test enables         (included)                       +200.7 ps
=====================================  ===========  ==================  ==================

The tile's worst setup end is a clock gate's test enable (``u_scaled_gate``),
and the top's is the tiles' ``scan_en`` pins, which the tiles' timing views
time against their own budget. The worst hold ends at both levels are spare
flops' scan enables. With ``scan_en`` timed, the sdc check of the top asked for
a budget of ``scan_en`` in shift, and it took the 0 ns that the constraints held
as a budget that helps the design. The tester drives ``scan_en`` like the scan
data, so the top's constraints now give it the same half-period budget in shift,
and its sign-off configuration asks for 50% of the period. The
tile's timed endpoints rose from 35,205 to 41,046, and its exceptions fell from
6 to 5, since the shift file no longer sets ``scan_en``.

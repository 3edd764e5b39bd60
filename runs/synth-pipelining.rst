Pipelining after the first placement
====================================

The first placement of both levels (see *First placement of both levels*) missed 741 ps by
175 ps in the tile and 142 ps at the top at SS, and the failing paths were
spread over every unit: register-to-register stages with too much logic, a
few high-fanout operand registers, the tile's reset, and the long hop from the
top's arbiter to the far tiles. Wires were a small part of it. We therefore
fixed the stages in the RTL, one unit at a time, and judged each change by
synthesis at the slow corner before placing again.

Synthesis trims every path until its own estimate just meets the clock it is
given, so slack at 741 ps says little about margin. Where a margin is quoted
below, the unit was synthesized against a shorter clock (681 ps for the notch
section, 556 ps for the monitor) and timed at 741 ps.

Changes
-------

Tile reset
   The reset was taken straight from the tile's port into long cones in the
   notch lookup, coefficient set, sequencer and meter (-307 ps from the port).
   It is now registered at the tile's south edge and copied into one register
   per unit. The top's reset pipeline lost two stages, so the tile still
   leaves reset four cycles after the top.

Notch section
   The table address has its own register per table, the radius scaling is
   done in carry-save form, the first stage of every complex multiply-add
   reduces 18 rows to three words, coefficient digits are copied once per
   part, and 228 always-zero register bits were dropped. The pole loop still
   closes through exactly four registers per lane, the latency stays 12
   pairs, and the tracking loop went from 14 to 15 of its 16 cycles.

Tile shell
   Squares are registered per sample, each 40-bit window sum is a 25-bit add
   with a carry-selected upper part, and the float conversion finds the
   leading byte and then the bit.

Monitor
   Capture data and window addresses are registered beside the polyphase
   multipliers, the -j butterflies and twiddle products take one more stage
   outside the feedback loops, and power and accumulation take two more.

Control and test
   Each tile bus has a register stage out and back beside its tile, the March
   engines leave through port registers and compare per byte, and the
   allocator's sequencer is one-hot with its peak search a cycle ahead.

Results
-------

All unit benches still pass, and the models needed no change except the
tile's meter pipeline, which was kept bit-exact.

=============================  ================  ================  ==========
Unit (synthesis, SS)           Before            After             Cells
=============================  ================  ================  ==========
tile, NOTCHES = 1, at 741 ps   48 ps short       met, 4 ps spare   +1.5%
notch section, at 681 ps       77 ps short       met, 2 ps spare
tile shell, meter path         -62 ps            -1 ps             -17%
tile shell, pair power         -68 ps            -40 ps
monitor FFT (556 ps aim)       -17 ps            +35 ps            +0.7%
monitor polyphase (556 ps)     +5 ps             +70 ps
March engines                  -175 ps           +129 ps           +335 flops
allocator                      -9 ps             +18 ps            +296 flops
tile reset from the port       -307 ps           +390 ps
=============================  ================  ================  ==========

What is open
------------

The pair power stage in the tile and the allocator's guard subtract are still
short of a 100 ps synthesis margin. None of these figures has been placed
yet: the next placement decides whether the stages are enough.

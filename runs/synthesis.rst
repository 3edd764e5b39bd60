Trial synthesis at full size
============================

We synthesized both levels from the full RTL with ``make synth`` at the slow
corner against the impl constraints, the tile once with two notch sections
and once with one. The top keeps the tile as a black box and the SRAMs as
macros, so its count is its own logic. The RTL was still changing between the
runs, so counts moved by about 1% from one build to the next.

Cell counts
-----------

Logic cells are the synthesized cells less buffers and ties, as the sign-off
size check counts them.

=======================  =======  ===========  =====  ========  ====  ==============
Netlist                  Cells    Logic cells  Flops  Inverters SLVT  Cell area um2
=======================  =======  ===========  =====  ========  ====  ==============
nbic_tile, NOTCHES = 2   93,197   92,635       9,250  18,098    26.5% 12,312.7
nbic_tile, NOTCHES = 1   47,363   47,282       5,005  9,271     19.3% 6,281.0
nbic_top (own logic)     39,368   39,336       8,984  10,983    11.7% 5,630.1
=======================  =======  ===========  =====  ========  ====  ==============

A notch section comes to about 46,000 cells and the rest of the tile to about
1,500, against the plan's 17,000 and 2,000. About a fifth of the tile is
inverters. ASAP7 flops have only a QN output, and synthesis keeps each
register's own polarity for the scan swap and the equivalence proofs, so most
flops get an inverter behind them.

=============  ===============  ===========================
NOTCHES        Total cells      Against 320,000
=============  ===============  ===========================
2              784,944          2.45 times
1              418,272          1.31 times
=============  ===============  ===========================

The total is eight tiles plus the top's own cells. NOTCHES = 1 comes nearest
320,000, so we set it to 1. Both tile sizes fit the sign-off size check
(1.5 times the 72,000 setting), and the top fits its own (1.5 times 60,000).
At one notch section each chain cancels one interferer.

Timing
------

Synthesis estimated the layout and reported these misses of the 741 ps clock:

=======================  ================
Netlist                  Estimated miss
=======================  ================
nbic_tile, NOTCHES = 2   41 ps
nbic_tile, NOTCHES = 1   91 ps
nbic_top                 6 ps
=======================  ================

We also timed each netlist at SS in func mode with the sign-off derates and
uncertainty, ideal clocks and no wire parasitics. Nets that synthesis leaves
to layout for buffering are timed unbuffered there, which makes some paths
look worse than they will be. Worst slack by unit (ps):

=======================================  ===============  ==================
Unit                                     From registers   From core_rst_n
=======================================  ===============  ==================
tile: notch u_lookup (table)             -49              -259
tile: notch u_coeff                                       -78
tile: notch u_radius                     -26              -43
tile: notch u_sequencer                                   -35
tile: notch u_first, u_second, u_third   -30              
tile: notch u_zero                       -28              
tile: notch u_pole                       -21              
tile: meter ``armed``                                     -68
top: March data into capture banks       -73              
=======================================  ===============  ==================

The tile figures are for NOTCHES = 1. With two sections the second section's
zero and pole stages missed by up to 103 ps.

Two causes stand out in the tile. The reset port feeds long logic cones in the
notch section (the table lookup, the coefficient set and the sequencer) and
the meter, and with the reset's 300 ps budget these paths cannot close. The
multiply stages of the zero, numerator and pole sections run 20 to 50 ps over
even without wires. A typical failing path::

  g_section[0].u_notch.u_zero.previous_im[4]  DFFHQNx1_ASAP7_75t_SL
    OA33x2, INVx3 (23 loads), FAx1, ... 10 levels of MAJx2 and AO cells
  g_section[0].u_notch.u_zero.u_lane0.ri_low[23]/D   slack -67 ps (estimate)

At the top only the March engines' write data into the capture banks miss.
That net drives 48 SRAM pins and is buffered only in layout, and the SRAMs
carry a 10% derate.

What was not checked
--------------------

Hold was not timed, since it means nothing before the clock tree. The top was
timed without the tile's timing view, so paths into and out of the tiles rest
on synthesis's guesses. The early sign-off run (``make early``) passed its
checks on both synthesized netlists.

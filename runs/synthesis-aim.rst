Synthesis aim
=============

Synthesis builds every path just long enough to meet its clock and spends the rest of the time on area. After the pipelining of the notch section, the tile shell and the top's units, the tile met 741 ps by 1 ps by synthesis's own estimate, so placement would again have started with nothing in hand. In the first placement the tile's worst path was estimated 91 ps short at synthesis and placed 175 ps short, which puts the cost of scan flops, real wires, the 5% derates and sign-off's reading at about 84 ps.

We therefore have synthesis aim at 0.86 of the period (637 ps), which keeps 104 ps for placement, and compared it with the full period on the same RTL (``NOTCHES`` = 1). Slack is synthesis's estimate against 741 ps.

==============  ======  ========  ==========  =======  =====  ==============
Netlist         Aim     Cells     Registers   Slack    SLVT   Cell area um2
==============  ======  ========  ==========  =======  =====  ==============
nbic_tile       1       47,357    5,776       +1 ps    8.9%   6,561
nbic_tile       0.86    47,788    5,776       +60 ps   12.2%  6,610
nbic_top        1       42,604    11,571      -6 ps    7.0%   10,257
nbic_top        0.86    44,107    11,571      +88 ps   11.0%  10,406
==============  ======  ========  ==========  =======  =====  ==============

The top's area includes its seven SRAMs (3,744 um2). At 0.86 the tile grows by 0.9% and the top by 3.5%, and the SLVT share stays far under the 28% cap. The estimate falls short of the aim itself (60 ps of the 104 ps in the tile) because the worst paths, such as the coefficient lookup ``u_lookup.product_re_q`` to ``a_re``, cannot be built much shorter. That is still 60 ps more than placement had before.

Timed at SS with ideal clocks and wires by fan-out alone, as ``runs.csv`` records synthesis, the worst tile path went from -85.4 ps to -13.7 ps and the top's from -139.7 ps to +4.4 ps. The aim of 0.86 is now set in the synthesis script. An aim of 0.90 was not tried, and neither level was placed from a netlist built at the full period, so the gain in placed timing rests on the comparison with the first placement.

Direction of the top's scan chains
==================================

The top's four chains were first stitched like the tile's, in four bands side by side, each running north and south. The chains' ports are on the west edge, so chain 35's band lay at the east end of the strip and its scan output wire crossed the whole die. With the impl constraints that port has half the 741 ps period, and it became the worst path of the top::

  Startpoint: u_sample_dist.tile_din[240]$_DFF_P_
  Endpoint: scan_out[35]
  slack -422.006, needs a period of 1587.670

We changed the top to four bands one over the other, each running east and west and stitched out along one half of its band and back along the other. Every chain then starts and ends near the west edge. Both runs used repair without threshold swaps.

==========================  ==================  ================
Figure                      Chains north-south  Chains east-west
==========================  ==================  ================
Setup WNS                   -422.1 ps           -173.7 ps
Setup TNS                   -69.2 ns            -50.8 ns
Worst scan output           -422.1 ps           -173.7 ps
Failing port endpoints      8                   3
Lockup latches              1                   1
==========================  ==================  ================

The chains' last flops still lie in the monitor, about 300 um from the west edge, because the strip's west end holds few flops. The scan outputs meet easily at the shift period of 10 ns, so what is left is a matter of the impl constraints timing them at 741 ps (``place-first.rst``).

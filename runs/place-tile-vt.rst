Threshold swaps in the tile's placement repair
==============================================

The first placed tile was repaired with ``repair_timing -setup -skip_vt_swap``, so that repair could not push the SLVT share over the 28% limit. It reached -252.4 ps, with the whole notch section failing. We ran the same placement again with threshold swaps allowed, from the same floorplan.

::

  [INFO RSZ-0051] Resized 89270 instances: 4340 up, 0 up match, 7178 down, 77752 VT

==========================  ================  ================
Figure                      Without swaps     With swaps
==========================  ================  ================
Setup WNS                   -252.4 ps         -174.5 ps
Setup TNS                   -218.5 ns         -164.4 ns
SLVT share of cells         8.8%              11.0%
Cell area                   6,938 um2         6,975 um2
Repair time                 11 s              29 s
==========================  ================  ================

Repair moved most cells between LVT and RVT and few to SLVT, so the share stayed far below the limit. Both levels now repair with threshold swaps, and the placement report prints the SLVT share (``slvt_pct``) so that a later run that approaches 28% shows it. The miss that remains is in the RTL (``place-first.rst``).

First placement of both levels
==============================

We placed both levels at full size from the netlists of the trial synthesis (``NOTCHES`` = 1), with the layout scripts in ``flow/`` and the impl constraints. The tile was floorplanned, scan-swapped, placed, stitched and repaired first. Its abstract and its SS, FF and TT timing views were then written from the placed tile, each corner in a session of its own, and the top was placed around eight copies of it. Timing is at SS with the 5% derates and 22 ps of setup uncertainty, ideal clocks and wires estimated from placement.

.. image:: place-nbic_top.png

Results
-------

==========================  ==================  ==================
Figure                      nbic_tile           nbic_top
==========================  ==================  ==================
Outline                     106.92 x 106.92 um  950.40 x 172.80 um
Cells after repair          52,685              52,998
Cell area                   6,975 um2           7,095 um2
Utilization                 63.6%               63.2% (macros in)
SLVT share of cells         11.0%               11.2%
Scan chain lengths          1,251 to 1,252      2,218 to 2,219
Lockup latches              4                   1
Setup WNS                   -174.5 ps           -142.3 ps
Setup TNS                   -164.4 ns           -41.5 ns
==========================  ==================  ==================

``flow/check_floorplan.py`` passed at both levels. Both levels miss the target of -37 ps by far, so the layout does not go on to the clock tree with these netlists.

Failing paths by unit
---------------------

In the tile every part of the notch section misses by 90 to 175 ps. The paths are register to register inside one unit, so wires are not the cause. The worst one runs through 17 cells, five of them full adders::

  Startpoint: g_section[0].u_notch.u_lookup.slope[2]$_DFFE_PP_
  Endpoint: g_section[0].u_notch.u_lookup.c_im[7]$_DFFE_PP_
     16    9.8   82.7   54.2  204.7 v _055984_/Y (NOR2x1_ASAP7_75t_SL)
      3    2.7  131.6  151.5  590.6 v _074709_/SN (FAx1_ASAP7_75t_R)
                            -174.5   slack (VIOLATED)

====================================  =========  =========
Tile unit                             Endpoints  Worst ps
====================================  =========  =========
notch ``u_lookup``                    141        -174.5
notch ``u_track``                     168        -170.4
notch ``u_first``                     283        -168.1
notch ``u_zero``                      248        -167.0
``g_power[0].u_power``                42         -166.3
notch ``u_radius``                    33         -163.5
notch ``u_third``                     283        -161.6
notch ``u_second``                    281        -158.2
notch ``u_pole``                      277        -156.3
``g_meter[0].u_meter``                47         -108.3
notch ``u_coeff``                     54         -87.1
====================================  =========  =========

At the top, the spectral monitor's filter bank and transform miss inside their own units. The control bus to the tiles at both ends of the row misses too, since the tile arbiter sits in the middle of the strip and tile 7's control pins are about 400 um away, with 500 ps of the 741 ps taken inside the tile.

====================================  =========  =========
Top unit                              Endpoints  Worst ps
====================================  =========  =========
``u_monitor.u_polyphase``             282        -142.3
``u_monitor.u_fft``                   225        -136.7
``u_allocator``                       3          -100.4
``g_tile[7].u_tile`` (control in)     18         -96.5
``u_monitor.u_power``                 23         -89.6
``u_tile_arbiter`` (control out)      32         -85.1
``u_mbist_ctrl`` March, bank 3        1          -82.0
scan outputs                          2          -73.0
``g_tile[0].u_tile`` (``scan_en``)    1          -52.7
====================================  =========  =========

The last two rows are not real paths. The impl constraints time the scan ports and ``scan_en`` at the 741 ps period, while they only switch in shift mode at 10 ns.

Fixes along the way
-------------------

The floorplan check first found channels of 11.99 to 12.10 um, because each tile's position was rounded to the site grid on its own. The tiles now sit on a pitch rounded down to the grid, and every channel is 11.988 um.

Repair was first run without threshold swaps, which left the tile at -252.4 ps (``place-tile-vt.rst``). The top's chains first ran north and south, which left their scan outputs far from the west edge (``place-top-chains.rst``).

What was not checked
--------------------

Hold was not timed in earnest, since clocks are ideal before the tree. The top's timing rests on the tile's placed view, whose clock arcs carry no insertion delay yet. The power grid was built but not analysed, and the routing estimate shows the strip's middle at 1.03 of the horizontal capacity in its worst 5%, which global routing has to confirm.

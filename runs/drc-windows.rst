Further DRC draws
=================

Sign-off runs the kit's DRC deck on a sample of 10 um windows: 36 of the
tile's 121, and 346 of the top's 1,728 (a fifth). Before hand-off we drew four
more samples at each level with ``make drc-seeds`` (``signoff run ... --only
drc --seed N`` for seeds 1 to 4), and ``checks/drc_windows.py`` lists the
windows that each drew and the markers that it found. The full lists are in
``drc-windows.txt``, which that script wrote.

=========  ======  =======  ==============  =============  =======
Level      Seed    Windows  Judged markers  Stock markers  Result
=========  ======  =======  ==============  =============  =======
nbic_tile  1       36       0               14,454         pass
nbic_tile  2       36       0               14,855         pass
nbic_tile  3       36       0               14,505         pass
nbic_tile  4       36       0               14,783         pass
nbic_top   1       346      0               368,148        pass
nbic_top   2       346      0               362,498     pass
nbic_top   3       346      0               370,380        pass
nbic_top   4       346      0               361,035     pass
=========  ======  =======  ==============  =============  =======

No judged rule fired in any draw, so there was no cause to close. The stock
markers lie in the rules that the deck's own blocks break too, which sign-off
does not judge: line-end and via enclosure rules (``V2.M3.AUX.2`` to
``V7.M8.AUX.2``), ``M1.S.2``, ``LIG.S.4-5``, ``M4.S.3`` to ``M4.S.5``,
``M5.S.5`` and a few others, as in the sign-off runs. Together the four draws
cover about 604 of the top's 1,728 windows and 88 of the tile's 121, besides
those of the sign-off runs themselves.

The tile's draws ran on its final layout, which is bit for bit that of every
run since the seventh. The top's draws ran on the ninth run's layout (commit
``0996f34``); each took 84 minutes with 4 or 5 cores beside other runs. The tenth run's layout differs from it only in what the timing
ECO changed (the fabric clock feed, the hold cells taken out and the repairs
after them), and its own sign-off run drew a sample of its own. The window
of a GDS is found from its shapes, so where the layers of a window do not
overlap (beside a black-box SRAM) its position is approximate by a window.

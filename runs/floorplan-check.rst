Floorplan check on a broken layout
==================================

To see that ``flow/check_floorplan.py`` fails where it should, we gave it copies of the placed layouts of ``place-first.rst`` with four faults put in by hand. In the tile, lockup latch ``scan_lockup_1_0`` was taken out and the flops on either side of it were joined directly. In the top, tile 3 was moved 20 um east and capture bank 0 was turned from MY to R0.

::

  FAIL nbic_tile chain scan_in[1] lockups: 0 lockup latches, 1 branch crossings without one
  FAIL nbic_top channels: -8.01 to 31.99 um
  FAIL nbic_top SRAM pins face the centre: wrong: ['g_capture[0].u_bank.u_ram N']
  FAIL nbic_top pin sides: 98 misplaced, first din3[0] south
  FAIL: 4 floorplan and scan checks failed

It exited with 1. The moved tile overlapped tile 4, which shows as a negative channel, and chain 3's pins were no longer under their tile. On the unchanged layouts every check passed and it exited with 0.

=====================  ==============  ==============
Layout                 Failed checks   Exit code
=====================  ==============  ==============
As placed              0               0
With the four faults   4               1
=====================  ==============  ==============

A level whose placed DEF or tile abstract is missing fails as well, since the check cannot run there.

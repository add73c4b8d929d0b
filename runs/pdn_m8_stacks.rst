==========================================
Power grid: stacks through the M8 straps
==========================================

1. Symptom
==========

The first grid had 1.6 um straps on M8 and M9 at a 10.8 um pitch, rails on M1
and M2, and stacked vias from the M2 rails to M9. pdngen stopped on every row
that did not lie under an M8 strap:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (48.3840, 99.8910) - (90.2880, 104.2290) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

2. Cause
========

The rails run along M8, so every stack from a rail to M9 passes through the
M8 layer at its crossing with an M9 strap. Where an M8 strap covers the rail,
the stack is blocked, whatever its net. With 0.36 um straps the failures
shrank to the one rail under each strap, and moving the M9 straps left one
more channel in the short rows beside the tag macros, which no strap of one
net crossed.

3. Fix
======

Each M8 strap is 0.36 um wide and centred on a rail of its own net, which it
joins directly ({M2 M8}). The rails beside it stack to M9 clear of it. Each
net has a 1.0 um M9 strap every 5.4 um, and the floorplan drops row pieces
narrower than 5.4 um, so that every row piece is crossed by both nets. The
stacks are limited to two columns of cuts, 0.14 to 0.17 um wide on V2 to V7,
so that they take few vertical signal tracks.

The table gives the grid check before and after.

============================  ===================  ===========================
Grid                          pdngen               check_power_grid
============================  ===================  ===========================
1.6 um M8 and M9, 10.8 um     PDN-0179, 111 rows   not reached
0.36 um M8 on rails, M9 5.4   passes               every VDD and VSS shape
============================  ===================  ===========================

4. Not checked
==============

Static drop has not been computed. The M8 straps are narrow and carry little
of the current, so the drop rests on the M9 straps and the stacks. The cut
pitches follow the known deck limits, but no DRC has been run on the grid.

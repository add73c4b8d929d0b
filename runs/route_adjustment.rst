========================================
Global route: capacity reserve per layer
========================================

1. Symptom
==========

With the grid mended (``route_pdn_walls.rst``), the clock-tree database
still overflowed in global routing, and the full run was still at its 21st
extra iteration after eight minutes. A probe of two iterations reported:

.. code-block:: text

   M2              578162        211478           36.58%             5 /  1 / 527
   M3              923190        447477           48.47%             0 /  5 / 420
   M4              856347        309943           36.19%             6 /  0 / 586
   Total          4784793       1693498           34.35%            17 / 14 / 2687

The overflow lay in two places. The east edge of the north band, where the
node port's pins are, held 1,200 of it (nets such as ``node_rsp_data[468]``),
and the 10.8 um strip between the west edge and the line macros, where the
drain pins are, held most of the rest.

2. Cause
========

The route reserved 25% of every layer, as the platform does, and 45% of M2
and 35% of M3 in front of the macro pins. Both hot spots are at dense pin
edges, where the reserve removes tracks that the pins' own nets need. The
12,402 hold buffers of the repair stage added to the demand there (the
placed database gave 11 after the same probe).

3. Fix
======

Every layer keeps a 15% reserve, and M2 and M3 no more.

=========================  ==================  ==================
Reserve                    Overflow, 2 iter.   Usage, total
=========================  ==================  ==================
25%, M2 45%, M3 35%        2,687               34.35%
15% on M2 to M7            102                 27.48%
=========================  ==================  ==================

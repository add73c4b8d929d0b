=============================================
Global route: via walls under the M8 straps
=============================================

1. Symptom
==========

The first global route of the repaired clock-tree database (run
route_first) kept a large overflow, almost all of it on the vertical layers,
and its extra iterations did not reduce it. A probe with two iterations
reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              835180        445535           53.35%             1 / 13 / 42556
   M5              851016        335397           39.41%             1 / 12 / 26271
   M7              677577        112475           16.60%             0 /  7 / 6448
   Total          4553733       1693340           37.19%            18 / 38 / 78948

Lowering the layer adjustment from 0.25 to 0.15 on M2 to M7 left it at
72,466, so capacity in general was not the cause. The overflow lay in every
column of the north band and of the channel between the cache macros.

2. Cause
========

Each M8 strap lay on a rail of its own net and was joined to it by
``add_pdn_connect -layers {M2 M8}``. The rail and the strap overlap along
their whole length, so pdngen put one via array under the strap from one end
to the other (``VIA34_1_1247_114_114``, 142 um long), with a metal strip on
every layer from M3 to M7. Each strip is a wall that no vertical track on
M3, M5 or M7 can cross, and the walls stood every 5.4 um up the die.

3. Fix
======

The grid has no M8 strap. The rails reach the M9 straps by the two-column
stacks alone, which stand every 2.7 um along each rail. M8 stays free of
signals, as the limits require. The grid, placement, clock tree and repair
were run again from the new grid.

The table gives the global route after two iterations, from the placed
database, before and after.

==========================  ==========  ==========  ==========  ==========
Grid                        M3          M5          M7          Total
==========================  ==========  ==========  ==========  ==========
M8 straps joined to rails   42,556      26,271      6,448       78,948
No M8 strap                 2           3           0           11
==========================  ==========  ==========  ==========  ==========

The first row is from the clock-tree database, the second from the placed
one, which has 14,300 fewer cells, so the comparison favours the second a
little. The full route with its 100 iterations is in the run table.

4. Not checked
==============

The static drop of the grid without M8 has not been computed in the flow;
sign-off's ir check measures it.

===========================================================
Detailed routing: markers at the node and drain port edges
===========================================================

1. Symptom
==========

Detailed routing of route_third converged everywhere but at two edges. The
router's markers after each iteration were:

==========  ========  =============  =============  ======
Iteration   Total     East, north    West, south    Rest
==========  ========  =============  =============  ======
0           49,164    not split      not split      n/a
1           19,518    6,778          4,314          8,426
2           18,061    7,598          4,031          6,432
3           9,055     5,653          3,143          259
4           7,798     5,138          2,643          17
5           7,375     4,873          2,500          2
6           7,132     4,826          2,304          2
7           6,938     4,754          2,182          2
8           6,654     4,559          2,093          2
9           5,981     4,228          1,751          2
10          5,277     4,057          1,218          2
11          4,946     3,931          1,013          2
12          4,607     3,684          921            2
==========  ========  =============  =============  ======

Iterations 0 to 3 are those of the first run, stopped after iteration 3,
and of the second run with the iteration limit, which repeated them
exactly at the same thread count. Iterations 4 to 11 are the second run's.

The east window is x > 120 um, y 195 to 255 um, where the node port pins
are. The west window is x < 15 um, y 30 to 90 um, beside the drain port
pins. Within them the markers lie within 8 um of the die edge (east: x from
133.9 to 141.4 um for 80% of them). They are end-of-line keep-outs on M2
to M5, shorts on M2 to M4 and cut spacing on V3 and V4, about a tenth of
them against the rails:

.. code-block:: text

   NE [('Lef58EolKeepOut', 'M4'), 946), (('Short', 'M3'), 626), (('Short', 'M2'), 541),
       (('Lef58EolKeepOut', 'M3'), 504), (('Lef58EolKeepOut', 'M2'), 453), ...]

Global routing had found no overflow there, and the layer use was 32% on
M2 and 44% on M3 over the die.

2. Diagnosis
============

Two things crowd the last few micrometres of both edges.

The pins are packed. ``place_pins`` with a minimum distance of two tracks
put the 1,064 node port pins into y 180 to 255 um, at every second M4 and
M6 track (10 and 8 pins per micrometre), although the band's edge runs to
y 281 um. Each M4 pin wire must end in a via stack down to the cell pins,
beside a neighbour on the next track but one.

The port inputs carry hold trees. Hold repair added 12,402 buffers in
8,247 trees. All 512 ``node_rsp_data`` bits and 454 of the ``drain_data``
bits have one, of about four buffers each, between the input buffer and the
port register. The input budgets count from the registers' mean clock
arrival with a minimum delay of 0, so a port register that is clocked later
than the mean needs the difference as data delay. The cell counts in the
two windows of the clock-tree database are:

=====================  ======  ======
Cells                  East    West
=====================  ======  ======
Hold buffers           2,101   1,811
Input buffers          469     553
Flops                  1,535   413
=====================  ======  ======

Of the other hold trees, 4,609 end on scan inputs, between chain neighbours
on branches of the tree with different insertion delay.

3. Action
=========

The run was stopped after iteration 3. The detailed router now stops after
12 iterations, so that a database is written with whatever markers remain,
and route_third was routed again with that limit for the first sign-off
run. It ran 13 iterations (0 to 12) in 2 h 56 min on 12 threads and left
4,607 markers, all but two of them in the two edge windows, and no antenna
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4607.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short              528     52    519      7    315      5     63      2     31      1      4
   eolKeepOut         441      0    437      0    757      0    246      0     78      0     12
   [INFO ANT-0002] Found 0 net violations.

The next run spreads the port pins over the whole edge of their band,
clocks the input-port registers from an earlier point of the tree, and
keeps the reset copies apart in synthesis (run record "Synthesis: the reset
copies merged into one").
Its result is in the run record "Route: one lane, pins at three tracks".

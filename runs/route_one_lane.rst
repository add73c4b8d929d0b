=====================================
Route: one lane, pins at three tracks
=====================================

1. Run
======

``route_third`` (two lanes) left 4,607 detailed-routing markers after 13
iterations, 3,684 of them within 10 um of the node port's edge and 921 at
the drain port's edge (run record "Detailed routing: markers at the node and drain port edges"). The pin placer had put
the node port's 1,064 pins at every second M4 and M6 track into y 192 to
252 um, 10.4 pins per um on M4 and 7.8 on M6, and a hold tree of about four
buffers stood behind most input pins.

2. Fix
======

The run ``route_one_lane`` (commit ae36d2a) carries every fix that the
reports of ``route_third`` justified:

- pins of each port spread over the whole edge of their band, each layer
  taking a share by its track density, at three tracks or more (the node
  port from 182.86 to 272.16 um, 6.8 pins per um on M4 and 5.1 on M6),
- bands at equal use (run record "Placement: one lane, bands"),
- port clock gates on an early branch and scan chains ordered by clock gate
  (run record "Clock tree: hold buffers by cause"),
- the clock trunk buffered and clock drivers sized (run record "Clock tree: slew and structure"),
- repair of slew, capacitance, setup and hold on global-route parasitics,
  with 20% slew and 10% capacitance margin, followed by an incremental
  global route.

3. Result
=========

Global routing ended without overflow. The node port's window (x 127 to
140 um, y 182 to 274 um) used 49% of its M4 and 31% of its M6 capacity,
against 77% and 69% in the marker window of ``route_third`` (x 133 to 142 um, y 195
to 255 um, a narrower window). The router's
violation count after each iteration is given below.

==============  ======  ======  ======  =====  =====  =====  =====  =====  =====
Run             0       1       2       3      4      5      6      7      12
==============  ======  ======  ======  =====  =====  =====  =====  =====  =====
route_third     49,164  19,518  18,061  9,055  7,798  7,375  7,132  6,938  4,607
route_one_lane  35,814  9,155   7,723   459    105    5      5      0      done
==============  ======  ======  ======  =====  =====  =====  =====  =====  =====

After the second iteration 442 markers lay within the node port's window
and 28 at the drain edge. After the fourth, 10 and 0. Detailed routing
took 23 min 48 s at 12 threads and left 809,696 um of wire and 915,425
vias.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 809696 um.

A trial of the same commit with the port clock gates 40 ps early at FF
routed to 1 marker after 13 iterations (a spacing to the ``u_tag0``
blockage on M4). It was set aside because the early gates broke
sign-off's limit on port registers at SS, and the iteration limit was
raised to 20 for the run above.

4. Sign-off
===========

The figures of the full sign-off run on this database are given in the
run table and in ``reports/signoff_full.txt``.

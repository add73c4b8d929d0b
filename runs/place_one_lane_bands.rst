==============================
Placement: one lane, bands
==============================

1. Run
======

The first placement of the one-lane block (``make place`` at d6742e2, pins
spread at three tracks) kept the band shares of the two-lane plan, 80, 105
and 85 parts of the 270 um core. Its summary reads:

.. code-block:: text

   floorplan: cells 8194 um2, macros 9512 um2, core 135.648 x 270.000 um at 48%
   floorplan: bands south 79.92, middle 103.68, north 86.40 um
   setup WNS (ps)                  121.1
   standard cells                  68756

2. Diagnosis
============

The cells and macros of each band were summed from the placed database by
the centre of each cell, macros by their overlap with the band. The table
gives the result and the use of each band.

=======  ========  ===========  ============  ======
Band     Height    Cells (um2)  Macros (um2)  Used
=======  ========  ===========  ============  ======
South    79.92 um  3,064        3,112         57.0%
Middle   103.68    2,134        6,400         60.7%
North    86.40     4,659        0             39.8%
=======  ========  ===========  ============  ======

The north band held one hash lane, the node port and the fill buffer, and
was used a third less than the other two.

3. Fix
======

The shares became 86, 119 and 65, the heights at which every band would be
used to the core's mean of 52.9% (86.1, 118.9 and 64.9 um). The floorplan
then gave bands of 84.24, 118.80 and 66.96 um. The node port's pins, which
need 89.3 um of edge at three tracks, now also take the top 22.4 um of the
middle band's east edge.

The second placement (same commit with the new shares) met setup at SS by
+76.3 ps with 68,596 standard cells. Its routing is recorded in the run record "Route: one lane, pins at
three tracks".

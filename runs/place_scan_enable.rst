===========================================
Placement: scan_en left on a single driver
===========================================

1. Symptom
==========

The first full placement ended at -2,182.8 ps of setup slack at SS, on the
macro enables of way 1. The path was short in logic and lost 2 ns in one
gate:

.. code-block:: text

   Endpoint: u_counter_cache.u_data_high1.u_macro/ce_in
     5.0 9758.9   42.3  762.9 v _135042_/Y (OAI21x1_ASAP7_75t_L)
     0.7 6113.5 2033.5 2798.5 v _135073_/Y (OA211x2_ASAP7_75t_L)
                                -2182.8   slack (VIOLATED)

report_dcalc showed an input transition of 51.8 ns on the side input of the
OAI21, which carries scan_en into the macro enable.

2. Cause
========

The functional constraints hold scan_en at 0 by case analysis. Under it,
buffer_ports passes the port over and repair_design leaves the net alone, so
its 15,000 loads (every SE pin and the macro enables) hung on one input
buffer. OpenSTA still takes the slew of that side input into the gates that
it enables.

3. Fix
======

The placement stage removes the case analysis on scan_en for buffer_ports and
repair_design, and sets it again for the reports. The enable is then buffered
as a tree, as it must be for shift.

The table gives the placed design before and after, at SS with ideal clocks.

=================================  ============  ===========
Run                                Setup WNS     Setup TNS
=================================  ============  ===========
scan_en under case analysis        -2,182.8 ps   -5,318.4 ps
scan_en free for the repairs       +66.4 ps      0
=================================  ============  ===========

4. Not checked
==============

The tree that repair_design builds for scan_en is judged for slew and
capacitance only. Its timing in shift and the hold of the SE pins come with
the clock tree.

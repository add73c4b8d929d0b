======================================================
Global placement: buffers from synthesis removed first
======================================================

1. Symptom
==========

The first timing-driven global placement of the full RTL (79,074 cells, of
which 11,352 are BUFx2 from ABC) was stopped after 17 minutes. It spent them
in the resizer pass of its first timing-driven iteration, and had worked
through a fifth of the design:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 1904 buffers in 843 nets.
        6900 |     -0.5% |    1629 |      269 |     62333
       13800 |     -1.3% |    4053 |      524 |     55433

2. Cause
========

ABC buffers every net of high fanout for the load that it is given, with no
knowledge of wire length. Timing-driven placement then removes and rebuilds
most of those buffers, one pin at a time.

3. Fix
======

The floorplan stage runs remove_buffers on the netlist before it sizes the
outline, so the outline follows the logic without ABC's buffers. Placement
repairs the nets from their real lengths. Two runs on the same floorplan
compared the number of timing-driven iterations.

The table gives global placement before and after, at SS with ideal clocks.

===========================================  ============  ================
Run                                          Time          Setup WNS
===========================================  ============  ================
ABC buffers kept, two iterations             stopped, 17   not reached
                                             min
Buffers removed, one iteration at 30%        211 s         -31.1 ps
Buffers removed, two iterations (kept)       276 s         +122.8 ps
===========================================  ============  ================

In the flow the stage takes about 5 minutes and ends at +84.3 ps on the
floorplan that it builds itself.

4. Not checked
==============

The first run was stopped, so its slack is unknown. Hold is not judged
before the clock tree.

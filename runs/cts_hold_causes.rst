=========================================
Clock tree: hold buffers by cause
=========================================

1. Run
======

Hold repair of ``route_third`` (two lanes) added 12,402 buffers in 8,247
trees, 13.8% of the block's instances. ``flow/hold_buffers.py`` sorts every
tree by what it ends on: a scan input, a port register fed from an input
port, an SRAM input or any other register. On the repaired database of
``route_third`` it gives:

.. code-block:: text

   cause                                     buffers  trees
   scan input between chain neighbours          7387   4609
   input port to port register                  3518   2155
   register to register                         1493   1479
   register to SRAM input                          4      4
   total                                       12402   8247

2. Diagnosis
============

Scan inputs. The chains were stitched by location after global placement.
5,365 of the hops joined flops behind different clock gates. At FF such a
pair sees the 5% derate on both clock branches below the point where they
part, near the top of the tree, and the hold check of a hop of a few um
fails by up to 40 ps.

Input ports. The input budgets have a minimum delay of 0 from the mean
register clock. A port register at the mean then misses hold by the derate
of its whole insertion, the 8 ps uncertainty and its hold time, about four
buffers for each of the 1,024 data inputs.

3. Fix
======

- ``flow/scan_order.py`` orders each chain after the tree, nearest flop
  first, with a penalty of 40 um for leaving a clock gate and 10 um for
  leaving a leaf net. Chain membership, domains and lengths are kept, so
  the 16 chains stay balanced.
- The two clock gates that load only input-port registers hang on a branch
  of their own, 25 ps ahead of the register mean at FF. The lead is held
  there by sign-off's limit of 62.5 ps from the mean on port registers at
  every corner, which a lead of 40 ps broke at SS (80 ps). The drain gate
  found a tap within 1 ps of its target. The node port's gate found no tap
  nearer than 23 ps early and takes two delay buffers beside the gate.

4. Result
=========

The run ``route_one_lane`` (one lane, commit ae36d2a) gave the figures
below, at the clock-tree stage, after the repair on global-route parasitics
and after the ECO stage of run 2.

.. code-block:: text

   scan_order: hops across clock gates 5365 -> 607, across leaf nets 3957 -> 1803,
               scan wire 26454 -> 47945 um
   port clock gate, register mean                    slow (ps)  fast (ps)  lead fast
   u_drain_ingress.u_input_gate.u_icg                    401.9      241.1       21.7
   u_node_port.u_fill_gate.u_icg                         416.8      249.0       13.9

The table compares the hold buffers by cause.

==============================  ===========  ==========  ============  ==========
Cause                           route_third  One lane,   One lane,     One lane,
                                             clock tree  global route  final
==============================  ===========  ==========  ============  ==========
Scan input between neighbours   7,387        940         1,015         1,111
Input port to port register     3,518        1,414       1,428         2,312
Register to register            1,493        2,775       3,527         3,817
Register to SRAM input          4            36          36            36
Total                           12,402       5,165       6,006         7,276
Share of instances              13.8%        7.4%        8.5%          10.1%
==============================  ===========  ==========  ============  ==========

The final column is that of the database signed in run 2, after the ECO
stage, and is kept in ``reports/hold_buffers_route_one_lane.txt``. Run 1,
whose ECO made no clock edits, ended with 6,927. The two delay buffers of
the ECO in front of the drain port's gate added about 400 buffers on the
drain inputs.

5. Open
=======

The register-to-register class grew. 1,037 of its buffers at the first
one-lane tree sat between the staged and the output registers of the line
egress, two gated branches 608 bits wide, and about 1,100 behind the two
early port gates, whose registers now launch early. The ordering by gate
also lengthened the scan wires by 21.5 mm, 2.3% of the wire length. The
node port's gate reaches only 13.9 ps of lead at FF.

=========================================
ECO: clocks and ports of the routed block
=========================================

1. Run
======

The first full sign-off of ``route_one_lane`` (commit 7a5ffd8, ECO stage
with timing repair only) passed 26 checks and failed two:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
        scan_out[12], scan_out[2], scan_out[3]
   fail port_skew/func/SS/clk: 0.081315 ns (at most 0.0625),
        input_addr[6]_reg/CLK at 0.3703, mean 0.4516; 178 of 2515 port registers over
   fail slew/func/TT: 86.719 ps (at most 60),
        u_drain_buffer.entry_version[858]_reg/CLK; 30 of 13254 pins over

The project's clock report failed on four SRAM clock pins, which led the
register mean by 79.0 to 91.1 ps at SS (60 +/- 15).

2. Diagnosis
============

- The scan order stage joins each ``scan_out`` to the last flop of its
  chain. Where that flop's output also feeds logic, the port lost the
  buffer that placement had given it.
- The early branch of the drain port's clock gate was set at FF on
  placement parasitics, 25 ps ahead of the mean on average. On the routed
  layout its earliest registers led by 81.3 ps at SS.
- The slow clock pins sat on four leaf nets of the entry version gates,
  driven by a BUFx16f or BUFx12 over 15 to 20 flops. Their wires came out
  longer than the tree stage estimated.
- The routed register tree at SS came out about 15 ps slower than at the
  tree stage, and the SRAM branches, short nets beside the macros, did
  not follow.

3. Fix
======

The ECO stage (``ECO_REPAIR`` = 1) now edits the routed database before
its timing repair:

- every output port without a buffer of its own gets one beside its pin,
- a port clock gate whose earliest register leads by more than 55 ps at SS
  gets BUFx4 delay buffers in front of it,
- an SRAM branch that leads by more than 68 ps at SS is made weaker one
  drive at a time and then given a BUFx2, undoing a step that overshoots
  below 48 ps (one BUFx4 in front of the pin moved it by 40 ps),
- a clock net slower than 50 ps at SS on the extracted wires has its
  driver sized up, or at the largest size its loads split in two halves,
  each behind a BUFx12 at its centre.

Setup, hold, slew and capacitance are then repaired at SS, TT and FF, the
changed cells are legalized and the changed nets routed again.

4. Result
=========

The ECO stage of run 2 (commit aa50d35) printed:

.. code-block:: text

   eco: before  setup -9.6 ps  hold -7.1 ps  slew 23  capacitance 0
   eco: u_drain_ingress.u_input_gate.u_icg, 2 delay buffers, earliest register 52.7 ps ahead of the mean at SS
   eco: u_counter_cache.u_data_high0.u_macro/clk, BUFx4_ASAP7_75t_L, 59.7 ps ahead of the mean at SS
   eco: u_drain_buffer.u_line_high.u_macro/clk, BUFx4_ASAP7_75t_L, BUFx3_ASAP7_75t_L, BUFx2_ASAP7_75t_L, 48.6 ps ahead of the mean at SS
   eco: clock slew round 0, 23 nets over 50 ps, 15 drivers sized up, 8 nets split
   eco: after   setup 16.8 ps  hold 10.0 ps  slew 0  capacitance 0

The table compares the two full sign-off runs on the final database.

===================================  ==============  ===============
Check                                Run 1           Run 2
===================================  ==============  ===============
Port buffers                         3 ports         pass
Port registers from the mean, SS     81.3 ps, 178    63.0 ps, 7 late
Clock slew at TT                     86.7 ps, 30     56.1 ps, pass
Setup, worst corner                  +12.9 ps        +12.9 ps
Hold at FF                           +4.8 ps         -22.5 ps, 644
Hold at TT / SS                      +16.7 / +16.7   -13.5 / -13.8
SRAM clock lead at SS                53.0 to 91.1    8.4 to 87.2
Hold buffers                         6,927           7,276
Verdict                              FAIL (2)        FAIL (2)
===================================  ==============  ===============

5. What failed
==============

Run 2's hold repair met +10.0 ps on its own timing, in which the edited
clock nets and the rerouted nets carried estimated wires. On the extracted
layout the drain port's registers, now later, missed hold from their input
ports at SS, and the weakened SRAM branches missed hold at the macro
inputs at FF. The clock-slew step also undid the SRAM branch edits, since
it counts the SRAM clock pins among the register pins and sized their
buffers up again. At ``u_line_high``, whose buffer had reached BUFx2 and
could not be sized up, it put a BUFx12 in front of the pin, which left the
pin 8.4 ps ahead of the mean at SS.

A second ECO pass on the extracted wires of the first was written and run.
Its clock edits stopped with a Tcl error (``invalid command name "NULL"``)
before its timing repair, and the pass was taken out again: it named its new
cells as the first pass had, so ``dbInst_create`` returned no cell.

6. Run 3: two passes
====================

Changes (commit 0c473fc):

- Cells and nets that a pass adds carry the pass's name (``eco_*``,
  ``eco2_*``), so that a later pass can add its own.
- The clock-slew step leaves SRAM clock pins out. It now runs first, and
  the port steps after it, since its splits move registers and the mean.
- A clock gate whose port registers lie more than 55 ps after the mean at
  SS or FF is moved up the tree: the buffer chain that feeds its clock pin is
  joined to the input of the tree buffer above it, and the move is kept only
  if every port register of the gate is then within 55 ps. Sizing up the
  leaf buffers of the late registers was tried first in the same run: over
  three rounds it sized 70 leaf drivers and the latest register went from
  64.2 to 65.8 ps after the mean, because each larger leaf slows the branch
  above it. That step was removed before the run went on.
- An SRAM branch that leads by too little gets a stronger buffer.
- A second pass repeats the edits and the repair on the first pass's
  extracted wires.

The passes printed the lines below, with the nets that each pass changed
on estimates. Each line starts with ``eco:`` in the logs; here it carries
the pass's name.

.. code-block:: text

   eco:  before  setup -9.6 ps  hold -7.1 ps  slew 23  capacitance 0
   eco:  u_node_port.u_request_data_gate.u_icg, 512 port registers, moved above wire15428, 0.0 ps early and 40.4 ps late at most
   eco:  after   setup 16.8 ps  hold 10.0 ps  slew 0  capacitance 0
   eco2: before  setup 12.9 ps  hold -17.8 ps  slew 0  capacitance 0
   eco2: u_counter_cache.u_s5_data_gate.u_icg, 1 port registers, moved above max_length15304, 0.0 ps early and 19.9 ps late at most
   eco2: u_node_port.u_request_data_gate.u_icg, 512 port registers, moved above max_length15429, 10.6 ps early and 9.3 ps late at most
   eco2: after   setup 12.9 ps  hold 10.0 ps  slew 0  capacitance 0

The full sign-off run 3 passed 27 checks, clocks among them (port
registers within 58.1 ps of the mean, clock slew 43.7 ps), and failed one:

.. code-block:: text

   fail hold/func/FF: -0.003935 ns (at least 0), u_mac_engine.g_lane[0].product[52]_reg/QN
        to u_mac_engine.key_power[0][52]_reg/D; 124 of 28224 endpoints miss, by 0.1307 ns in all

Hold met +0.5 ps at TT and +11.2 ps at SS. The project's clock report
failed on three SRAM pins, which led by 38.6 (``u_data_low0``), 38.8
(``u_tag0``) and 37.4 ps (``u_tag1``) at SS. Its hand-off check did not
give a result: the check's make found the ECO script edited in the working
copy and started the ECO stage again, which stopped.

7. Diagnosis of run 3
=====================

The second pass moved the ``s5_data_gate`` chain onto ``clknet_leaf_0_clk``.
That net also feeds the branch root of three counter-cache SRAMs
(``max_length15304``) and the clock gate of the MAC engine's key powers
(``delaybuf_6_clk``). The pass judged the new long wire on an estimate,
and on the extracted layout the net came out slower: the key-power
registers' clock at FF went from 293.6 ps (first pass, extracted) to
308.5 ps, and the three SRAM pins lost about 11 ps of lead. The same
path had +10.9 ps of hold before the second pass.

8. Fix: a third pass
====================

A third pass edits only the SRAM branches and repairs timing, on the
extracted wires of the clock trees as the second pass left them. An SRAM
branch at its largest drive gets a stronger buffer above it where that
buffer drives SRAM branches alone. The SRAM window was narrowed to 52 to
68 ps at SS. The passes are written once, as a make template
(``eco_pass`` in ``flow/flow.mk``).

A trial of the third pass on run 3's database, at six threads and outside
the flow, sized the branch buffers of the three pins to BUFx16f and their
common buffer ``max_length15303`` from BUFx4f to BUFx6f, and added 26 hold buffers for 532 endpoints under the 10 ps
margin. On its extracted wires hold met +7.2 ps at FF, and the clock report
passed, with the lowest SRAM leads 46.3 and 46.9 ps at SS. The window was
then narrowed from 48 to 68 ps to 52 to 68 ps for more room at the lower
bound.

9. Run 4: three passes
======================

Run 4 was built from an empty build folder. Placement, the clock tree and
routing ran at 0c473fc with the figures of the earlier runs (detailed
routing again 35,814, 9,155 and 7,723 markers in its first iterations, and
0 in the end). The three ECO passes ran at 76a22dc and printed, with the
nets that each pass changed on estimates:

.. code-block:: text

   eco:  before  setup -9.6 ps  hold -7.1 ps  slew 23  capacitance 0
   eco:  u_node_port.u_request_data_gate.u_icg, 512 port registers, moved above wire15428, 0.0 ps early and 40.4 ps late at most
   eco:  u_counter_cache.u_tag1.u_macro/clk, BUFx12_ASAP7_75t_L, 56.2 ps ahead of the mean at SS
   eco:  after   setup 16.8 ps  hold 10.0 ps  slew 0  capacitance 0
   eco2: before  setup 12.9 ps  hold -17.8 ps  slew 0  capacitance 0
   eco2: u_counter_cache.u_s5_data_gate.u_icg, 1 port registers, moved above max_length15304, 0.0 ps early and 19.8 ps late at most
   eco2: u_node_port.u_request_data_gate.u_icg, 512 port registers, moved above max_length15429, 10.7 ps early and 9.2 ps late at most
   eco2: after   setup 12.9 ps  hold -0.8 ps  slew 0  capacitance 0
   eco3: before  setup 12.8 ps  hold -4.1 ps  slew 0  capacitance 0
   eco3: u_counter_cache.u_data_low0.u_macro/clk, max_length15303 BUFx5_ASAP7_75t_L, max_length15303 BUFx6f_ASAP7_75t_L, 55.0 ps ahead of the mean at SS
   eco3: after   setup 12.8 ps  hold 9.0 ps  slew 0  capacitance 0

The third pass added or resized 93 cells. The full sign-off run 4 ended in
SIGNOFF PASS with 28 checks passing, and every own check passed.

The table compares the four sign-off runs on the final database.

===================================  ==============  ===============  ===============  ===============
Check                                Run 1           Run 2            Run 3            Run 4
===================================  ==============  ===============  ===============  ===============
Port buffers                         3 ports         pass             pass             pass
Port registers from the mean, SS     81.3 ps, 178    63.0 ps, 7 late  58.1 ps          56.2 ps
Clock slew at TT                     86.7 ps, 30     56.1 ps, pass    43.7 ps          45.9 ps
Setup, worst corner                  +12.9 ps        +12.9 ps         +12.5 ps         +12.8 ps
Hold at FF                           +4.8 ps         -22.5 ps, 644    -3.9 ps, 124     +7.8 ps
Hold at TT / SS                      +16.7 / +16.7   -13.5 / -13.8    +0.5 / +11.2     +15.2 / +25.4
SRAM clock lead at SS                53.0 to 91.1    8.4 to 87.2      37.4 to 68.2     56.8 to 66.6
SRAM clock lead at FF                not recorded    -5.1 to 53.3     20.9 to 45.7     28.7 to 44.6
Hold buffers                         6,927           7,276            8,559            8,554
Verdict                              FAIL (2)        FAIL (2)         FAIL (1)         PASS
===================================  ==============  ===============  ===============  ===============

10. Left open
=============

- The first two passes judge their own clock edits on estimates; run 4
  shows that the second pass's gate move still took 4.1 ps of hold from
  the key-power registers at FF before the third pass repaired it. A move
  that loads a shared tree net is not judged for its effect on the other
  loads of that net.
- The pass log counts 0 nets to route again in the second and third passes
  of run 4, against 1,341 in the first: the nets that those passes changed
  had no wires left when the count was taken, and detailed routing routed
  them as new nets (3,084 markers in the second pass's first iteration,
  0 at the end). The count therefore does not show how many nets a pass
  rerouted.
- Hold buffers rose to 8,554 (11.7% of the instances without taps and
  fill), 3,450 of them on port inputs against 2,312 in run 2. The cause was
  not traced further.

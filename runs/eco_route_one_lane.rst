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
before its timing repair, and the pass was taken out again. The next change
is to leave the SRAM pins out of the clock-slew step and to let the second
pass repair timing only.

=====================================
ECO: clocks and ports of the routed block
=====================================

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

See section 5 of this record for the figures of the ECO and of the second
full sign-off run.

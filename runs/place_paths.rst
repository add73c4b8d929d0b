==================================
Placed timing: worst path by class
==================================

1. Classes
==========

The placement report groups the endpoints into seven classes, so that the
worst path of each can be read apart from the others: register to register
in each clock, input ports, output ports, SRAM outputs, SRAM inputs, and
clock-gate enables. The slacks are at SS with ideal clocks, 40 ps of setup
uncertainty and the derates of the functional constraints.

2. Before and after
===================

The table gives the worst path of each class in the first placed run on the
full RTL (place_scan_enable) and in place_second.

============  =========================================  ========  =========================================  ========
Class         place_scan_enable                          Slack ps  place_second                               Slack ps
============  =========================================  ========  =========================================  ========
clk           scan flop to root counter +1               +66.4     group queue head to group_leaf             +105.2
axi_clk       reset copy to staging key                  +362.9    reset copy to key_staged                   +552.9
port in       line_ready to output clock gate            +286.8    drain_addr to region_error_set             +297.9
port out      node_req_valid                             +254.2    staged address to scan_out[12]             +291.1
SRAM read     line macro to E1 staging register          +901.0    line macro to E1 staging register          +901.1
SRAM write    request_valid to ce_in of u_data_high1     -2,182.8  group_leaf to u_data_low1                  +211.8
clock gate    line_ready to output clock gate            +286.8    line_ready to output clock gate            +311.1
============  =========================================  ========  =========================================  ========

The SRAM write class of place_scan_enable failed on slew, not on logic: the
path to ``ce_in`` ran through an OAI21 with a 9.8 ns transition, because
``scan_en``, held at 0 by case analysis during repair, kept its 15,000 loads
on one driver and the macro enables behind it were left unbuffered (record
``place_scan_enable.rst``). With ``scan_en`` free during repair, the same
class has +212 ps.

3. Paths to watch
=================

The worst clk path runs 19 logic levels from the head of the group queue in
``u_leaf_cam`` to the group registers that the pass pipeline reads. The root
counter increments follow at +126 ps, mapped as a ripple of AND gates. The
macro enables of the counter cache, which pass the pass arbitration, have
+212 ps before the early SRAM clock branch takes about 60 ps of it.

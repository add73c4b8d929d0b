=============================================
Synthesis: the reset copies merged into one
=============================================

1. Symptom
==========

The specification places one two-stage copy of ``rst_n`` beside the port
registers of each edge (six copies, "Todi-ITDB Integrity-Tree Drain Buffer",
section 3.2). The synthesized netlist of run place_second holds only two
flops for all six:

.. code-block:: text

   DFFHQNx1_ASAP7_75t_L reset_core_reg (
   DFFHQNx1_ASAP7_75t_L reset_east_early_reg (

``synth -flatten`` removes the module boundaries before ``opt_merge``, which
then joins registers with equal inputs. The ``axi_rst_n`` and ``node_rst_n``
copies have other inputs and stay.

2. Timing
=========

The merged pair drives every reset load through the buffer trees of
placement and repair. Timed on the clock-tree database of run cts_first at
SS (placement parasitics, propagated clocks), every reset-gated output and
its register meet with margin:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Port
     - Slack at port (ps)
     - Slack at its register (ps)
   * - ``drain_ready``
     - +499.7
     - +357.2
   * - ``line_valid``
     - +339.4
     - +219.9
   * - ``node_req_valid``
     - +292.5
     - +389.4
   * - ``node_rsp_ready``
     - +327.2
     - +304.4
   * - ``ks_req_valid``
     - +486.8
     - +610.6
   * - AXI ready and valid, ``irq``
     - +1,258.9 or more
     - +705.8 or more

The worst path from the first stage ends at ``ks_req_valid_reg`` (+695.9 ps)
and from the second stage at ``key_staged_reg`` (+466.7 ps).

3. Fix
======

The routed pass keeps the merged pair, since its timing meets. The next
synthesis keeps ``reset_reg`` as a module until the registers are mapped and
flattens it after with ``opt_clean`` only, so that each copy stays a flop of
its own. On a two-copy test case, ``synth -flatten`` followed by ``opt``
left two flops where four were written, so ``opt`` must not run after the
late flatten.

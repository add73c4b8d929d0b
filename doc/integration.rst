=======================
Todi-ITDB Integration
=======================

1. Placement in the CPU
=======================

The CPU carries two Todi-ITDB blocks, one beside each memory controller.
Each block takes drained lines on its west edge, hands versioned lines to the
encryption engine on its east edge (south band), talks to its memory
controller on the east edge (north band), and requests pads from the
keystream engine on its north edge. Clocks, resets, the register bus and
scan enter on the south edge.

2. Clocks
=========

``axi_clk`` must be divided by two from ``clk`` outside the block, with every
rising edge of ``axi_clk`` on a rising edge of ``clk``. The block times the
crossings as related clocks and has no synchronizer, so a divider with any
other phase relation is not allowed.

Under test the divider must be bypassed. In ``shift`` mode the tester drives
``axi_clk`` at 100 MHz in phase with ``clk`` (both at 10 ns), and the shift
constraints define ``axi_clk`` on its own port. The divided clock at 20 ns
would exceed the shift period.

3. Reset Sequence
=================

At power-on, ``rst_n``, ``node_rst_n`` and ``axi_rst_n`` are asserted
together. ``rst_n`` and ``node_rst_n`` are held low for at least 8 ``clk``
cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles, with both clocks
running. The memory controller must be in reset while ``node_rst_n`` is low.
The bus master of the register port must be reset with ``axi_rst_n``.

After power-on, the software programs the block in this order:

1. Write ``KEY_LO`` and ``KEY_HI`` (the second write sets ``KEY_STAGED``).
2. Write ``PROT_BASE`` and ``TREE_BASE``.
3. Write ``CTRL.ENABLE`` = 1. The core takes the key and region registers
   and computes the key powers, and ``STATUS.READY`` then reads 1.

Lines are accepted from then on. Once the first walk has started
(``STATUS.STARTED`` = 1), the key and region registers are refused until a
core reset. To stop, software clears ``ENABLE`` and waits for
``STATUS.IDLE`` = 1, which means every dirty node has been written back.

A core reset alone (``rst_n``) may be asserted at any time. It starts a new
tree, clears ``ENABLE`` and requires a new key before ``ENABLE`` is accepted
again. A reset of the register side alone (``axi_rst_n``) stops acceptance
and lets the core drain and idle with its tree and key, and ``ENABLE`` may
then be set again without a new key.

4. Memory Controller
====================

The memory controller must meet three rules that the block relies on:

* It answers reads in the order in which it accepts them.
* It completes requests to one address in the order in which it accepts
  them, so a read that follows a write-back of the same node returns the
  written data.
* It answers every read that it has accepted, also when the block's
  ``rst_n`` is asserted in between. The block drops such a response when it
  arrives.

``node_rst_n`` is the memory controller's own reset as seen by the block. It
must be asserted together with ``rst_n`` (at power-on) and never alone while
the block runs, because a memory controller reset drops write-backs that it
had accepted, and the tree in memory would no longer match the root. It may
stay deasserted across any reset of ``rst_n`` or ``axi_rst_n``.

During a core reset the block withdraws ``node_req_valid`` for a request
that has not been accepted. The memory controller must accept this
withdrawal. The same holds for ``line_valid`` toward the encryption engine.

5. Keystream Engine
===================

The keystream engine must return the pad for a request on ``ks_pad``
exactly four ``clk`` cycles after the cycle of the request, with no
handshake. The block makes at most one request per cycle and ignores
``ks_pad`` in cycles that carry no pad. The pad for one node address and
counter must be the same at a refill check as when the MAC was made.

6. Power Grid
=============

The block's supply pins are its M9 straps, for VDD and VSS. The straps run
vertically on M9 over M8 horizontal straps, and the cell rails and macro
supply stripes reach them through via stacks. The parent grid connects to
the M9 straps from above. The static IR drop budget of 3% per rail belongs
to the block, and the parent level must allow for it in its own share,
because the drops of the levels add.

=====================
Todi-ITDB Integration
=====================

1. Placement in the CPU
=======================

The CPU carries two Todi-ITDB blocks, one beside each memory controller.
Each block takes drained lines on its west edge, hands versioned lines to the
encryption engine on its east edge (south band), talks to its memory
controller on the east edge (north band), and requests pads from the
keystream engine on its north edge. Clocks, resets, the register bus and
scan enter on the south edge. The block is 146.448 um wide and 287.280 um
tall (measured at the floorplan, before routing).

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

Each reset reaches the logic two cycles after the pin, and every port of its
domain is low from that cycle until the logic leaves reset. A handshake in
the first cycle after the pin falls still completes normally, and the first
handshake after a reset can complete two cycles after the pin is released.
The exact cycles are given in "Todi-ITDB Ports and Registers", section 7.

After power-on, the software programs the block in this order:

1. Write ``KEY_LO`` and ``KEY_HI`` (the second write sets ``KEY_STAGED``).
2. Write ``PROT_BASE`` and ``TREE_BASE``.
3. Write ``CTRL.ENABLE`` = 1. The core takes the key and region registers
   and computes the key powers, and ``STATUS.READY`` then reads 1.

The key and region registers must be written while ``ENABLE`` is 0. Once
``ENABLE`` is 1, or the first walk has started (``STATUS.STARTED`` = 1), they
are refused with SLVERR until a core reset. To stop, software clears
``ENABLE`` and waits for ``STATUS.IDLE`` = 1, which means every dirty node
has been written back.

A core reset alone (``rst_n``) may be asserted at any time. It starts a new
tree and clears ``ENABLE``. Writes of ``CTRL``, ``KEY_LO`` and ``KEY_HI``
are refused while it lasts, so the key must be written again after it, and
``ENABLE`` is accepted only then. A reset of the register side alone
(``axi_rst_n``) stops acceptance and lets the core drain and idle with its
tree and key, and ``ENABLE`` may then be set again without a new key. The
``PROT_BASE`` and ``TREE_BASE`` registers then read 0, although the core
keeps using the values taken at the first ``ENABLE``.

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

``node_rst_n`` is the memory controller's own reset as seen by the block, in
the ``clk`` domain, with the node port's input budget of 0.55 ns. It must be
asserted together with ``rst_n`` (at power-on) and never alone while the
block runs, because a memory controller reset drops write-backs that it had
accepted, and the tree in memory would no longer match the root. It may stay
deasserted across any reset of ``rst_n`` or ``axi_rst_n``.

5. Withdrawn Requests
=====================

The encryption engine and the memory controller are not reset with the
block's core, so they must accept the rules below for ``line_valid`` and
``node_req_valid``:

* A core reset withdraws a line or node request that has not been taken.
  The valid falls without a handshake, from the second cycle after
  ``rst_n`` falls.
* An integrity error never withdraws a valid. A line or node request that is
  offered when the error is raised stays offered, with its data, until it is
  taken. No new line or request follows until a core reset.

6. Keystream Engine
===================

The keystream engine must return the pad for a request on ``ks_pad``
exactly four ``clk`` cycles after the cycle of the request, with no
handshake. The block makes at most one request per cycle and ignores
``ks_pad`` in cycles that carry no pad. The pad for one node address and
counter must be the same at a refill check as when the MAC was made.

7. Power Grid
=============

The block's supply pins are its M9 straps for VDD and VSS, one 1.0 um
vertical strap per net every 5.4 um. The cell rails and the macro supply
stripes reach them through via stacks, and narrow M8 straps lie on the
rails. The parent grid connects to the M9 straps from above. The static IR
drop budget of 3% per rail belongs to the block, and the parent level must
allow for it in its own share, because the drops of the levels add. The
block's own drop has not been computed yet.

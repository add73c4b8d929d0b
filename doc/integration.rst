=====================
Todi-ITDB Integration
=====================

1. Block
========

The CPU carries two Todi-ITDB blocks, one beside each memory controller.
Each block takes drained lines on its west edge, hands versioned lines to the
encryption engine on the east edge of its south band, talks to its memory
controller on the east edge of its north band, and requests pads from the
keystream engine on its north edge. Clocks, resets, the register bus and
scan enter on the south edge.

The block is one flat hard macro, ``todi_itdb``, with one hash lane. Its die
is 139.968 um wide and 274.320 um tall (``make floorplan`` at d6742e2). The
views that ``make handoff`` builds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - Layout for the chip assembly
   * - LEF abstract
     - Outline, pins and blockages for the parent's floorplan and router
   * - Netlist
     - Gate-level netlist without taps and fill
   * - Liberty, slow and fast corners
     - Timing model of the block at its pins, clock insertion included
   * - SPEF, slow and fast corners
     - Parasitics of the block for flat timing
   * - SDC, ``func`` and ``shift``
     - The block's constraints, whose input and output delays are the port
       budgets of section 8

The views are built from the final database of the run that the README
names.

2. Clocks
=========

``clk`` runs at 800 MHz and ``axi_clk`` at 400 MHz. ``axi_clk`` must be
divided by two from ``clk`` outside the block, with every rising edge of
``axi_clk`` on a rising edge of ``clk``. The block times the transfers
between the two as paths between related clocks and has no synchronizer, so
a divider with any other phase relation is not allowed. Both clocks enter at
the middle of the south edge.

At the block's pins, each rising edge of ``axi_clk`` may arrive at most
30 ps before or after the rising edge of ``clk`` that it falls on, at SS and
at FF. A divider built from a register on ``clk`` puts that register's
clock-to-output delay and its wire between the two pins, so the parent must
balance the divider's output against the ``clk`` pin to within the figure.
The ``func`` constraints carry it as uncertainty between the two clocks,
30 ps above the common 40 ps of setup and 8 ps of hold. The signed-off
block (run ``route_mend``) meets every path between the clocks with that
figure applied. On its extracted wires at FF the paths into ``axi_clk``
registers keep 15.0 ps of hold slack and those into ``clk`` registers
12.5 ps, beyond the 30 ps (``scripts/crossing_slack.tcl``); at SS they keep
81.5 and 63.3 ps of hold and 243.3 and 133.8 ps of setup.

Under test the divider must be bypassed. In ``shift`` mode the tester drives
``axi_clk`` at 100 MHz in phase with ``clk`` (both at 10 ns), and the shift
constraints define ``axi_clk`` on its own port. The divided clock would run
at 20 ns, twice the shift period.

3. Resets
=========

Every reset is synchronous and active low. The block samples each reset pin
as data on its own clock, within the input budget of section 8, so the
parent must drive each pin from a register clocked by that clock. The
minimum low times are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - Pin
     - Clock
     - Minimum low time
     - Use
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Core reset, alone or with the others
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
     - Register-side reset, alone or with the others
   * - ``node_rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Memory controller reset, only together with ``rst_n``

At power-on, ``rst_n``, ``node_rst_n`` and ``axi_rst_n`` are asserted
together with both clocks running. The memory controller must be in reset
while ``node_rst_n`` is low, and the bus master of the register port must be
reset with ``axi_rst_n``.

Each reset reaches the logic two cycles after the pin, and every valid and
ready output of its domain is low from that cycle until the logic leaves
reset. A handshake in the first cycle after the pin falls still completes
normally, and the first handshake after a reset can complete two cycles
after the pin is released. The exact cycles are given in "Todi-ITDB Ports
and Registers", section 7.

After power-on, the software programs the block in this order:

1. Write ``KEY_LO`` and ``KEY_HI`` (the second write sets ``KEY_STAGED``).
2. Write ``PROT_BASE`` and ``TREE_BASE``.
3. Write ``CTRL.ENABLE`` = 1. The core takes the key and region registers
   and computes the key powers, and ``STATUS.READY`` then reads 1.

The key and region registers must be written while ``ENABLE`` is 0. Once
``ENABLE`` is 1, or the first line inside the region has been accepted
(``STATUS.STARTED`` = 1), they are refused with SLVERR until a core reset.
To stop, software clears ``ENABLE`` and waits for ``STATUS.IDLE`` = 1, which
means every dirty node has been written back.

A core reset alone (``rst_n``) may be asserted at any time. It starts a new
tree and clears ``ENABLE``. Writes of ``CTRL``, ``KEY_LO`` and ``KEY_HI``
are refused while it lasts. ``ENABLE`` is accepted after any ``KEY_HI``
write. The block does not compare keys, so software must write a key that
was never used before. A reset of the register side alone (``axi_rst_n``)
stops acceptance and lets the core drain and idle with its tree and key, and
``ENABLE`` may then be set again without a new key. The ``PROT_BASE`` and
``TREE_BASE`` registers then read 0, although the core keeps using the
values taken at the first ``ENABLE``.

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

The block keeps at most one read outstanding and may hold
``node_rsp_ready`` high for many cycles before the response comes.

``node_rst_n`` is the memory controller's own reset as seen by the block. It
enters on the east edge of the north band with the node port and takes the
node port's input budget. It must be asserted together with ``rst_n`` (at
power-on) and never alone while the block runs, because a memory controller
reset drops write-backs that it had accepted, and the tree in memory would
no longer match the root. It may stay high across any reset of ``rst_n`` or
``axi_rst_n``.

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

The keystream port has no handshake. The block makes at most one request
per cycle, and the keystream engine must return the pad for each request on
``ks_pad`` exactly four ``clk`` cycles after the cycle of the request. The
block ignores ``ks_pad`` in cycles that carry no pad. The pad for one node
address and counter must be the same at a refill check as when the MAC was
made.

Bits [63:56] of ``ks_pad`` are not read, because the MACs are 56 bits wide.
The parent may leave them driven by the engine or tie them off.

7. Pin Map
==========

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M5 and M7. They stand at least two tracks apart, in bus order
along the edge. The pin regions of the one-lane floorplan
(``make floorplan`` at d6742e2) are given below, measured from the lower
left corner of the die. The LEF abstract gives the place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 10 26 40 10

   * - Edge
     - Region (um)
     - Ports
     - Pins
   * - West
     - y 2.16 to 82.08
     - Drain port
     - 554
   * - East
     - y 2.16 to 82.08
     - Line out
     - 610
   * - East
     - y 185.76 to 272.16
     - Node request and response, ``node_rst_n``
     - 1,064
   * - North
     - x 2.16 to 137.81
     - Keystream port
     - 155
   * - South
     - x 68.99 and 71.00
     - ``clk`` and ``axi_clk`` on M5
     - 2
   * - South
     - x 2.16 to 65.98
     - ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
   * - South
     - x 73.98 to 137.81
     - AXI4-Lite, ``irq``
     - 113

8. Port Budgets
===============

The input and output delays of the block's SDC are the budgets that the
parent must meet. An input budget is the latest time after the clock edge
at which the parent may present the data at the block's pin, and an output
budget is the time that the parent may take from the block's pin to its
capturing register, setup included. Every minimum delay is 0, so an input
must not change before the clock edge, and the block's outputs do not change
before it. The phase of ``axi_clk`` against ``clk`` at the clock pins is
bounded as given in section 2.

The budgets count from the mean arrival of the clock at the block's
registers. The parent must therefore balance its own tree to that arrival,
which is the insertion delay of the block's tree ("Todi-ITDB Integrity-Tree
Drain Buffer", section 17.8), and then has the budget from the clock edge at
its own registers. The Liberty views time every pin against the block's
clock pin with that insertion included. Release 1.0 has a ``clk`` register
mean of 458.6 ps at SS and 273.2 ps at FF. The tree of the signed-off
block on main (run ``route_mend``) is shorter: on its extracted wires the
``clk`` register mean is 427.9 ps at SS and 250.1 ps at FF, and its hand-off
Liberty gives the ``clk`` pin a clock tree path of 305.7 to 412.9 ps at SS
and 187.9 to 250.8 ps at FF on a rising edge (the model leaves out the 5%
derate). A parent must balance to the release it integrates. The block was timed with a ``BUFx2_ASAP7_75t_R``
driving every input and a 5 fF load on every output, so the parent must
drive no weaker and load no more.

The ``func`` budgets are given below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Ports
     - Clock
     - Input
     - Output
   * - ``drain_*``
     - ``clk``
     - 500
     - 500
   * - ``line_*``
     - ``clk``
     - 625
     - 625
   * - ``node_*``, ``node_rst_n`` included
     - ``clk``
     - 550
     - 600
   * - ``ks_*``
     - ``clk``
     - 600
     - 560
   * - ``rst_n``
     - ``clk``
     - 500
     -
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 625
     - 625
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,000
     - 1,000
   * - ``irq``
     - ``axi_clk``
     -
     - 1,000
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1,000
     -
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 625
     - 625

In ``shift`` mode every port has 4,000 ps both ways on its own clock at the
10 ns period. Chain 15 and the AXI4-Lite ports belong to ``axi_clk``, every
other port to ``clk``.

9. Power
========

The block's supply pins are its M9 straps for VDD and VSS, one 1.0 um
vertical strap per net every 5.4 um. The cell rails on M1 and M2 and the
macro supply stripes on M4 reach them through via stacks. M8 holds only
those stacks, with no strap and no signal. The parent grid connects to the
M9 straps.

The drops of the levels add, so the static IR-drop limit of 3% per rail is
shared between the block and the parent. The share that the block uses is
its own drop from the M9 pins, given below with its power. The parent must
keep its own drop at the block's M9 pins within the rest of the limit, which
is 1.32% by the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One lane, ``route_one_lane``
     - Two lanes, ``route_third``
   * - Static drop on VDD
     - 1.68% (11.8 mV)
     - 1.68%
   * - Static drop on VSS
     - 1.68% (11.8 mV)
     - 1.68%
   * - Power at TT, sustained workload
     - 52.6 mW
     - 57.3 mW

The one-lane figures are those of the signed-off block (sign-off run 4 of
``route_one_lane``).

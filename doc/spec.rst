=====================================
Todi-ITDB Integrity-Tree Drain Buffer
=====================================

1. Overview
===========

Todi-ITDB sits beside one memory controller of the secure-enclave client CPU
and handles the lines that the last-level cache drains toward enclave memory.
Each line is given a new 56-bit version, taken from the leaf counter of a
counter tree, and the tree is kept consistent: every written node carries a
MAC over its counters, its address and the parent counter that counts it.
The block is one flat level, ``todi_itdb``, on ASAP7 at 800 MHz with the
approved cell set.

A line enters on the 552-bit drain port, waits in a 32-entry buffer while
the update unit walks its leaf and the five ancestors, and leaves on the
608-bit line port with its version. Nodes are cached in a two-way counter
cache of 64 sets. Misses and write-backs use the 512-bit node port to the
memory controller, and the pads that finish each MAC come from the
neighbouring keystream engine. Keys and region registers are on AXI4-Lite.

The number of hash lanes, ``NUM_MULTIPLIERS`` (1 or 2, default 2), sets the
throughput and nothing else. Figures in this document that rest on the
pre-synthesis size estimate are marked as estimates.

2. Units
========

The RTL contains one module per unit, as listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``drain_ingress``
     - Drain handshake, 552-bit input register, region check
   * - ``drain_buffer``
     - 32 entries in a circular FIFO (address, group, version), line data in
       two ``fakeram7_64x256`` (``u_line_low``, ``u_line_high``)
   * - ``leaf_cam``
     - Leaf-address compare over the entries, group FIFO in opening order
   * - ``line_egress``
     - Head-of-FIFO output, line macro read, line out register
   * - ``counter_cache``
     - 64 sets of 2 ways, data in four ``fakeram7_64x256``, tags in two
       ``fakeram7_64x28``, valid, dirty and LRU in flops, stages S2 to S5
   * - ``update_unit``
     - Walk scheduler, keystream requests, miss handler, flush sweep
   * - ``mac_engine``
     - Hash lanes, key powers, pad alignment, parked register, fill check
   * - ``gf64_mul``
     - One pipelined GF(2^64) multiplier, one product per cycle
   * - ``node_port``
     - Node requests, outstanding-read flag, fill buffer
   * - ``root_counters``
     - Eight 56-bit root counters in flops
   * - ``core_regs``, ``axi_regs``
     - Core state and shadows (``clk``), AXI4-Lite slave and staging
       registers (``axi_clk``)
   * - ``sram_64x256``, ``sram_64x28``, ``clock_gate``, ``reset_reg``
     - Wrappers for the macros, the clock-gate cell and the reset registers

3. Clocks and Resets
====================

3.1 Clocks
----------

``clk`` runs at 800 MHz. ``axi_clk`` runs at 400 MHz and is divided from
``clk`` outside the block, so every rising edge of ``axi_clk`` coincides
with a rising edge of ``clk``. Transfers between the two domains are timed
as paths between related clocks, and no synchronizer is used. The two clock
trees enter on separate south-edge ports and share no cell.

3.2 Reset Behaviour
-------------------

Every reset is synchronous and active low. A reset pin is sampled at the
rising edges of its own clock and registered twice, in copies placed beside
the port registers of each edge. The logic behind the pin is reset at every
edge that follows a low sample by two edges. Every valid and ready output of
the domain is driven from a flop that takes the first copy, so it is low
before each of those edges, and no port accepts a transfer while the logic
behind it is in reset. A transfer can still complete at the edge that
follows the first low sample, because the logic is not yet in reset there.

The first transfer after a reset can complete at the second edge after the
first high sample of the pin. The testbench must offer every handshake in
that cycle.

The minimum lengths below cover the two register stages, the four-stage
pass pipeline, the four-cycle pad alignment register and the sampling of the
core reset by the ``axi_clk`` side.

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

3.3 Reset of One Domain
-----------------------

A reset of the core alone (``rst_n``) drops the buffered lines, the lines in
the output stages and any request in the node and keystream output
registers. It clears the cache valid, dirty and LRU bits, the root, the
shadow key and region registers, the key powers, ``STARTED``, ``KEY_VALID``,
``INTEGRITY_ERROR`` with its captured address, ``REGION_ERROR``, the hash
lanes, the walk and the miss handler. The register side sees the core's
registered reset and clears ``CTRL.ENABLE`` and ``KEY_STAGED``, so the tree
never restarts under a key that was used before. The staging registers keep
their values. The outstanding-read flag is kept (section 10.3).

A reset of the register side alone (``axi_rst_n``) clears ``CTRL.ENABLE``,
the staging registers (``KEY``, ``PROT_BASE``, ``TREE_BASE``),
``KEY_STAGED``, ``irq`` and the state of the AXI channels. The core then
sees ``ENABLE`` low: it stops accepting lines, finishes the buffer, writes
back every dirty node and idles. The tree, the root, the shadows,
``KEY_VALID`` and ``STARTED`` are kept, and setting ``ENABLE`` again resumes
with them.

A reset of the memory controller (``node_rst_n``) clears the
outstanding-read flag. It is only asserted together with ``rst_n``, and it
may stay high across any reset of ``rst_n`` or ``axi_rst_n``.

4. Modes
========

The block has two modes. In ``func`` mode ``clk`` has a period of 1.25 ns
and ``axi_clk`` 2.5 ns. In ``shift`` mode ``scan_en`` is held at 1 and both
clocks run at 10 ns (100 MHz). The tester drives ``axi_clk`` in phase with
``clk`` and bypasses the divider, so the shift constraints create
``axi_clk`` as a clock of its own port.

Scan is full. Every flop is a scan flop, in 16 chains stitched after global
placement, and no chain mixes the two clock domains. ``scan_en`` drives the
test enable of every clock gate and forces the chip enable of every macro
low. ``scan_in`` is not read by the RTL and ``scan_out`` is tied low until
the chains are stitched.

5. Tree and Addressing
======================

5.1 Tree
--------

The tree has arity 8. A leaf (level 0) holds the counters of 8 lines, levels
1 to 5 are its ancestors, and the eight root counters in flops count the
eight level-5 nodes. The protected region is therefore 8^7 lines of 64 bytes
(128 MiB). The fields of a line address are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Field
     - Bits of A
     - Use
   * - Region
     - [39:27]
     - Compared with ``PROT_BASE``, a line is inside when they are equal
   * - Leaf index L
     - [26:9]
     - Level-k index I_k = L >> 3k, for k = 0 to 5
   * - Slot
     - [8:6]
     - Counter of the line in its leaf
   * - Byte
     - [5:0]
     - Passed through unchanged

The node of level k and index I_k sits at block address (byte address bits
39:6) ``{TREE_BASE[14:0], off_k + I_k}``, with the 19-bit offsets below.
Each sum is a concatenation of bits, so no adder is needed. The slot of a
node in its parent is I_k[2:0], and root counter I_5 counts level-5 node I_5.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24

   * - Level
     - off_k
     - Nodes
   * - 0
     - 0
     - 2^18
   * - 1
     - 2^18
     - 2^15
   * - 2
     - 2^18 + 2^15
     - 2^12
   * - 3
     - 2^18 + 2^15 + 2^12
     - 2^9
   * - 4
     - 2^18 + 2^15 + 2^12 + 2^9
     - 2^6
   * - 5
     - 2^18 + 2^15 + 2^12 + 2^9 + 2^6
     - 8

5.2 Node Format
---------------

A node is 512 bits. Counter j (j = 0 to 7) is in bits [56j+55:56j], the MAC
in [503:448], and bits [511:504] are zero. The low macro of a way holds
[255:0] and the high macro [511:256], so counter 4 straddles the halves and
the MAC lies wholly in the high half.

A node whose parent counter is zero has never been written. It is taken as
all zero, without a memory read or a check. After a core reset the root is
zero, so the whole tree starts fresh.

5.3 Versions
------------

The version of a line is the counter of its slot in the leaf after the
increment of its walk. Every write to one address inside the region gets the
next version, starting at 1. A line outside the region gets version 0,
updates nothing and sets ``STATUS.REGION_ERROR``.

6. Counter Cache
================

The cache has 64 sets of two ways. Each way keeps its data in a low and a
high ``fakeram7_64x256`` and its tag in a ``fakeram7_64x28``. The valid,
dirty and LRU bits are flops. The tag is ``{7'b0, level[2:0], I_k[17:0]}``
and a hit needs the valid bit and an equal tag. Each level has sets of its
own, as the table shows, so a walk touches one set per level and the eight
level-5 nodes always fit in their eight ways.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24

   * - Level
     - Sets
     - Set index
   * - 0
     - 0 to 31
     - I_0[4:0]
   * - 1
     - 32 to 39
     - 32 + I_1[2:0]
   * - 2
     - 40 to 47
     - 40 + I_2[2:0]
   * - 3
     - 48 to 55
     - 48 + I_3[2:0]
   * - 4
     - 56 to 59
     - 56 + I_4[1:0]
   * - 5
     - 60 to 63
     - 60 + I_5[1:0]

7. Pass Pipeline
================

The six cache macros are single-ported, so every access is a pass through a
fixed pipeline. The stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S2
     - Arbitration, chip enable and set address to all six macros
   * - S3
     - Both ways (2 x 512 data bits, 2 x 28 tag bits) registered at the macro
       outputs
   * - S4
     - Tag compare, way select, and the increments computed for both ways
       beside the compare: +1 on every slot of the group for a leaf pass,
       +1 on the child slot for an ancestor pass
   * - S5
     - Counter write of the merged node to the hit way (dirty set, way made
       most recent), snapshot into a hash lane, versions to the buffer for a
       leaf pass, keystream request for the child for an ancestor pass

A pass is a walk pass (level k with its increment) or a probe (read only,
used by the miss handler and the flush sweep). The macros serve at most one
operation per cycle, granted in this order:

1. the S5 counter write, which always wins because its read took a slot
   three cycles earlier,
2. an install write of the miss handler (tag, low and high of one way),
3. a MAC write (high half of one way), from lane 0, lane 1, then the parked
   register,
4. the read of a new pass.

A walk pass or probe whose node address equals the node of an outstanding
MAC write waits until that write is done. A MAC write carries the whole high
half of its snapshot, counters 4 to 7 included, so without this hold it
would roll back a counter that a later pass had already incremented.

8. Walks and Hash Lanes
=======================

8.1 Walks
---------

A walk serves one group: the leaf pass increments every slot of the group,
and the passes at levels 1 to 5 each increment the one child slot. The
level-5 pass also increments root counter I_5. Groups are walked in the
order in which they opened, and one walk is in flight at a time. It owns
the pass slots from its leaf pass to its level-5 pass, also while the miss
handler serves it.

The passes of a walk, and the leaf pass of the next walk, issue at least
P = 8 / ``NUM_MULTIPLIERS`` cycles apart. A pass also issues only when the
lane that will take its snapshot is ready at its S5: the lane's snapshot
register must be free by then, and the lane's latest result must have its
pad requested (by an earlier pass or by this one), be parked, or be gone.
Walk passes that hit take the lanes in turn. A pass that misses, a probe and
a fill check leave the turn where it is.

8.2 Hash Lanes
--------------

A lane takes a 512-bit snapshot at S5 and feeds it to its multiplier one
64-bit block per cycle for eight cycles. When the last block enters, the
high half moves to the lane's write-back register and the snapshot register
is free. The hash H is ready three cycles later. The pad may arrive before
or after H, and the lane keeps whichever comes first. With both, the lane
requests a MAC write of the held high half with the MAC in bits [503:448].

8.3 Keystream Requests
----------------------

At most one request leaves per cycle, and ``ks_pad`` in cycle c+4 carries
the pad of the request in cycle c. Requests come from three sources:

* the pass at level k+1 (k = 0 to 4), at its S5, for the node of level k with
  the new counter of its slot,
* the level-5 pass, in the cycle after its S5, for the level-5 node with the
  new root counter,
* a fill check, for the filled node with its parent counter as stored.

A four-deep register of destinations (lane or parked register) aligns each
pad with its request.

8.4 Parking
-----------

When a walk stops on a miss at level k >= 1, the result of level k-1 waits
for a pad that only the resumed pass will request. It moves, once H is
ready, from its lane into the single parked register, which then takes the
pad from the resumed pass at level k and makes its MAC write. The lane is
free again, so a fill check always finds a lane.

9. Miss Handler
===============

A miss in a walk pass is seen at S4. The pass makes no write, no snapshot
and no versions, and the walk stops at that level k. The passes below k
stand with their counter writes. One handler serves the stopped walk:

1. It waits until no lane holds a MAC result (the parked result aside). No
   node with an outstanding MAC write can then be evicted, because the parked
   node is at level k-1 and the handler only installs levels k and above,
   which use other sets.
2. It probes upward from level k+1 until a level j hits, or takes the root
   (j = 6). The parent counter c of the level j-1 node comes from the hit
   node or from the root.
3. For i = j-1 down to k: if c is zero the node is all zero, with no read and
   no check. Otherwise it reads node i, holds the response in the fill
   buffer, requests the pad for (node address, c), hashes the fill buffer in
   lane 0 and compares. It then probes the set of node i, takes an invalid
   way or else the LRU way, writes the victim back if it is valid and dirty,
   and installs node i clean. The counter of node i-1 in node i becomes c.
4. The walk resumes at level k, and its pass now hits.

A node is therefore never read while present, never read twice and never
installed twice. At most one node read is outstanding, because the handler
waits for each response.

A fill check passes when ``node[503:448]`` equals ``(H xor pad)[55:0]`` and
``node[511:504]`` is zero. A failed check sets ``INTEGRITY_ERROR``, captures
the node address and stops every port until a core reset.

10. Node Port
=============

10.1 Requests
-------------

Reads and write-backs leave one at a time from a registered output stage. A
write-back carries the 512-bit node, a read carries data 0. The sources are
the miss handler (reads and victim write-backs) and the flush sweep.

10.2 Responses
--------------

Only reads are answered, in request order. The memory controller completes
requests to one address in the order in which it accepts them, so a read
that follows a write-back of the same node returns the written data.

10.3 Outstanding Read
---------------------

A flag is set when a read is accepted and cleared when a response is
accepted. Only ``node_rst_n`` resets it, because the memory controller
answers reads that were outstanding across a core reset. While the flag is
set no read issues. ``node_rsp_ready`` is high whenever the flag is set and
the core is out of reset and not stopped. A response that arrives while no
read of the current handler waits belongs to a read from before a core
reset, and it is accepted and dropped.

11. Flush
=========

When the core sees ``ENABLE`` low, the drain port stops accepting. Once the
buffer and the input register are empty, no walk is active, no MAC write is
outstanding and the node port request register is free, the sweep probes
one dirty line, loads its write-back at S5 and clears its dirty bit. These
conditions are checked before each probe issues. A walk pass that issues
right behind a sweep probe makes its S5 write after the sweep's S5, so the
line ends dirty with the new counters and the memory receives the older copy
first. ``STATUS.IDLE`` reads 1 when no line is buffered, no walk, fill, MAC
write or write-back is pending, no line is dirty and the node port is idle.
With ``ENABLE`` set again, acceptance resumes and the cache stays valid.

12. MAC Engine and Hash
=======================

The hash is a polynomial over GF(2^64) with the field polynomial
x^64 + x^4 + x^3 + x + 1, where bit i is the coefficient of x^i:

  H = b0·K^8 + b1·K^7 + ... + b6·K^2 + b7·K

The blocks b0 to b6 are node[447:0] in 64-bit pieces and b7 is
``{30'b0, node block address}``. The key K is ``{KEY_HI, KEY_LO}``. Its powers
K to K^8 are computed when the key is taken and held in flops, so no product
feeds back into the multiplier. Lines are not accepted until the powers are
ready (``STATUS.READY``).

The pad is the keystream engine's answer to (node address, parent counter),
the MAC is ``(H xor pad)[55:0]``, and the block does not know the keystream
function.

Each ``gf64_mul`` forms the 64 x 64 carry-less product as a partial-product
array and XOR tree over two register stages, then reduces it, with a
latency of three cycles. Unrolling several steps of a bit-serial binary-field
multiply into one cycle is described in "A Custom Instruction Approach for
Hardware and Software Implementations of Finite Field Arithmetic over F2^163
using Gaussian Normal Bases", section 4.4. Its normal basis and processor
interface do not apply here.

13. Output Order
================

The drain buffer is a circular FIFO and the output takes only its head, so
every line, inside or outside the region, leaves in acceptance order. A line
in the region joins the youngest open group of its leaf when its slot is
free there, and otherwise opens a new group. A group stays open until its
leaf pass takes it (``group_take``, S3). Two lines with one address are
therefore in different groups and get consecutive versions in acceptance
order. The head leaves once it is versioned, or in the S5 cycle that
versions its group. A line that waits on a miss holds every younger line.

14. Throughput and Latency
==========================

14.1 Throughput
---------------

The figures below assume that nodes hit. A walk is six passes P cycles
apart, so it takes 6 x P cycles. With two lanes P = 4 and a walk takes 24
cycles. With one lane P = 8 and a walk takes 48 cycles. A run of four lines
under one leaf forms one group and one walk.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Two lanes
     - One lane
     - Target (two lanes)
   * - Shared, runs of four (cycles per line)
     - 6
     - 12
     - 8
   * - Unshared (cycles per line)
     - 24
     - 48
     - 24

A walk needs 18 macro cycles (six reads, six S5 writes and six MAC writes),
which is 75% of the 24 cycles of a two-lane walk. With two lanes the reads
fall on cycles 0 mod 4 and the S5 writes on 3 mod 4. The MAC write of level
k is made 14 cycles after its read issued, on a cycle 2 mod 4, with its pad
(requested at the S5 of level k+1) already in the lane, so it never delays a
read. The next walk reaches the same level 24 cycles after the read, so the
hold of section 7 never stalls a steady run of hitting walks.

With one lane the MAC write of level k becomes ready in the cycle in which
the pass two levels higher would issue, under the latencies of sections 8.2
and 8.3. Because MAC writes go ahead of reads, that pass slips by one cycle,
and a one-lane walk can take about 54 cycles rather than 48 (an estimate
until the one-lane simulation measures it). The sign-off figures are for two
lanes.

14.2 Latency
------------

A line whose leaf hits, on an idle block, is accepted in cycle 0, written to
the line macros and grouped in cycle 1, and its leaf pass is in S2 in cycle
2 and in S5 in cycle 5. The head bypass lets the line macros be read in
cycle 5 (E0). The data is registered in cycle 6 (E1), the output register is
loaded at the end of cycle 7, and the line handshake can complete in cycle
8. The hit latency is therefore 8 cycles.

15. Floorplan and Clocking
==========================

15.1 Outline
------------

The estimate of the plan is about 7,500 um2 of standard cells and 9,512 um2
of macros (six 64x256 at 33.25 x 46.80 um and two 64x28 at 14.63 x 6.00 um).
At the starting utilization of 48% the core is about 35,500 um2, which in the
1:2 outline is about 135 um wide and 270 um tall (estimate). The floorplan
script computes the outline from the synthesized area, which replaces these
figures.

15.2 Bands
----------

The core is cut into three bands along its height, following the data flow
from the drain port through the cache to the hash lanes and the node port.
The heights keep the proportions of the estimate, with the middle band at
least two data macros and their halos tall.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Band
     - Height (estimate)
     - Contents
   * - South
     - 80 um
     - Line macros, entries, CAM, ingress and egress registers, register
       block and clock entry at the bottom
   * - Middle
     - 105 um
     - Four cache data macros in two columns with the tag macros and the S3
       to S5 logic in the channel between them
   * - North
     - 85 um
     - Hash lanes, key powers, snapshots, pads, walk control, root, node port
       and fill buffer

The 512-bit node loop (macro output, way select, increment, write port)
closes inside the middle channel, and the snapshots sit at the channel's
north end beside the lanes.

15.3 Pins
---------

The pin edges follow the requirements. The node port is placed on the east
edge of the north band, because the way-1 column blocks M1 to M4 over the
east side of the middle band. Fill and eviction data then enter the channel
from its open north end.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Pins
     - Ports
   * - West
     - 554
     - Drain port
   * - East
     - 1,674
     - Line out (south band), node port and ``node_rst_n`` (north band)
   * - North
     - 155
     - Keystream port
   * - South
     - 150
     - Clocks, resets, AXI4-Lite, ``irq``, scan

15.4 Macros
-----------

The macro pins lie on the west edge in R0 orientation. Every macro faces its
pins to the logic that uses it, as the table shows, and keeps clear of the
die edges so that edge pins and taps fit. Each macro has a 2.16 um halo.

.. list-table::
   :header-rows: 1
   :widths: 30 36 16

   * - Macros
     - Place
     - Orientation
   * - ``u_line_low``, ``u_line_high``
     - South band, west and east, under the middle band
     - MY, R0
   * - ``u_data_low0``, ``u_data_high0``
     - Middle band, west column, low below high
     - MY
   * - ``u_data_low1``, ``u_data_high1``
     - Middle band, east column, low below high
     - R0
   * - ``u_tag0``, ``u_tag1``
     - Channel centre, back to back
     - R0, MY

15.5 Power Grid
---------------

The cell rails are on M1 and M2, with straps on M8 (horizontal) and M9
(vertical). The rails and the macros' M4 supply stripes reach the straps
through via stacks, and M3 to M7 carry only signals. The M9 straps are the
block's supply pins. Static IR drop is held within 3% per rail with 3.5 mW
per active 64x256 and 0.8 mW per 64x28. The review estimate of the static
drop is under 7 mV.

15.6 Clocks
-----------

Each clock enters at the south edge, runs a trunk to the die centre and is
balanced from there. The two trees are matched at the fast corner, and the
roughly 150 register bits that cross between them are budgeted for hold
buffers. The macro clock pins sit on a branch that arrives about 60 ps
(about 35 ps at FF) before the registers that feed them, which meets the
50 ps macro input hold without buffers. It costs the same amount of setup
on the macro inputs, which are short paths from registers beside the pins,
and adds it to the macro reads (estimates until clock tree synthesis).

16. Model Checking
==================

16.1 Models
-----------

Two Murphi models of the counter-tree protocol are checked with Rumur
(``make model``, verifier C built with ``-O2 -mcx16``, four threads). Idle
fields are undefined so that equal states compare equal, and reading an
undefined field is itself an error. The table gives the runs of the current
models. Run times include the liveness proof and exclude compilation, and
the whole of ``make model`` takes about 5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 14 16

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - ``node_messages``
     - Three nodes in one set of two ways, parent counters in flops, a
       two-entry memory controller queue, two resets
     - 91,008
     - 1 s
     - No error
   * - ``pass_pipeline``, one lane
     - Three leaves in one set of two ways, two parents in one set of one
       way, root, counters 0 to 2
     - 2,230,823
     - 39 s
     - No error
   * - ``pass_pipeline``, two lanes
     - As above
     - 6,556,554
     - 191 to 199 s
     - No error

The message model plays the read requests, write-backs, in-order responses,
the memory controller's own reset and core resets against the line states
(invalid, clean, dirty, being written back, being filled) and the
outstanding-read flag. A response that the block does not expect is an
error. It checks that no two ways hold one tag, that no present node is read,
that at most one read is in flight and the flag tracks it, that every
refill returns the newest copy and passes its check, and that the handler
always returns to idle (liveness, and deadlock).

The pipeline model steps the block cycle by cycle through S2 to S5 with the
valid, dirty and LRU tables, the lanes with their snapshot, result and pad
registers, the parked register, the four-deep pad alignment, the miss
handler, the node port and the flush sweep. It checks that every write to
one address gets the next version, that every node's stored MAC is made
over its current counters with its parent's current counter once no MAC
write is owed, that no hash result, pad or parked result is lost, that the
macros and the keystream port see at most one operation per cycle, that no
MAC write lands on another node or on a clean line, and that every walk
finishes with all MAC writes done (liveness, and deadlock). Cover statements
show that parking, node reads, fill checks, dirty evictions, the handler's
wait for the lanes, the hold, the sweep and both orders of pad and hash are
reached.

16.2 What the Models Leave Out
------------------------------

The message model keeps a single parent in flops, so parent evictions are
covered only by the pipeline model, and it reduces node data to one bit
(current or stale). The pipeline model has two levels and the root rather
than six levels, one line slot per leaf (slot 7, in the high half), no
groups of several lines, no resets, no tampering (a failed check is an
error), and a memory controller that accepts every request at once and
answers after any delay. The drain buffer, the CAM, the output and the key
load are not modelled. Counters cycle through 1 and 2 after their first
write.

16.3 Decisions Taken From the Models
------------------------------------

The models made the specification decide the following:

* The hold on a pass whose node has an outstanding MAC write is required
  with two lanes. Without it the pipeline model finds a MAC made over a
  rolled-back counter after two walks on one leaf.
* The miss handler must wait until the lanes hold no MAC result. Without the
  wait the pipeline model finds a stale MAC with two lanes.
* The outstanding-read flag survives a core reset and is cleared only by
  ``node_rst_n``. When a core reset clears it, the message model finds a
  response that no read expects.
* A memory controller reset alone loses accepted write-backs, which the
  message model shows as a written node with no current copy. It is
  therefore asserted only together with ``rst_n``.
* The lane rule counts a pad requested by any earlier pass, not only by the
  pass that issues. The narrower reading would stop the two-lane cadence.
* Walk passes that hit take the lanes in turn, and fill checks use lane 0,
  which is always free when the handler reaches a check.
* The sweep's conditions are checked before each probe, and its dirty bit is
  cleared at the probe's S5. A MAC write never finds a clean line, so it does
  not set the dirty bit.

=====================================
Todi-ITDB Integrity-Tree Drain Buffer
=====================================

1. Overview
===========

Todi-ITDB sits beside one memory controller of the secure-enclave client CPU
and handles the lines that the last-level cache drains toward enclave memory.
Each line is given a new 56-bit version, taken from the leaf counter of a
counter tree, and the tree is kept consistent. Every written node carries a
MAC over its counters, its address and the parent counter that counts it.
The block is one flat level, ``todi_itdb``, on ASAP7 at 800 MHz with the
approved cell set.

A line enters on the 552-bit drain port, waits in a 32-entry buffer while
the update unit walks its leaf and the five ancestors, and leaves on the
608-bit line port with its version. Nodes are cached in a two-way counter
cache of 64 sets. Misses and write-backs use the 512-bit node port to the
memory controller, and the pads that finish each MAC come from the
neighbouring keystream engine. Keys and region registers are on AXI4-Lite.

The number of hash lanes, ``NUM_MULTIPLIERS`` (1 or 2, default 1), sets the
throughput and nothing else. The block is built with one lane, the setting
nearest the size estimate (section 17.1). The ports and registers are
specified in "Todi-ITDB Ports and Registers", and the rules for the
neighbouring blocks in "Todi-ITDB Integration".

RTL frozen at 7c3dd80, which keeps the line port at one line every two
cycles after a stall and sets ``STARTED`` from the first line inside the
region (section 11.4, and "Todi-ITDB Ports and Registers", section 6.2).
All twelve testbench runs pass on it, and their coverage and mutants are
given in section 19. A later RTL change needs a reason from a report, a
review or a failing test.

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
     - 32 entries in a circular FIFO (address, group, version), member sets
       and version writes, line data in two ``fakeram7_64x256``
       (``u_line_low``, ``u_line_high``)
   * - ``leaf_cam``
     - Leaf-address compare over the entries, group queue in opening order
   * - ``line_egress``
     - Head-of-FIFO output, line macro read, line out register
   * - ``counter_cache``
     - 64 sets of 2 ways, data in four ``fakeram7_64x256``, tags in two
       ``fakeram7_64x28``, valid, dirty and LRU in flops, stages S2 to S5,
       macro port arbitration
   * - ``update_unit``
     - Walk scheduler, keystream requests, miss handler, flush sweep
   * - ``mac_engine``
     - ``NUM_MULTIPLIERS`` hash lanes, key powers, pad alignment, parked
       register, fill check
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
with a rising edge of ``clk``. Transfers between the two domains start and
end at flops and are timed as paths between related clocks, with no
synchronizer. The crossing carries 136 bits. Toward the core go the
programming registers, the clear of ``REGION_ERROR`` and the read word
select, and back come one 32-bit read word, three status levels and the core
reset. No pulse crosses from ``clk`` to ``axi_clk``. At the pins an
``axi_clk`` edge may lie up to 30 ps before or after its ``clk`` edge
("Todi-ITDB Integration", section 2), and the ``func`` constraints add that
phase to the uncertainty of every path between the two clocks, for 70 ps of
setup and 38 ps of hold uncertainty.

3.2 Reset Registers
-------------------

Every reset is synchronous and active low, and every flop is a plain scan
flop without an asynchronous reset. Each reset pin is registered twice
(``reset_reg``), in copies placed beside the port registers of each edge.
The second stage (``reset``) resets the logic. Every valid and ready output
flop takes the first stage (``reset_early``) in its next state, so it is
low in exactly the cycles in which the logic behind it is in reset. The
copies are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Copy
     - Pin
     - Use
   * - ``u_reset_west``
     - ``rst_n``
     - ``drain_ingress`` and ``drain_ready``
   * - ``u_reset_south``
     - ``rst_n``
     - ``drain_buffer``, ``leaf_cam``
   * - ``u_reset_east``
     - ``rst_n``
     - ``line_egress`` and ``line_valid``
   * - ``u_reset_core``
     - ``rst_n``
     - Cache, update unit, hash lanes, root, ``core_regs``, and the core
       reset as the register side sees it
   * - ``u_reset_node``
     - ``rst_n``
     - ``node_port``, ``node_req_valid`` and ``node_rsp_ready``
   * - ``u_reset_keys``
     - ``rst_n``
     - ``ks_req_valid`` (first stage only)
   * - ``u_node_reset``
     - ``node_rst_n``
     - Outstanding-read flag only
   * - ``u_reset`` in ``axi_regs``
     - ``axi_rst_n``
     - Register side, AXI ready and valid outputs, ``irq``

The logic is therefore in reset in the cycles in which the pin was sampled
low, shifted by two cycles, and a handshake in the first cycle after the pin
falls is still served. The cycle-exact rule at the ports, and the minimum
reset lengths, are given in "Todi-ITDB Ports and Registers", section 7.

Synthesis keeps every copy with flops of its own, so that placement can
put each beside the port registers of its edge. Before d6742e2 the six
``rst_n`` copies were merged into one pair (run ``route_third``).

4. Modes
========

The block has two modes. In ``func`` mode ``clk`` has a period of 1.25 ns
and ``axi_clk`` 2.5 ns. In ``shift`` mode ``scan_en`` is held at 1 and both
clocks run at 10 ns (100 MHz). The tester drives ``axi_clk`` in phase with
``clk`` and bypasses the divider, so the shift constraints create
``axi_clk`` as a clock of its own port.

Scan is full. Every flop is a scan flop, in 16 chains stitched after global
placement, and no chain mixes the two clock domains. Chains 0 to 14 hold the
``clk`` flops in equal slices from west to east, and chain 15 the
``axi_clk`` flops. The one-lane synthesis has 13,050 ``clk`` flops and 204
``axi_clk`` flops, so every chain of ``clk`` flops is 870 long. After the
clock tree the flops of each chain are ordered again by clock gate and leaf
net (section 17.8), which keeps every chain's flops and length. Each stage
shifts from QN into the next scan input, so a chain of odd length inverts.
``scan_en`` drives the test enable of every clock gate and forces the chip
enable of every macro low. ``scan_in`` is not read by the RTL and
``scan_out`` is tied low there, and the chains are connected by the scan
stage of the flow.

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

A line is marked dirty by its S5 counter write and by its MAC write, and
made clean by an install and by the S5 of a sweep probe. An install or an S5
write makes its way the most recently used.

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
       outputs, ``group_take`` for a leaf pass
   * - S4
     - Tag compare, way select, and the increments computed for both ways
       beside the compare (+1 on every slot of the group for a leaf pass,
       +1 on the child slot for an ancestor pass)
   * - S5
     - Counter write of the merged node to the hit way, snapshot into a hash
       lane, versions to the buffer for a leaf pass, source of the
       keystream request for the child for an ancestor pass

A pass is a walk pass (level k with its increment) or a probe (read only,
used by the miss handler and the flush sweep). A walk pass that misses makes
no write, no snapshot and no versions. The macros serve at most one
operation per cycle, granted in this order:

1. the S5 counter write (low and high of the hit way), which always wins
   because its read took a slot three cycles earlier,
2. an install write of the miss handler (tag, low and high of one way),
3. the read of a pass,
4. a MAC write (high half of one way).

MAC writes therefore take the cycles that carry neither a read nor an S5
write. With one lane the passes are eight cycles apart, so six cycles of
every eight are free, and the lane needs one MAC write every eight cycles.
With two lanes the passes are four cycles apart and two cycles of every four
are free.

A walk pass whose node address equals the node of a pending MAC write waits
until that write is done. Probes are not held, because the miss handler and
the sweep start only when the lanes are empty, and the parked node is never
probed. A MAC write carries the whole high half of its snapshot, counters 4
to 7 included, so without this hold it would roll back a counter that a
later pass had already incremented. The hold compares the low 19 address
bits with the snapshot and the write-back node of each lane and with the
parked node (three entries with one lane, five with two). With one walk in
flight and the pass spacing of section 8.1, a MAC write is made before the
next pass on its node can issue, so the hold is a safeguard that normal
traffic does not reach.

8. Walks and Hash Lanes
=======================

8.1 Walks
---------

A walk serves one group. Its leaf pass increments every slot of the group,
and the passes at levels 1 to 5 each increment the one child slot. The
level-5 pass also increments root counter I_5. Groups are walked in the
order in which they opened, and one walk is in flight at a time. It owns
the pass slots from its leaf pass to its level-5 pass, also while the miss
handler serves it.

The passes of a walk, and the leaf pass of the next walk, issue at least
P = 8 / ``NUM_MULTIPLIERS`` cycles apart, which is 8 cycles with one lane.
With two lanes the walk passes take the lanes in turn, one lane per pass
granted. Fill checks use lane 0.

8.2 Lane Rule
-------------

A walk pass may issue on its lane when, at its S5, the lane's snapshot
register will be free and the lane's previous result will have had its pad
requested (or will have been parked). That result's MAC write must land
before the last block of the new snapshot enters the multiplier, because the
write-back register reloads then. The first condition is checked at issue,
where the lane must have fed at least four of its eight blocks. The second
follows from the pass spacing and is not checked in logic. The MAC write of
a result is made by S5+15 of its pass, with one lane or two, and the
write-back register reloads at S5+16 at the earliest.

8.3 Hash Lanes
--------------

A lane takes a 512-bit snapshot at S5 and feeds it to its multiplier one
64-bit block per cycle for eight cycles, from operand registers in front of
``gf64_mul``. When the last block enters, the high half moves to the lane's
write-back register and the snapshot register is free. The hash H is ready
at S5+13.

A lane has two pad registers, one for the node in the snapshot and one for
the node in the write-back register. A pad goes to the older of the two
nodes that still lacks one, so the lane does not depend on the spacing of
pads. The lane forms MAC = (H xor pad)[55:0] as soon as both are present
and requests a MAC write of the held high half with the MAC in bits
[503:448] and zeros in [511:504]. When several MAC writes wait, the parked
register goes first, then lane 0 and, with two lanes, lane 1.

8.4 Keystream Requests
----------------------

At most one request leaves per cycle, and ``ks_pad`` in cycle c+4 carries
the pad of the request in cycle c. A shift register of destinations (a
lane or the parked register) steers each pad to its result. The requests
come from three sources, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Source
     - Request on the port
     - Address and counter
   * - Pass at level k+1 (k = 0 to 4) that hits
     - S5+1 of that pass
     - Level-k node, new counter of slot I_k[2:0]
   * - Level-5 pass that hits
     - S5+4 of that pass
     - Level-5 node, new root counter I_5
   * - Fill check
     - Cycle after the check starts
     - Filled node, parent counter as stored

The request registers are loaded from the S5 register, which keeps the
counter select and the wire to the north edge out of the S4 merge. The
level-5 request waits four cycles so that it never meets the child request
of the same pass on the port, and so that its pad arrives after the lane has
formed the MAC of its previous result (3 cycles after the lane's previous
pad with one lane, 7 with two, each lane holding two pad registers). Leaf
passes make no request, so the level-5 request never meets another one, and
fill checks start only while no walk pass is in flight.

8.5 Walk Timing
---------------

The table gives the events of a walk of hitting nodes with one lane, with
cycle 0 the acceptance of its line on an idle block.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - 2
     - Leaf pass S2 (read granted)
   * - 3
     - S3, ``group_take``, group id and mask sampled
   * - 5
     - Leaf S5: counter write, versions, snapshot into lane 0
   * - 6 to 13
     - Leaf blocks b0 to b7 enter lane 0, high half to the write-back
       register in cycle 13
   * - 10
     - Level-1 pass S2, with four leaf blocks fed
   * - 13, 14
     - Level-1 S5 and snapshot, keystream request for the leaf
   * - 18
     - Leaf H ready (S5+13)
   * - 19
     - Leaf pad loaded into lane 0, leaf MAC write
   * - 45
     - Level-5 S5, root counter incremented
   * - 46
     - Keystream request for the level-4 node
   * - 49
     - Keystream request for the level-5 node (S5+4)
   * - 50
     - Next walk's leaf read

Pass k of the walk reads in cycle 2+8k and writes in cycle 5+8k, so a walk
takes 48 cycles. With two lanes pass k reads in cycle 2+4k and writes in
cycle 5+4k, and a walk takes 24 cycles.

8.6 Parking
-----------

When a walk stops on a miss at level k >= 1, the result of level k-1 waits
for a pad that only the resumed pass will request. It moves, once H is
ready, from its lane into the single parked register, which then takes the
pad from the resumed pass at level k and makes its MAC write. The lane is
free again, so a fill check always finds a lane.

9. Miss Handler
===============

A miss in a walk pass is seen at S5. The passes below level k stand with
their counter writes, and the walk stops at k. One handler serves the
stopped walk:

1. It waits until the lanes are empty (the parked result aside). No node
   with a pending MAC write can then be evicted, because the parked node is
   at level k-1 and the handler only installs levels k and above, which use
   other sets.
2. It probes upward from level k+1 until a level j hits, or takes the root
   (j = 6). The parent counter c of the level j-1 node comes from the hit
   node or from the root.
3. For each level i from j-1 down to k, a node whose c is zero is all
   zero, with no read and no check. Otherwise the handler reads node i,
   holds the response in the fill buffer, hashes it in lane 0 and requests
   the pad for (node address, c) in the same cycle. The check result comes
   14 cycles after the snapshot. The handler then probes the set of node i,
   takes an invalid way or else the LRU way, writes the victim back from
   the probe's S5 data if it is valid and dirty, and installs node i clean
   in one cycle. The counter of node i-1 in node i becomes c.
4. The walk resumes at level k with the install grant, and its pass now
   hits. A resumed leaf pass keeps the group id and mask sampled at its first
   S3 and does not raise ``group_take`` again.

A node is therefore never read while present, never read twice and never
installed twice. At most one node read is outstanding, because the handler
waits for each response.

A fill check passes when ``node[503:448]`` equals ``(H xor pad)[55:0]`` and
``node[511:504]`` is zero. A failed check is handled as in section 14.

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
accepted. It follows every handshake in every cycle, and only ``node_rst_n``
resets it, because the memory controller answers reads that were
outstanding across a core reset. While it is set no read issues.
``node_rsp_ready`` is high whenever the flag is set, the core logic is out
of reset and no integrity error is set. A second flag, cleared by the core
reset, marks whether the current handler waits for the response. A response
that arrives without it belongs to a read from before a core reset, and it
is accepted and dropped.

11. Drain Buffer and Output
===========================

11.1 Acceptance
---------------

A line is accepted in cycle 0 and held in the input register with its region
flag. In cycle 1 its data is written to the two line macros at the tail
entry (macro address ``{1'b0, entry}``), the entry is allocated, and the
leaf CAM compares its leaf with every entry. ``drain_ready`` is a flop whose
rule is given in "Todi-ITDB Ports and Registers", section 3. At most 31
lines are held, the input register included.

11.2 Groups
-----------

A line in the region joins the youngest open group of its leaf when its slot
is free there, and otherwise opens a new group. Lines outside the region
form no group and are marked versioned at allocation. Groups queue in
opening order. A group closes in the cycle in which ``group_take`` is high,
which is S3 of its leaf pass, and the group's mask is sampled in that cycle.
A line whose CAM compare falls in an earlier cycle joins it, and a line
whose compare falls in that cycle or later opens a new group. On an idle
block, a second line of the same leaf accepted in cycle 1 joins the first
line's group, and one accepted in cycle 2 opens a new group.

11.3 Versions
-------------

The member set of a group is latched when the group is taken, as a 32-bit
entry mask of the valid, unversioned entries in the region that belong to
the group, leaving out entries whose versions are still being written from
the previous group. Versions are written only from that set, never by a
later search for the group id, because an entry and with it a group id can
be reused while versions are still being written.

At the leaf S5 the eight new counters are captured in a hold register. The
members are written two per cycle in cycles S5+1 to S5+4, the group's first
line first. The first line can be read out at S5 (section 11.4), and its
version is forwarded from the write lane when it is fetched at S5+1. The
next leaf S5 comes at least four cycles later, because passes are at least
P cycles apart.

11.4 Output
-----------

The drain buffer is a circular FIFO and the output takes only its head, so
every line, inside or outside the region, leaves in acceptance order. The
head is read when it is versioned, or in the S5 cycle that versions its
group, because the group id is the entry of its first line (bypass). The
output has three stages. E0 reads the line macros, E1 registers the data
with the address and version, and E2 is the line out register, which holds
while ``line_ready`` is low. A read is issued only when E1 is sure to be free
when the data arrives, so the output carries at most one line every two
cycles.

A drain write and an output read that meet at the line macros take turns.
The write wins the first cycle, and the read wins the next, while the input
register holds its line and ``drain_ready`` is low. A hitting line is
therefore delayed by at most one cycle by drain writes.

12. Flush
=========

When the core sees ``ENABLE`` low, the drain port stops accepting, and the
lines already buffered are walked and leave as usual. The sweep begins once
the buffer and the input register are empty, no walk or pass is in flight,
the lanes and the parked register are empty, and a line is dirty. The sweep
begins only while the core sees ``ENABLE`` low. If ``ENABLE`` is set again
before it begins, no sweep runs and the dirty lines stay until the next
flush. Once begun, it runs until no line is dirty. It steps a pointer over
the 128 dirty bits, probes each dirty line, writes it back from the probe's
S5 data and clears its dirty bit at that S5. Walks do not issue while the
sweep runs. If ``ENABLE`` is set again during the sweep, ``drain_ready``
rises and lines are accepted and grouped, but their walks start after the
sweep ends.

``STATUS.IDLE`` reads 1 when no line is buffered, in the output stages or
offered on the line port, no pass, walk, fill, MAC write, pad or write-back
is pending, no sweep is running, no line is dirty and the node port is idle.
With ``ENABLE`` set and dirty lines in the cache it therefore reads 0. After
the sweep the cache stays valid and clean, and setting ``ENABLE`` again
resumes with it.

13. Reset of One Domain
=======================

A reset of the core alone (``rst_n``) drops the buffered lines, the lines in
the output stages and any request in the node and keystream output
registers. It clears the cache valid, dirty and LRU bits, the root, the
shadow key and region registers, the key powers, ``STARTED``, ``KEY_VALID``,
``INTEGRITY_ERROR`` with its captured address, ``REGION_ERROR``, the hash
lanes, the walk and the miss handler. The outstanding-read flag is kept
(section 10.3). While the register side sees the core in reset, it holds
``CTRL.ENABLE`` and ``KEY_STAGED`` at 0 and refuses writes of ``CTRL``,
``KEY_LO`` and ``KEY_HI``. ``ENABLE`` is accepted after any ``KEY_HI``
write. The block does not compare keys, so software must write a key that
was never used before. The staging registers keep their values.

A reset of the register side alone (``axi_rst_n``) clears ``CTRL.ENABLE``,
the staging registers (``KEY``, ``PROT_BASE``, ``TREE_BASE``),
``KEY_STAGED``, ``irq`` and the state of the AXI channels. The core then
sees ``ENABLE`` low and flushes as in section 12. The tree, the root, the
shadows, ``KEY_VALID`` and ``STARTED`` are kept, and setting ``ENABLE``
again resumes with them.

A reset of the memory controller (``node_rst_n``) clears the
outstanding-read flag. It is only asserted together with ``rst_n``, and it
may stay high across any reset of ``rst_n`` or ``axi_rst_n``.

14. Integrity Errors
====================

A failed fill check sets ``INTEGRITY_ERROR``, captures the node address of
the first failure and raises ``irq``. The update unit halts in the cycle of
its own failure, and the error stops new transfers on every port until a
core reset. ``ks_req_valid`` is low from the first cycle in which
``INTEGRITY_ERROR`` reads 1. From the second cycle in which
``INTEGRITY_ERROR`` reads 1, ``drain_ready`` and ``node_rsp_ready`` are low,
no new line is loaded into the line out register and no new node request is
made, and a line may still be accepted in the first. A ``line_valid`` or
``node_req_valid`` that is already asserted stays asserted, with its data,
until its handshake completes. A core reset withdraws every valid, whether
or not an error is set.

15. MAC Engine and Hash
=======================

The hash is a polynomial over GF(2^64) with the field polynomial
x^64 + x^4 + x^3 + x + 1, where bit i is the coefficient of x^i:

  H = b0·K^8 + b1·K^7 + ... + b6·K^2 + b7·K

The blocks b0 to b6 are node[447:0] in 64-bit pieces (block b_i is
node[64i+63:64i]), and b7 is ``{30'b0, node block address}``. The key K is
``{KEY_HI, KEY_LO}``. Its powers K to K^8 are computed in lane 0, one
product at a time, when the key is taken, and held in flops, so no product
feeds back into the multiplier. They are ready 36 cycles after the key is
loaded, and lines are not accepted before (``STATUS.READY``).

The pad is the keystream engine's answer to (node address, parent counter),
the MAC is ``(H xor pad)[55:0]``, and the block does not know the keystream
function.

Each ``gf64_mul`` forms the 64 x 64 carry-less product as eight partial
products of eight multiplier bits each, registered, then summed into the
127-bit product and registered, then reduced in one step, with a latency of
three cycles and no reset or enable. Unrolling several steps of a bit-serial
binary-field multiply into one cycle is described in "A Custom Instruction
Approach for Hardware and Software Implementations of Finite Field
Arithmetic over F2^163 using Gaussian Normal Bases", section 4.4. Its normal
basis and processor interface do not apply here.

16. Throughput and Latency
==========================

16.1 Throughput
---------------

With nodes hitting, a walk is six passes P cycles apart, so it takes 48
cycles with one lane and 24 with two. A run of four lines under one leaf
forms one group and one walk. A walk needs 18 macro cycles (six reads, six
S5 writes and six MAC writes). With one lane the reads fall on cycles
0 mod 8 and the S5 writes on 3 mod 8, and the MAC writes take free cycles
between them, so they never delay a read. With two lanes the reads fall on
0 mod 4 and the S5 writes on 3 mod 4, and the MAC writes take the two free
cycles of each period.

The limits for one lane are half the two-lane rates. The figures measured by
the testbench on the RTL are given in the table, with the limits of each
setting.

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 11 11 26

   * - Figure
     - One lane
     - Limit
     - Two lanes
     - Limit
     - Testbench run
   * - ``shared_line_interval`` (cycles per line, runs of four)
     - 11.92
     - 16
     - 5.97
     - 8
     - ``+test=workload``
   * - ``unshared_line_interval`` (cycles per line)
     - 48.00
     - 48
     - 24.00
     - 24
     - ``+test=unshared``
   * - ``hit_latency`` (cycles)
     - 8
     - 8
     - 8
     - 8
     - ``+test=workload``

The one-lane figures come from the bench check of the sign-off command
(``signoff run --only bench``) on the RTL at d6742e2. The two-lane figures
come from the full sign-off run on ``route_third`` (RTL at 13c70e8).
``tests/run_two_lane.sh`` (``make two-lane``) builds the same testbench with
``NUM_MULTIPLIERS`` = 2 and checks a shortened workload against the
two-lane limits. On the RTL at d6742e2 it measures 5.92, 24.00 and 8 cycles,
the first over 64 runs of four instead of 120.

16.2 Latency
------------

A line whose leaf hits, on an idle block, is accepted in cycle 0, written to
the line macros and grouped in cycle 1, and its leaf pass is in S2 in cycle
2 and in S5 in cycle 5. The head bypass lets the line macros be read in
cycle 5 (E0). The data is registered in cycle 6 (E1), the output register is
loaded at the end of cycle 7, and the line handshake can complete in cycle
8. The hit latency is therefore 8 cycles. A drain write that meets the
output read adds one cycle (section 11.4), so a hitting line followed by a
line in every cycle leaves in cycle 9. A walk ahead in the group queue, a
miss, a running sweep and back-pressure on the line port add further delay.

17. Size and Floorplan
======================

17.1 Size
---------

The full RTL was first synthesized and placed with two lanes (runs
``place_first`` and ``place_second`` in the run table of the repository).
Run ``place_second`` gave 78,950 cells after synthesis and 81,459 placed
instances, both far above the plan's estimate of about 50,000 placed
instances. ``NUM_MULTIPLIERS`` therefore takes the setting nearest the
estimate, one lane, and the throughput limits halve (section 16.1). Nothing
is added to or removed from the logic to approach the estimate.

The table compares the plan's estimate with the two-lane run
``place_second`` and with the one-lane run ``route_one_lane`` (synthesis
at d6742e2, placement and routing at ae36d2a and again with the same
figures at 0c473fc, ECO at 76a22dc), at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan estimate
     - Two lanes, ``place_second``
     - One lane, d6742e2
   * - Standard cells after synthesis, ties and clock gates included
     - about 47,700
     - 78,950
     - 65,778
   * - Of these, buffers from mapping (removed at the floorplan)
     -
     - 11,294
     - 10,034
   * - Flops (``DFFHQNx1``, LVT)
     - 13,200
     - 15,006
     - 13,254
   * - Clock gates (``ICGx1``)
     -
     - 78
     - 76
   * - Standard-cell area after synthesis (um2)
     - 7,500
     - 10,461
     - 8,668
   * - Standard-cell area without the mapping buffers (um2)
     -
     - 9,894
     - 8,193.5
   * - Macro area (um2)
     - 9,510
     - 9,512
     - 9,512.2
   * - Tap and end cells at the floorplan
     -
     - 5,935
     - 5,567
   * - SLVT share
     - at most 28%
     - 0.0% (20 cells after placement)
     - 0.17% of the routed block (125 cells)
   * - Placed instances, taps included, before clock tree and hold buffers
     - about 50,000
     - 81,459
     - 68,596
   * - Placed standard-cell area (um2)
     -
     - 11,908.7
     - 10,003.0
   * - Routed instances, taps included, fill excluded
     - about 54,000 with port and scan hold buffers
     -
     - 78,829
   * - Of these, hold buffers
     -
     - 12,402 (``route_third``)
     - 8,554

The areas after synthesis are those of the Liberty files, and the areas
without the mapping buffers are taken at the floorplan from the cell
outlines. The routed one-lane block (sign-off run 4) holds 73,262 cells
with a function, clock tree and ties included, and 5,567 taps. Its hold
buffers are 11.7% of the instances without taps and fill: 3,890 between
registers, 3,450 on port inputs, 1,178 on scan inputs and 36 on SRAM
inputs.

The block of release 1.1's first sign-off run, ``route_release`` (section
17.8), holds 76,733 routed instances with taps: 71,166 cells with a
function and 5,567 taps. The tree stage adds 933 clock-gate clones to the
RTL's 76 gates. Its 5,026 hold buffers are 7.1% of the instances without
taps and fill (3,615 on port inputs, 986 on scan inputs, 425 between
registers, none on an SRAM input), its standard cells cover 10,746.0 um2,
and 6 cells are SLVT (0.01%). That run did not sign off.

The block of run ``route_balance`` (section 17.8, 543c076 from an empty
build folder) holds 76,670 routed instances with taps: 71,103 cells with a
function and 5,567 taps. Its 4,920 hold buffers are 6.9% of the instances
without taps and fill (3,305 on port inputs, 1,046 on scan inputs, 569
between registers, none on an SRAM input), its standard cells cover
10,754.8 um2, and 3 cells are SLVT (0.00%). It did not sign off (slew of
14 scan-enable pins).

The signed-off block of run ``route_mend`` (section 17.9) holds 76,700
routed instances with taps: 71,133 cells with a function and 5,567 taps.
Its 5,235 hold buffers are 7.4% of the instances without taps and fill
(3,437 on port inputs, 1,081 on scan inputs, 717 between registers, none on
an SRAM input), and its standard cells cover 10,739.2 um2, 0.01% of them
SLVT.

17.2 Outline
------------

The floorplan sizes the core from the synthesized cell area without the
mapping buffers and the macro area, at the 48% starting utilization and a
1:2 outline. For the one-lane synthesis:

* core area (8,193.5 + 9,512.2) / 0.48 = 36,886.9 um2,
* width sqrt(36,886.9 / 2) = 135.81 um, snapped down to the 0.432 um grid
  shared by sites, rows and M4 tracks, gives 135.648 um,
* height 2 x 135.648 = 271.296 um, snapped down to the 2.16 um row grid,
  gives 270.000 um.

The die adds 2.16 um on each side and is 139.968 um wide and 274.320 um
tall (38,396 um2), as ``make floorplan`` at d6742e2 confirms. The die-area
goal of 39,500 um2 leaves about 3% for changes of the synthesis settings.
With the tap and end cells the utilization at the floorplan is 48.8%. The
plan's estimate was 135 um by 270 um. The two-lane core of ``place_second``
was 142.128 um by 282.960 um.

17.3 Bands
----------

The core is cut into three bands along its height, following the data flow
from the drain port through the cache to the hash lanes and the node port.
The band heights are set so that every band is used to the same share. A
one-lane placement in bands of 80, 105 and 85 parts of the core height
(``make place`` at d6742e2) put the cells and macros below into them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 18 16 16

   * - Band
     - Height
     - Cells (um2)
     - Macros (um2)
     - Used
     - Equal-use height
   * - South
     - 79.92 um
     - 3,064
     - 3,112
     - 57.0%
     - 86.1 um
   * - Middle
     - 103.68 um
     - 2,134
     - 6,400
     - 60.7%
     - 118.9 um
   * - North
     - 86.40 um
     - 4,659
     - 0
     - 39.8%
     - 64.9 um

With one lane the north band holds little more than the node port, the
fill buffer and one hash lane, so it gives height to the other two. The
equal-use heights are the band's cell and macro area over the core's mean
use (52.9%) and the core width. The floorplan takes the shares 86, 119 and
65, each band snapped down to the 2.16 um row grid and the north band taking
the rest. The middle band must also hold two data macros and four halos
(2 x 46.80 + 4 x 2.16 = 102.24 um). The bands as built are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Band
     - Height
     - Contents
   * - South
     - 84.24 um
     - Line macros under the middle band, entries, CAM, ingress and egress
       registers, register block, clock and reset entry at the bottom
   * - Middle
     - 118.80 um
     - Four cache data macros in two columns, with the tag macros and the
       S3 to S5 logic in the channel between them
   * - North
     - 66.96 um
     - Hash lane, key powers, snapshots, pads, walk control, root, node
       port and fill buffer, with no macro

The 512-bit node loop (macro output, way select, increment, write port)
closes inside the middle channel, and the snapshots sit at the channel's
north end beside the lane.

17.4 Pins
---------

The pin edges follow the requirements. West and east pins are on M4 and M6,
north and south pins on M5, in bus order along the edge, and ``clk`` and
``axi_clk`` sit at the middle of the south edge. Each port's pins are spread
over the whole edge of its band, and each layer takes a share of them in
proportion to its track density (M4 every 0.048 um, M6 every 0.064 um).
Pins of one layer keep at least three tracks between centres, which leaves a
free track on each side of a pin's access. At two tracks, the first routed
database had most of its detailed-routing markers at the node and drain
edges.

The node port needs the most edge. Its 1,064 pins at three tracks on both
layers take 1,064 / (1 / 0.144 + 1 / 0.192) = 87.6 um, and the north band's
east edge is 66.96 um, so the port also takes the top 22.4 um of the middle
band's east edge (89.3 um with a 2% allowance, from 182.86 um to the core's
top). Its wires there pass over the way-1 column on M5 and M7, above the
macros' M1 to M4 blockage, and fill and eviction data enter the channel from
its open north end. The pin counts and pitches are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 20 30

   * - Edge
     - Port
     - Pins
     - Span (um)
     - Pitch on M4 / M6 (tracks)
   * - West
     - Drain port
     - 554
     - 2.16 to 86.40
     - 5 or more / 5 or more
   * - East
     - Line out
     - 610
     - 2.16 to 86.40
     - 5 or more / 5 or more
   * - East
     - Node port and ``node_rst_n``
     - 1,064
     - 182.86 to 272.16
     - 3 or more / 3 or more
   * - North
     - Keystream port
     - 155
     - 2.16 to 137.81
     - 18 or more on M5
   * - South
     - Clocks, resets, AXI4-Lite, ``irq``, scan
     - 150
     - 2.16 to 137.81
     - 11 or more on M5

17.5 Macros
-----------

The macro pins lie on the west edge in R0 orientation. Every macro faces its
pins to the logic that uses it, as the table shows. The macros stand 10.8 um
from the west and east core edges, which leaves room for the port registers
and taps, and each has a 2.16 um keep-out cut out of the rows. Row pieces
shorter than 5.4 um are dropped.

.. list-table::
   :header-rows: 1
   :widths: 30 46 16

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

17.6 Power Grid
---------------

The grid is built from three kinds of shape. The cell rails are 0.018 um
wide on M1 and M2 along every row boundary, so VDD and VSS alternate every
0.27 um. Vertical M9 straps 1.0 um wide carry the supply across the block,
one of each net every 5.4 um with 1.7 um between a VDD and a VSS strap,
which gives 25 straps of each net over the 135.65 um core. The M9 straps are
the block's supply pins. The rails reach M9 through a via stack at every
crossing with a strap of their net, two cut columns at 0.114 um pitch, so
each rail is fed every 5.4 um. Each SRAM has its supply on M4 stripes, which
reach the M9 straps above it by the same stacks. M3 to M7 carry only
signals, and signal routing is set to M2 to M7.

The 5.4 um strap pitch follows from the floorplan. Row pieces between two
macro halos shorter than 5.4 um are dropped, so every row piece that
remains is crossed by a strap of each net and fed from both ends of its
rails within 5.4 um.

M8 carries neither straps nor signals. M8 straps joined to the rails under
them put a via array along their whole length, a strip on every layer from
M3 to M7 that no vertical route could cross, and global routing kept an
overflow of 78,948 (run record "Global route: via walls under the M8
straps"). Without them the stacks stand every 5.4 um along each rail and
take two vertical tracks each.

Static IR drop must stay within 3% per rail with 3.5 mW per active 64x256
and 0.8 mW per 64x28. The drop measured by the sign-off command on the
final layout, with the activity of the sustained workload, is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Two lanes, ``route_third``
     - One lane, ``route_one_lane``
   * - Static drop on VDD
     - 3%
     - 1.68%
     - 1.68% (11.8 mV)
   * - Static drop on VSS
     - 3%
     - 1.68%
     - 1.68% (11.8 mV)
   * - Power at TT
     -
     - 57.3 mW
     - 52.6 mW, of which 40.9 mW in the SRAMs

In ``route_one_lane`` the worst point of each rail lies at a tag macro in
the middle of the die.

17.7 Timing
-----------

The signed-off block (run ``route_mend``, section 17.9) was timed by the
sign-off command with parasitics extracted from the layout, 40 ps of setup
and 8 ps of hold uncertainty, 5% derate (10% on the SRAMs), and 30 ps more
of each on every path between ``clk`` and ``axi_clk`` for the phase of the
two clock pins ("Todi-ITDB Integration", section 2). The worst slack at each
corner is given below. Paths through the SRAMs rest on their typical-only
timing views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst endpoint
   * - SS
     - +45.4
     - +21.2
     - setup ``root_counters[53]``, hold the scan input of
       ``entry_version[41]`` from a counter-cache register
   * - TT
     - +273.3
     - +15.1
     - setup a clock-gate clone of the fill gate from ``node_rsp_valid``,
       hold the scan input of ``entry_version[572]``
   * - FF
     - +369.7
     - +9.6
     - setup as at TT, hold the scan input of ``entry_version[121]``

The shift mode meets setup by 5.40 ns at SS and hold by the same figures.
The paths between the two clocks keep, beyond the 30 ps of phase, 12.5 ps
(into ``clk``) and 15.0 ps (into ``axi_clk``) of hold slack at FF
(``scripts/crossing_slack.tcl`` on the same database with its hand-off
SPEF of each corner). Release
1.0 met setup by 12.8 ps and hold by 7.8 ps on its own layout, without the
phase figure.

Every stage repairs hold with 10 ps of margin. The figure follows from the
gap between the hold slack of the global-route estimate and that of the
extracted layout at FF, on the register D pins whose estimated slack lies
under 30 ps in release 1.0 (2,523 endpoints, run record "Clock tree: clk
spread and hold buffers of 1.0", section 4). The extracted slack lies within
10.1 ps below the estimate on 95% of them and within 17.2 ps on all. The ECO
stage repairs what is left on the extracted wires with the same margin.
Hold buffers are RVT, the slowest approved flavour, so that each buffers
the most delay. Global routing repairs slew and capacitance before setup and
hold and once more after hold, since hold buffers load the nets they split:
in a trial of the branch balance eight pins behind them ended 16 to 35 ps
over the 320 ps limit.

The placed two-lane design (run ``place_second``) meets setup at the slow
corner with ideal clocks, 40 ps of setup uncertainty and 5% derate (10% on
the macros). The worst slack of each class of path is given below. The macro
figures rest on the abstract timing model of the SRAM macros and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Class
     - Slack (ps)
     - Worst endpoint
   * - ``clk`` register to register
     - +105.2
     - ``group_leaf`` register, from the group queue head in ``leaf_cam``
   * - ``axi_clk`` register to register
     - +552.9
     - ``key_staged``
   * - Inputs
     - +297.9
     - ``region_error_set``
   * - Outputs
     - +291.1
     - ``scan_out[12]``
   * - Macro reads
     - +901.1
     - ``u_line_egress`` staging register
   * - Macro writes
     - +211.8
     - ``u_data_low1`` address pin
   * - Clock-gate enables
     - +311.1
     - ``u_line_egress`` output clock gate

17.8 Clock Trees
----------------

The tree stage builds both clock trees itself, so that every register of a
clock sits the same number of cells below its port. From the register up,
the levels are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Cells
   * - Leaf
     - One buffer for each cluster of at most 16 registers within 20 um,
       formed by bisection of the registers of one clock gate (or of the
       ungated registers).
   * - Gate
     - One clock gate for each leaf: the RTL's ``ICGx1`` and, for every
       further leaf of the same gate, a clone with the same enable and test
       enable. An ungated leaf takes an RVT buffer at this level instead.
   * - Tree
     - Buffers over groups of at most six cells of the level below, formed
       by bisection, within 40 um at the first level and twice that at
       each level above, up to a single root buffer.
   * - Trunk
     - One buffer every 40 um from the clock pin at the middle of the south
       edge, north along the centre channel, to the root.

Each new cell stands at the centre of the cells it drives. A clock gate
whose registers spread over several leaves thus becomes several gates, each
driving one local leaf, and no gate builds a deeper sub-tree than its
neighbours. The clones are a logic-preserving edit, which the equivalence
check of sign-off covers.

The tree is balanced at SS, level by level from the root down. A buffer
whose output lies more than 4 ps from the mean of its level takes the next
drive up or down (RVT drives below the LVT ones where a buffer must be
slower), for up to six rounds, and the whole pass runs twice. Clock gates
keep their cell, so at the gate level only the ungated buffers move, and the
leaves absorb what is left. Level balance evens each level's outputs but
not the wires and loads below them: on the tree stage of ``route_release``
one of the seven third-level branches (2,692 registers) reached its
registers 14 ps after the others at SS, and it set the top of the spread
on the final database at both corners. A branch balance therefore follows
on the registers themselves. From the root's children down to the leaves,
a cell whose registers' mean arrival lies more than 4 ps from the mean of
all the main-tree registers takes the next drive up or down (two past
12 ps); a cell that turns back keeps the nearer of its two drives. The
error is taken at both corners, as the mean of the SS error and 1.5 times
the FF error (the ratio of the two spread bounds), because wire delay does
not scale between the corners as cell delay does: balanced at SS alone,
the third-level branches of a trial tree stage lay within 3.4 ps of each
other at SS and 8.3 ps at FF. The leaves of the early branch are balanced
the same way to E ahead of that mean (24 ps at SS, 16 ps at FF). The branch balance runs before the SRAM branches are hung and
again after them, since in ``route_release`` the branches were even at the
registers before the SRAM buffers loaded the tree nets and 14 ps apart
after; the clock slew step and the SRAM trim then run again. The gate-level
buffers and the leaves may go past their RVT and leaf drives to LVT drives
of 8 to 12, for branches far from their parent: on a trial tree stage the
``root_counters`` registers lay 19 ps after the median at FF with every
cell above them at its largest drive. Every clock net above the leaves is routed on
M5 to M7 with double spacing, so that its routed delay follows the
estimate. Its width stays the layer's default: the width tables of the
technology LEF hold no double width on M5 to M7 (M5 allows 0.024 um, then
0.12 um), and a double-width wire joined to a via of the default width
breaks the layers' rect-only rule, which held the detailed routing of run
``route_tree2`` at 365 markers after 14 iterations (run record "Clock
tree: clk spread and hold buffers, 1.0 and 1.1", section 7.5). Global routing times the tree again on its
parasitics and leaves it as built: resizing tree buffers on global-route
parasitics stopped the stage with EST-0104 (run record "Clock tree: clk
spread and hold buffers, 1.0 and 1.1", section 7.5). It stops the flow
ahead of detailed routing unless the SRAM lead and the clock slew meet the
bounds of the clock report, the spread lies under the clock report's
bounds by the growth that extraction added in ``route_release`` (11 ps at
SS, 6 ps at FF, measured from global route to the final database, so 49 ps
and 34 ps), setup and hold lie within
20 ps and 10 ps of being met, and no pin is over the Liberty slew or
capacitance limit with ``scan_en`` free. Every slew repair after placement
frees ``scan_en`` of the mode's case analysis, as placement does, since
under it the scan-enable nets are constant and the repair passes them
over; the clock-gate clones add about 930 test-enable pins to those nets,
and run ``route_release`` kept 951 pins over the slew limit on its final
database (run record "Clock tree: clk spread and hold buffers, 1.0 and
1.1", section 7.6).

The fill buffer's clock gate (``u_node_port.u_fill_gate``) and its clones
join the tree one level up, which puts its 512 registers about one tree
stage (37 ps at SS in ``route_release``) ahead of the other registers; the
branch balance then slows its leaves to E, 24 ps at SS. The node response reaches
them with a minimum input delay of 0 from the register mean, and without
the lead its hold would need the derate of the whole insertion in hold
buffers. The drain input register stays on the main tree, because it alone
launches into the write data of the line SRAMs (review finding 12), and its
port hold is repaired at the port.

The SRAM clock pins are taken off the tree, and each is driven by a buffer
of its own. Its target at SS is 67 ps ahead of the mean of its two pin
groups, each group's figure being the mean of the registers that launch
into it, so that a group fed from the early branch stays inside the clock
report's 60 +/- 15 ps band. The aim lies 7 ps above the band's centre,
because the lead at FF, which the macro input hold needs, is little more
than half the lead at SS. Where the two groups' means lie apart, the aim is
clamped to 5 ps inside the band of each group, whose lower edge is raised by
a guard of 5 ps (from the tree stage to the extracted wires of
``route_release`` the early-branch write-data groups lost 5.3 ps of lead
against their clock pins and the address groups 0.8 ps), or set to the middle of
what the two bands leave where that is under 10 ps: the counter cache's
address registers sit 13 to 22 ps later than its write-data registers,
and at 67 ps from their mean the address pins led by 76 to 78 ps (scratch
trial t1 of the tree stage). The buffer is hung at the output of one of the
first three tree levels, chosen by predicted arrival and corrected on the
timed one, and its drive is then stepped until the pin lies within 3 ps of
its target or the slew bar stops it. A branch that the slew bar stops more
than 10 ps early, or early enough that a pin group leads by more than the
band, gets a delay stage beside its buffer, between the tap and the buffer.
The stage comes at the largest drive, where it adds about 15 to 20 ps, and
the branch is then trimmed on a ladder: the stage steps down for more
delay, and the buffer steps up for less once the stage is at its largest.
A stage that is still early at the smallest drive gets another, up to
three. The targets are timed again in every round, since the branches load
the tree nets they hang on. The lead is timed as the clock report
times it, on late arrivals with the derates at 1. The ``axi_clk`` tree holds 204 registers
and is built by the same procedure. A chain of buffers between its port and
its trunk delays it until its mean meets the ``clk`` mean at FF within 5 ps.
Every driver of register or SRAM clock pins slower than 45 ps at SS is then
sized up, which leaves room below the 60 ps clock slew limit.

The scan chains are ordered again after the tree, nearest flop first with
a penalty of 40 um for leaving a first-level tree branch and 20 um for
leaving a leaf net, because a hop between branches sees the derate of both
clock paths below their common cell in its hold check at FF. The flops of
the early branch come last in each chain, so that a chain leaves the branch
only at ``scan_out`` (review finding 16).

The project's own clock report (``make clock-report``) times each corner
from the final database and its extracted SPEF, with the derates at 1. It
holds the ``clk`` registers to a spread of 60 ps at SS and 40 ps at FF, with
the SRAM clock pins and the registers of the early input branch left out.
The branch is named by its clock gates, clones included, and must lead the
other ``clk`` registers by E, stated as 24 ps at SS and 16 ps at FF, within
15 ps. E is bounded from above by the counter-cache SRAMs: the fill
registers launch into their write data and main-tree registers into their
address, and one clock pin leads both groups inside the 30 ps band only if
the two groups lie less than 30 ps apart, with room for the growth of that
distance on extracted wires (4.5 ps in ``route_release``, where E was
36.8 ps and the window 2.6 ps). The FF figure follows from the ratio of
the two corners in ``route_release`` (24.1 / 36.8). The other input port registers (those whose D pin is reached from a
``drain_*``, ``node_*`` or ``ks_*`` input through buffers and inverters
alone) count in the spread, and their mean must lie within 15 ps of the
mean of the other registers.

Each SRAM has two input pin groups, the address with the chip and write
enables (``addr_in``, ``ce_in``, ``we_in``) and the write data (``wd_in``).
The registers that launch into a group are traced from its pins through
logic to their clock pins. At SS their mean clock arrival must lie 60 +/- 15
ps after the arrival at the SRAM clock pin. At FF no hold buffer may lie on
an SRAM input, and the report prints for each group how far its worst
register lies from the lead at which hold is met with no data-path delay
(section 17.8.1).

The clock figures of the routed blocks are given below. The limits are those
of the clock report.

.. list-table::
   :header-rows: 1
   :widths: 22 14 13 13 13 13 13

   * - Figure
     - Limit
     - ``route_third``, SS / FF
     - ``route_one_lane``, SS / FF
     - ``route_release``, SS / FF
     - ``route_balance``, SS / FF
     - ``route_mend``, SS / FF
   * - ``clk`` mean insertion (ps)
     -
     - 479.4 / 277.7
     - 458.6 / 273.2
     - 420.3 / 246.1
     - 421.8 / 246.9
     - 427.9 / 250.1
   * - ``clk`` spread (ps)
     - 60 at SS, 40 at FF
     - 103.3 / 72.1
     - 153.5 / 90.9
     - 54.8 / 42.1
     - 39.4 / 37.5
     - 49.6 / 31.7
   * - Input port registers, lead over the ``clk`` mean (ps)
     - 0 +/- 15 without an early branch
     - not run
     - 12.1 / 4.6
     - E 36.8 / 24.1, others +4.5 / -1.6
     - E 33.7 / 23.8, others +3.1 / -2.5
     - E 33.8 / 26.0, others +3.6 / +2.5
   * - ``axi_clk`` mean minus ``clk`` mean (ps)
     - within 10 at FF
     - -16.8 / -5.8
     - -9.4 / -5.5
     - -4.7 / +2.6
     - -8.3 / -0.5
     - -16.1 / -4.9
   * - SRAM clock lead (ps)
     - 60 +/- 15 at SS, 35 +/- 15 at FF
     - 58.7 to 77.1 / 26.5 to 57.2
     - 56.8 to 66.6 / 28.7 to 44.6
     - 50.2 to 66.4 / 24.4 to 44.5
     - 62.9 to 67.9 / 30.1 to 39.8
     - 58.9 to 71.8 / 26.9 to 41.9
   * - SRAM pin group lead over the mean of its launching registers (ps)
     - 60 +/- 15 at SS
     - not run
     - 17.1 to 87.8 / 9.3 to 59.5
     - 41.4 to 70.5 / not judged
     - 50.8 to 71.4 / not judged
     - 51.1 to 71.3 / not judged
   * - SRAM hold lead margin of the worst launching register, FF (ps)
     - 0 or more
     - not run
     - -64.8 to -12.8
     - -49.2 to -0.2, no hold buffer on an SRAM input
     - -41.4 to -8.8, no hold buffer on an SRAM input
     - -50.3 to -6.4, no hold buffer on an SRAM input
   * - Register clock slew, worst at TT (ps)
     - 60
     - 98.9
     - 45.9
     - not taken
     - not taken
     - 40.3 (sign-off command)

The ``route_mend`` column is the final database of the signed-off run
(section 17.9; run record "Route: the line-port and staging mends laid out
and signed", sections 4 and 5), with the mended RTL and the 30 ps phase
between the clocks. It passes every bound of the clock report. Extraction
added 10.2 ps of spread at SS and 2.8 ps at FF to its global-route figures
(39.4 and 28.9 ps).

The ``route_balance`` column is the final database of ``make signoff``
from an empty build folder at 543c076, with the branch balance on the
registers; it passes every bound of the clock report, the FF spread with
2.5 ps to spare. Extraction added 5.2 ps of spread at SS and 6.5 ps at FF
to its global-route figures (34.2 and 31.0 ps).

The ``route_release`` column is its final database (tree stage and global
route at a950aa6, ECO at 90cfe3e, clock report on the extracted wires).
It misses the FF spread by 2.1 ps and the SS band on the four counter-cache
write-data groups (41.4 to 44.4 ps). The tree stage read 38.2 ps and
32.6 ps of spread on placement estimates and global route 43.3 ps and
35.4 ps, so extraction added 16.6 ps and 9.5 ps to the first and 11.5 ps
and 6.7 ps to the second. Extraction also sped the register tree (mean
18.3 ps earlier at SS) more than the SRAM branches (12.6 to 13.3 ps),
which narrowed the SRAM leads. Neither stage yet leaves room for that gap.

The ``route_one_lane`` column is that of sign-off run 4, after the three
ECO passes of section 17.9, which set each SRAM branch on the extracted
wires. The ``clk`` spread grew from 103.3 to 153.5 ps at SS with the early
port branches, the delay buffers of the drain port gate and the clock gates
that the ECO moved up the tree. The tree was not balanced again, and the
spread sets much of the hold buffering (8,554 buffers, section 17.1).

The port register and pin group figures of ``route_one_lane`` were taken by
``make clock-report`` at 9e73c37 on the release 1.0 database and its SPEFs,
and the hold lead margins at 9ec4561 on the same files. Of the 1,065 port
registers, 1,064 are those of the two early port branches. After the ECO
passes they lead the mean by 12.1 ps at SS and 4.6 ps at FF, not the 25 ps
that the tree stage set at FF. The database misses the spread at both
corners, the pin group lead at SS on 12 of its 16 groups (every address
group leads by only 17.1 to 34.9 ps) and the hold lead at FF on all 16.

17.8.1 SRAM Hold Lead
~~~~~~~~~~~~~~~~~~~~~

The hold check of an SRAM input at FF compares the early data arrival with
the late arrival at the SRAM clock pin. The constraints take 5% off the
launching clock path and the clock-to-Q, add 5% to the SRAM clock path, and
add the 8 ps hold uncertainty. The Liberty gives every input pin group of
both macros a 50 ps hold constraint in its one typical view, which every
corner shares. The 10% derate of the SRAMs applies to their own delay arcs
and not to this check. The timer removes the pessimism of the clock path
that the launching register shares with the SRAM clock pin. That path ends
at the output of the last buffer or clock gate that the two have in common.

The terms of the check are listed below. Arrivals are taken at FF with
derates of 1.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Term
     - Meaning
   * - ``Ar``, ``ar``
     - Late and early arrival at the clock pin of launching register r
   * - ``As``
     - Late arrival at the SRAM clock pin
   * - ``Ac``, ``ac``
     - Late and early arrival at the output of the last tree cell common to
       r and the SRAM, 0 where the two share only the clock port
   * - ``qr``
     - Fastest clock-to-Q of r
   * - ``H``, ``U``
     - Hold constraint of the pin group (50 ps) and hold uncertainty (8 ps)
   * - ``e``, ``l``
     - Early and late derate (0.95 and 1.05)

An early arrival lies a few ps before the late one even at derates of 1,
because the ASAP7 Liberty gives every cell input a capacitance range and
early paths are timed with its low end. With no data-path delay and a
credit of ``l Ac - e ac``, hold is met when::

   e ar + e qr >= l As + H + U - (l Ac - e ac)
   e (ar - ac) + e qr >= l (As - Ac) + H + U

Only the two branches below the common cell remain, each with its own
derate. With the lead ``Lr = Ar - As`` and the split
``sr = (Ar - Ac) - (ar - ac)`` of the launch branch, register r needs::

   Lr >= ((l - e) (As - Ac) + H + U) / e - qr + sr

The least margin of a group's launching registers, their lead less their
need, is printed as a figure. Where it is zero or more, no register of the
group needs a hold buffer even on a path without logic. The bound at FF is
the one the requirement names: no hold buffer lies on an SRAM input in the
database (``flow/hold_buffers.py``, cause "register to SRAM input"), and
sign-off meets hold at FF. A branch that feeds an SRAM group from the early
input branch, as the fill buffer feeds the counter-cache write data, is
short by E in the figure while its paths, which pass through the fill and
update multiplexers, still meet hold without buffers. An SRAM branch that leaves the
register tree deep down keeps ``As - Ac`` short, which removes most of the
derate term. For each group the clock report prints the mean lead and the lead,
common arrival, split, need and margin of the worst register.

On the worst register of each of the 16 groups of ``route_one_lane``, the
credit and the hold slack without the data-path delay agree to within 0.01
ps with ``report_checks -path_delay min`` at FF on the same database, taken
with the clock-to-Q of the reported path. The worst registers of that
database hang on other parts of the tree than their SRAM pins and share only
19.7 to 196.1 ps of clock path with them. They need 35.7 to 63.3 ps, with splits of 1.6 to 7.7 ps, and lead by -5.4 to
40.7 ps. Sign-off still meets hold on these paths, where the delay of the
data path makes up the difference.

17.9 Engineering Change
-----------------------

The routed database passes through one ECO stage (``make eco``), which edits
no clock net. It reads the parasitics extracted from the routed database at
SS, TT and FF, buffers each output port that has no buffer beside its pin,
and repairs slew, capacitance, setup and hold at the three corners with 10
ps of margin, taking hold buffers from the RVT buffers alone. Each net with
a pin over the slew limit on the extracted wires, with ``scan_en`` free,
first gets a buffer halfway from its driver to the centre of its failing
loads, which drives the loads nearer to that centre. The stage's later
repair times changed nets on Steiner estimates, which miss the resistance of
a long routed net (run record "Route: the line-port and staging mends laid
out and signed"). Only the cells that it added or resized are legalized, and
every net whose pins changed is routed again. The stage log counts the nets
that detailed routing routes again and the markers it leaves. When the
router stops with DRT-1231 (a pin without an access point) on a net that the
ECO did not touch, the stage destroys that net's wires and routes again, up
to six times. When the route leaves markers, a stage of its own
(``flow/eco_route.tcl``) routes the database again in a new session: in run
``route_release`` the ECO session's router, after two such stops, left 147
markers that its last 16 passes no longer worked on, and a new session's
router cleared them in one pass.

Release 1.0 edited the routed clock tree in three ECO passes (delay
buffers, clock gates moved up the tree, SRAM branches resized). Those edits
are gone. The tree stage is to meet the targets that they served; on the
extracted wires of ``route_release`` it missed two of them (section 17.8).

18. Model Checking
==================

18.1 Models
-----------

Two Murphi models of the counter-tree protocol are checked with Rumur
(``make model``, verifier C built with ``-O2 -mcx16``, four threads). Idle
fields are undefined so that equal states compare equal, and reading an
undefined field is itself an error. The table gives the latest run of
``make model`` on the current models. Run times include the liveness proof
and exclude compilation. The whole target, with its three compilations,
took 2 min 12 s.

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
     - 953,284
     - 16 s
     - No error
   * - ``pass_pipeline``, two lanes
     - As above
     - 3,186,020
     - 67 s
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
valid, dirty and LRU tables, the lanes with their snapshot and write-back
registers and a pad register for each, the parked register, the keystream
port, the miss handler, the node port and the flush sweep. It follows the
schedule of sections 7, 8 and 12 as built. The latencies it uses are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycle
   * - Snapshot register free for the next pass (lane rule)
     - Four blocks fed
   * - High half to the write-back register
     - S5+8
   * - Hash ready
     - S5+13
   * - Child pad request on the port
     - S5+1 of the pass above
   * - Root pad request on the port
     - S5+4 of the top pass
   * - Pad loaded into its register
     - Port cycle + 5

The macros grant the S5 write, then an install, then a read, then a MAC
write. A lane gives each pad to its write-back node if that node lacks one,
and otherwise to its snapshot. MAC writes leave from the parked register
first, then lane 0, then lane 1, and each sets the dirty bit of its line. The
lane turn advances with every walk pass granted, a miss included. The hold
of section 7 applies to walk passes only. The sweep runs to its end once
begun, and walks wait for it while lines are still accepted. As in the
logic, only the snapshot part of the lane rule is checked at issue.

The pipeline model checks that every write to one address gets the next
version, and that every node's stored MAC is made over its current counters
with its parent's current counter once no MAC write is owed. It also checks
that no hash result, pad or parked result is lost or given to another node,
that the macros and the keystream port see at most one operation per cycle,
that no MAC write lands on another node, and that no node with a MAC write
outstanding is clean, swept or evicted. Every walk must finish with all MAC
writes done (liveness, and deadlock). Fourteen cover statements, among them
parking, a fill check, a dirty victim, a line waiting for the sweep, a MAC
write waiting behind a read and a pad waiting for its hash, are all reached
with one lane and with two.

``make model-broken`` builds three altered copies and passes only if every
one is rejected. The table gives the latest run. The states explored before
the error vary from run to run with the order of the four threads.

.. list-table::
   :header-rows: 1
   :widths: 24 36 28 12

   * - Copy
     - Change
     - Rejected by
     - States
   * - ``node_messages_broken``
     - A core reset clears the outstanding-read flag
     - Invariant that the flag tracks the memory controller
     - 1,343
   * - ``pass_pipeline_broken``
     - No hold on a walk pass whose node has a pending MAC write (two
       lanes)
     - MAC freshness
     - 198
   * - ``pass_pipeline_root_broken``
     - Root pad requested at S5+1, one pad register per lane (two lanes)
     - Two keystream requests in one cycle
     - 79

In the second copy one leaf is walked twice in a row (36 cycles from reset),
and the MAC write of the first walk lands after the second leaf pass has
written version 2, so the counter rolls back to 1. In the third the root request meets the child
request of the same pass on the keystream port, where the logic would send
only one of them and lose the other's MAC write.

18.2 What the Models Leave Out
------------------------------

The message model keeps a single parent in flops, so parent evictions are
covered only by the pipeline model, and it reduces node data to one bit
(current or stale).

The pipeline model has two levels and the root rather than six levels, one
line slot per leaf (slot 7, in the high half), no groups of several lines,
no resets, no tampering (a failed check is an error), and a memory
controller that accepts every request at once and answers after any delay.
The drain buffer, the CAM, the output and the key load are not modelled.
Counters cycle through 1 and 2 after their first write.

With two levels a walk takes 8 cycles with two lanes and 16 with one, so a
node comes back to its lane far sooner than in the six-level tree. The hold
of section 7 is therefore reached in the model, and the pad of a level-5
node is never timed against the level-3 node before it in its lane. A root request at S5+2 with a single pad
register per lane was also explored without error in both configurations,
because at this depth a pad always meets its hash by the cycle in which the
next pad of its lane is loaded.

The miss handler sees probe results at S4 and skips the intermediate states
of the logic, so its timing is looser than the logic's. A pad request is
sent to the lane that holds its node, not to the lane recorded at the last
S5. The two agree as long as the hold is in force. A line arrives only while
no walk is active or in the cycle in which the walk ends, because the queued
line is not read before then and an earlier arrival adds states but no
behaviour.

18.3 Decisions Taken From the Models
------------------------------------

The models made the specification decide the following:

* The hold on a walk pass whose node has a pending MAC write is required
  with two lanes. Without it the pipeline model finds a MAC made over a
  rolled-back counter after two walks on one leaf. With one lane the same
  copy passes, because the first MAC write lands before the second leaf
  pass writes.
* The miss handler must wait until the lanes are empty. Without the wait the
  pipeline model finds a stale MAC with two lanes.
* The outstanding-read flag survives a core reset and is cleared only by
  ``node_rst_n``. When a core reset clears it, the message model finds a
  response that no read expects.
* A memory controller reset alone loses accepted write-backs, which the
  message model shows as a written node with no current copy. It is
  therefore asserted only together with ``rst_n``.
* Only the snapshot part of the lane rule needs logic. With it alone no hash
  result is lost and no MAC write misses its write-back register, with one
  lane or two, and with MAC writes behind reads.
* The root pad request must not share a cycle with the child request of the
  level-5 pass, which the request at S5+1 would do.
* Pads can arrive before or after the hash with one lane or two, so a lane
  keeps whichever comes first.

19. Verification
================

19.1 Testbench
--------------

The top-level testbench is self-checking and follows this specification and
"Todi-ITDB Ports and Registers". It models the drain source, the line sink,
the memory controller, the keystream engine and an AXI4-Lite master, and it
keeps a scoreboard of every accepted line. The checks below run in every
test and every cycle.

* Lines leave in acceptance order with their address and data, and every
  write to one address inside the region gets the next version, starting
  at 1. Lines outside the region carry version 0.
* ``line_valid`` and ``node_req_valid`` hold their data until taken, and no
  read is issued while one is outstanding.
* No line handshake follows another in the next cycle ("Todi-ITDB Ports and
  Registers", section 3).
* Every write-back above the leaves carries the MAC for the sum of its own
  counters, which is its parent counter.
* No handshake completes and every valid and ready output is low while the
  logic behind the port is in reset (section 3.2).
* ``awready``, ``wready`` and ``arready`` stay low from the cycle after
  their own handshake until the response handshake ("Todi-ITDB Ports and
  Registers", section 6.4).
* After an integrity error no port starts a new transfer, and ``irq`` rises
  only where an error is expected.
* Every reset pulse is at least its minimum length (8 ``clk`` cycles for
  ``rst_n`` and ``node_rst_n``, 4 ``axi_clk`` cycles for ``axi_rst_n``), and
  ``node_rst_n`` is low only while ``rst_n`` is low.

After every flush the testbench walks the tree from the root counters
through its own copy of memory. Every MAC must match its node and parent
counter, every parent counter must equal the sum of the node's counters
above the leaves, and every leaf counter must equal the number of writes to
its line.

The keystream engine answers a request (address A, counter C) four cycles
later with the pad below, where ``s`` is one step of splitmix64 (0x9E3779B97F4A7C15
added modulo 2^64, then its finalizer).

  pad = s(s({30'b0, A} xor 0x5DEECE66D) xor {8'b0, C})

Each round is a bijection of 64 bits, so a change in any of the 34 address
bits or the 56 counter bits changes the pad. The Python reference model uses
the same function, and it checks this for every bit in its self-test. The
known-answer files in ``tests/cases`` are written from it by
``make_vectors.py`` and ``gen_hash_vectors.py``, and the testbench compares
its own hash, pad and MAC with them at the start of every run.

19.2 Tests
----------

The sign-off command runs the twelve testbench runs of ``design.json`` on
the RTL (``make bench``). The table gives what each run checks beyond the
checks of section 19.1.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Checks
   * - ``+test=workload``
     - Runs of four lines under one leaf with every node cached. Figures
       ``shared_line_interval`` and ``hit_latency``, each against the limit
       of the lane count. From line 64 on, every line leaves exactly 6P
       cycles after the line one walk ahead of it (P = 8 /
       ``NUM_MULTIPLIERS``). Eight isolated hitting lines leave exactly 8
       cycles after acceptance. One with a drain write in every cycle behind
       it leaves after at most 9, and ``drain_ready`` is low in exactly as
       many of its next 8 cycles as it was delayed. No node is read.
   * - ``+test=unshared``
     - One line per leaf with every node cached. Figure
       ``unshared_line_interval`` against its limit, and from line 32 on
       every line leaves exactly 6P cycles after the one before it.
   * - ``+test=misses``
     - A walk in a fresh tree reads nothing and its line leaves exactly 81
       cycles after acceptance (probes to the root, six installs without a
       read, the resumed leaf pass), with one lane or two. Misses at every
       level with dirty victims, each written back once and read back
       once. Two leaves under one missing parent read it once. Level-4 and
       level-5 set pressure. A flush behind a walk at 128 start offsets.
   * - ``+test=walk_order``
     - Walks stopped at levels 0 to 4 with hitting lines and lines outside
       the region behind them, repeated slots of one leaf, two stopped walks
       under back-pressure, and the limit of 33 lines with ``line_ready``
       held low. Four lines of one leaf accepted in cycles 0 to 3 on an
       idle block make two walks (section 11.2). Groups of three lines
       accepted behind a walk make one walk each, with the first line of a
       group at every one of the 32 entries. A walk counts as its six pad
       requests. With the line port held, a group's first entry is reused
       by a new group while a versioned member still waits in the buffer,
       with that member at every entry, and the member keeps its version.
       Then, after a core reset, the line-rate test (``+test=line_rate``
       alone): in eight rounds four hitting lines wait behind a held line
       port for 280 to 332 cycles, so that the line out register and E1
       both hold a line, and ``line_ready`` then rises and stays high. All
       four lines leave, at least two cycles apart.
   * - ``+test=region``
     - Lines outside the region, ``REGION_ERROR`` and its W1C with strobes,
       the region edges, lines behind a miss, a clear against a set at 15
       offsets, and the bit across an AXI reset and a core reset.
   * - ``+test=tamper``
     - A counter, the top byte and the MAC altered in memory at levels 2, 0
       and 4. ``INTEGRITY_ERROR``, ``ERROR_ADDR``, ``irq`` and the stopped
       ports, a line already waiting at the output, an AXI reset that keeps
       the error and a core reset that clears it.
   * - ``+test=axi``
     - Reset values, DECERR and SLVERR rules, protection, strobes, the three
       orders of AW and W, a read and a write in one cycle, key and region
       writes after the start, and resets between staging and ``ENABLE``.
       Then the staging-write race (``+test=staging_race`` alone):
       ``CTRL`` = 0 in ``axi_clk`` cycle t0, the first line inside the
       region offered for acceptance in ``clk`` cycle 2t0 to 2t0+8, and a
       write of ``TREE_BASE``, ``KEY_HI`` or ``KEY_LO`` with its handshakes
       in ``axi_clk`` cycle t0+3 to t0+5, each of the 81 cases after a core
       reset. A write answered OKAY must be in use after the next
       ``ENABLE`` rise (node addresses and MACs), and one answered SLVERR
       must leave the old value in use. With no line accepted, the write
       must be answered OKAY.
   * - ``+test=reset_mid``
     - Each reset alone in random traffic under back-pressure (section 19.3).
   * - ``+test=reset_min``
     - Every reset and combination at its minimum length across a transfer
       between the clocks (section 19.3).
   * - ``+test=node_reset``
     - Node reads outstanding across resets, and the first accesses after a
       core reset (section 19.3).
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random traffic with repeated addresses and lines outside the region
       under back-pressure, and ``ENABLE`` set again during a flush.

Four more checks run outside the sign-off command. Each exits with an error
when its check fails, and each was seen to fail once on a bad input, as the
table says.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Checks
     - Seen to fail
   * - ``make two-lane``
     - ``NUM_MULTIPLIERS`` = 2 with the workload and unshared runs shortened
       (``+short``), the misses, line_rate and staging_race runs, figures
       against 8, 24 and 8 cycles
     - With ``SHARED_LIMIT=5``
   * - ``make pad-fault``
     - ``+test=workload +short`` passes, and with ``+pad_fault_bit=50``,
       which answers every pad request as if counter bit 50 were inverted,
       it must end in BENCH FAIL
     - With the earlier pad, which dropped counter bits 30 to 55
   * - ``make reset-random``
     - ``+test=reset_min``, ``+test=reset_mid`` and ``+test=node_reset``
       from an all-ones start and three random starts
     - With ``EXTRA_ARGS=+pad_fault_bit=50``
   * - ``model/todi_model.py --self-test``
     - Field identities, known products, addressing, sealing and checking,
       a flushed tree, and every address and counter bit in the pad
     - With the earlier pad (26 counter bits reported)

19.3 Reset Tests
----------------

The reset tests are listed below against the cases that the requirements
name. ``node_rst_n`` is asserted only together with ``rst_n`` (section 13),
so it is tested in that combination.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Run and check
   * - Each reset in traffic
     - ``+test=reset_mid`` resets the core alone (8 to 14 cycles) and the
       register side alone in random traffic with back-pressure, delivers a
       line that waits at the output in the cycle after ``rst_n`` falls, and
       lets an AXI reset alone drain the buffer and idle with its tree.
       ``+test=reset_min`` resets ``rst_n`` with ``node_rst_n``, and all
       three, in the same traffic.
   * - First access after each reset
     - After every reset that includes ``axi_rst_n``, AW, W and AR complete
       in the first ``axi_clk`` cycle out of it (``+test=reset_mid``,
       ``+test=reset_min``). After ``rst_n`` alone a late node response is
       taken in the first cycle out of reset, and a ``KEY_HI`` write whose
       handshake falls on the first ``axi_clk`` edge out of it is taken
       (``+test=node_reset``). The same ``KEY_HI`` sweep runs with
       ``node_rst_n``. No node transfer can follow ``rst_n`` with
       ``node_rst_n`` in its first cycle, because the tree restarts empty
       and a new key must first be written.
   * - Minimum length, alone
     - ``+test=reset_min``, ``rst_n`` for 8 ``clk`` cycles and ``axi_rst_n``
       for 4 ``axi_clk`` cycles. The run fails unless each pin was applied
       at exactly its minimum.
   * - Minimum length, together
     - ``+test=reset_min`` with ``rst_n`` and ``axi_rst_n``, ``rst_n`` and
       ``node_rst_n``, and all three, and the power-on reset of all three
       at 8 cycles. ``+test=node_reset`` with all three at 8 cycles and a
       read outstanding.
   * - Random start state
     - ``make reset-random`` runs the three reset runs from an all-ones
       start and three random starts of every flop and memory.
   * - Each cycle of a transfer between the clocks
     - ``+test=reset_min`` places a ``CTRL`` write (into the core) and a
       ``STATUS`` read (out of it) with both handshakes on one ``axi_clk``
       edge, and samples the reset pins low first in each cycle from four
       before that edge to three after it, for each of the five
       combinations. A ``CTRL`` write that executes while the register side
       sees the core reset must be refused, and one that executes after it
       must be taken.

Section 7 of "Todi-ITDB Ports and Registers" does not fix the answer to a
``CTRL``, ``KEY_LO`` or ``KEY_HI`` write whose handshake falls in the last
``axi_clk`` cycle of the core reset and which executes after it. The
testbench accepts either answer there, as long as the write takes effect
exactly when it is answered OKAY. The logic takes such a write.

19.4 Coverage
-------------

All twelve runs together cover 100% of the RTL's lines (1,009 of 1,009) and
99.1% of its branches (444 of 448) under ``make bench`` with one lane. No
line or branch is excluded. The four branches that are not reached are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Branch
     - Reason
   * - ``update_unit``, else of ``if (!halt)`` in ``STATE_CHECK``
     - ``halt`` is ``INTEGRITY_ERROR`` or ``STATE_FAILED``. The error is set
       only in the cycle after the handler enters ``STATE_FAILED``, which
       it leaves only by a core reset that clears both. ``halt`` therefore
       never holds in ``STATE_CHECK``.
   * - ``update_unit``, else of ``if (install_grant)`` in ``STATE_INSTALL``
     - The install loses its slot only to ``halt`` (as above) or to an S5
       counter write. While the handler runs, the stopped walk issues no
       pass and no new walk starts, and the handler's own victim probe has
       left S5 when the install is requested, so no counter write can meet
       it.
   * - ``update_unit``, lane 1 arms of the root and child pad destinations
     - With one lane every pass is in lane 0. With two lanes every other
       walk pass is in lane 1, so ``make two-lane`` takes both arms, and a
       pad sent to the wrong lane fails its MAC check there.

19.5 Mutants
------------

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic (``make bench``). The benches catch 28 of the 30, with two
more proved equivalent by the command and one set aside by its rule, and 19
of the 20. The mutants that need a word are given below.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Verdict
   * - 18
     - ``probe_level != 3'd6`` stuck at 1 in the request load of
       ``update_unit``
     - Caught by ``+test=misses``. The handler issues a spare probe when it
       reaches the root, which only moves the cold walk's line two cycles
       earlier (79 cycles instead of 81), so it is caught by the exact
       latency of the cold walk.
   * - 100
     - ``read_pending`` stuck at 1 in ``rvalid_next`` of ``axi_regs``
       (control)
     - Caught by ``+test=region``, the first run tried, because
       ``s_axi_rvalid`` rises before an AR is accepted.
   * - 6
     - The ``ERROR_ADDR_HI`` case item of the AXI read mux compares with the
       offset of ``ERROR_ADDR_LO``, which reaches only read data bits 14:13
     - Survives, equivalent at the ports. For ``ERROR_ADDR_HI`` the core
       word is ``{30'b0, error_address[33:32]}``, whose bits 14:13 are 0,
       as is the default. The core registers the word for the select of the
       accepted AR at the next ``clk`` edge and the AXI side takes it one
       ``axi_clk`` cycle after the handshake, so the word always belongs
       to the register read. An unmapped or denied read returns 0 in both.
   * - 29
     - ``request_load_level[2]`` stuck at 0 in the level-1 offset compare of
       ``update_unit``, so a level-5 pass carries offset
       ``0x40000 + I_5`` into the hold compare
     - Survives, not visible at the ports of the one-lane block on which
       mutants are drawn. The offset feeds only the hold of section 7. A
       level-5 pass would be held falsely only by a pending MAC write of a
       level-1 node with index I_5, and it loses the hold on its own
       level-5 node. Neither can be pending when it issues. With one lane
       the passes of a walk are 8 cycles apart, so the level-1 MAC write
       (by S5+15 of its pass) lands before the level-5 pass issues 32
       cycles after the level-1 pass. A parked level-1 result gets its pad
       from the resumed level-2 pass and is written before the three
       passes that follow it. The previous walk's level-5 MAC write lands
       long before the next level-5 pass, because one walk is in flight at
       a time. With two lanes the level-5 pass issues 16 cycles after the
       level-1 pass, so for leaves 0 to 7 the mutant could delay it.
   * - 98
     - The reset of ``s4_valid`` in ``counter_cache`` lost (control)
     - Survives, not visible at the ports. ``s4_valid`` then takes
       ``s3_valid``, which is itself reset, so it can differ only in the
       first cycle of a reset. ``s5_valid`` and ``version_valid`` are reset
       in that cycle, and the S5 data that it may load is used only behind
       ``s5_valid``. A reset of the logic lasts at least 8 cycles, so every
       trace is gone when it ends. Only a reset of one cycle, below the
       minimum, would show it.

Mutants 5 (``~stopped`` in ``node_rsp_ready``) and 20 (``snap_busy`` in the
last-feed term of lane 0) are proved equivalent by the command, and mutant
10 (``~scan_en`` in a macro enable) is set aside by its rule for scan mode.
Mutants 7 (an operand bit of a partial product in ``gf64_mul``) and 26 (the
parked valid bit) are caught by ``+test=region``, by a wrong MAC and by a
flush that never ends.

A second draw (``--seed 2``) was run to review the testbench. Its first
result, 24 of 30 and 19 of 20, led to the ready rule of section 19.1 and the
three group tests of ``+test=walk_order``. They catch a lost ``wready``
hold, a line that joins a group in the cycle in which it is taken, a lost
youngest-group flag of one entry and a versioned entry counted as a member,
and the draw now gives 27 of 30 and 20 of 20. Its three survivors change
nothing at the ports. One inverts the clock of
a line macro, which the logic never reads in two consecutive cycles. One
loses bit 6 of the held read address after the read data has been taken.
One moves the reset of one LRU bit to another set, and an LRU bit is read
only after two installs in its set, each of which writes it.

19.6 What Is Not Run Here
-------------------------

The testbench on the synthesized and routed netlists (gatesim of the
sign-off command) needs the one-lane netlists and runs under
``make signoff``. The four-state reset check (``make xcheck``) runs on the
RTL. The shortened two-lane runs check the rates and the miss paths of two
lanes, and the other nine runs are made with one lane only.

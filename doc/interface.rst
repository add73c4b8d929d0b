=============================
Todi-ITDB Ports and Registers
=============================

1. Ports
========

All ports are on the top module ``todi_itdb``. Every valid and ready output
comes straight from a flop, and every output data bus comes from flops.
Budgets are the external input or output delay in ``func`` mode, within the
1.25 ns ``clk`` period or the 2.5 ns ``axi_clk`` period. In ``shift`` mode
every port has 4.0 ns both ways at 10 ns.

The ports are listed in the table below. The reverse handshake signals of the
drain and line ports take the budget of their port.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 12 14 24

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - Core clock, 800 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     -
     - Register clock, 400 MHz, edges on ``clk`` edges
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - 0.5 in
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - south
     - 1.0 in
     - Register-side reset, active low
   * - ``node_rst_n``
     - in
     - 1
     - ``clk``
     - east (north band)
     - 0.55 in
     - Memory controller reset, active low
   * - ``drain_valid``
     - in
     - 1
     - ``clk``
     - west
     - 0.5 in
     - Line offered
   * - ``drain_data``
     - in
     - 512
     - ``clk``
     - west
     - 0.5 in
     - Line data
   * - ``drain_addr``
     - in
     - 40
     - ``clk``
     - west
     - 0.5 in
     - Line byte address
   * - ``drain_ready``
     - out
     - 1
     - ``clk``
     - west
     - 0.5 out
     - Line accepted when valid and ready
   * - ``line_valid``
     - out
     - 1
     - ``clk``
     - east (south band)
     - 0.625 out
     - Versioned line offered
   * - ``line_data``
     - out
     - 512
     - ``clk``
     - east
     - 0.625 out
     - Line data, unchanged
   * - ``line_addr``
     - out
     - 40
     - ``clk``
     - east
     - 0.625 out
     - Line address, unchanged
   * - ``line_version``
     - out
     - 56
     - ``clk``
     - east
     - 0.625 out
     - Version (0 outside the region)
   * - ``line_ready``
     - in
     - 1
     - ``clk``
     - east
     - 0.625 in
     - Encryption engine takes the line
   * - ``node_req_valid``
     - out
     - 1
     - ``clk``
     - east (north band)
     - 0.6 out
     - Node request offered
   * - ``node_req_write``
     - out
     - 1
     - ``clk``
     - east
     - 0.6 out
     - 1 for a write-back, 0 for a read
   * - ``node_req_addr``
     - out
     - 34
     - ``clk``
     - east
     - 0.6 out
     - Node block address (byte address bits 39:6)
   * - ``node_req_data``
     - out
     - 512
     - ``clk``
     - east
     - 0.6 out
     - Node for a write-back, 0 for a read
   * - ``node_req_ready``
     - in
     - 1
     - ``clk``
     - east
     - 0.55 in
     - Memory controller takes the request
   * - ``node_rsp_valid``
     - in
     - 1
     - ``clk``
     - east
     - 0.55 in
     - Read response offered
   * - ``node_rsp_data``
     - in
     - 512
     - ``clk``
     - east
     - 0.55 in
     - Node read from memory
   * - ``node_rsp_ready``
     - out
     - 1
     - ``clk``
     - east
     - 0.6 out
     - Block takes the response
   * - ``ks_req_valid``
     - out
     - 1
     - ``clk``
     - north
     - 0.56 out
     - Pad request, no handshake
   * - ``ks_req_addr``
     - out
     - 34
     - ``clk``
     - north
     - 0.56 out
     - Node block address
   * - ``ks_req_counter``
     - out
     - 56
     - ``clk``
     - north
     - 0.56 out
     - Parent counter of the node
   * - ``ks_pad``
     - in
     - 64
     - ``clk``
     - north
     - 0.6 in
     - Pad of the request four cycles earlier
   * - ``s_axi_aw*``
     - both
     - 17
     - ``axi_clk``
     - south
     - 1.0
     - ``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``
   * - ``s_axi_w*``
     - both
     - 38
     - ``axi_clk``
     - south
     - 1.0
     - ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   * - ``s_axi_b*``
     - both
     - 4
     - ``axi_clk``
     - south
     - 1.0
     - ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``s_axi_ar*``
     - both
     - 17
     - ``axi_clk``
     - south
     - 1.0
     - ``arvalid``, ``arready``, ``araddr[11:0]``, ``arprot[2:0]``
   * - ``s_axi_r*``
     - both
     - 36
     - ``axi_clk``
     - south
     - 1.0
     - ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - south
     - 1.0 out
     - Copy of ``INTEGRITY_ERROR``
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 0.625 in
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - 0.625 in
     - Chain inputs, bit 15 on ``axi_clk``, the rest on ``clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - 0.625 out
     - Chain outputs, bit 15 on ``axi_clk``, the rest on ``clk``

2. Handshakes
=============

A transfer on a valid/ready port completes at a rising edge where both are
high. Once asserted, ``line_valid`` and ``node_req_valid`` stay asserted
with unchanged data until the transfer completes, also through an integrity
error. Only a core reset withdraws them. The keystream port has no
handshake.

After an integrity error no new transfer starts on any ``clk`` port until a
core reset, from the cycles given here. ``ks_req_valid`` is low from the
first cycle in which ``INTEGRITY_ERROR`` reads 1. From the second cycle in
which ``INTEGRITY_ERROR`` reads 1, ``drain_ready`` and ``node_rsp_ready``
are low, no new line is offered on the line port and no new node request is
made, and a line may still be accepted in the first. A line or node request
that is already offered stays offered until it is taken.

3. Drain and Line Ports
=======================

``drain_ready`` is a registered output. Its next state is 1 when all of the
following hold in the current cycle:

* the core accepts lines (``accept_enable``), which needs the core out of
  reset, ``ENABLE`` seen by the core, the key powers ready, ``KEY_VALID``
  set, no integrity error and a cycle other than the key-load cycle,
* the output read has not lost the line macros to a drain write in this
  cycle (section 8),
* the number C of valid entries plus the input register is at most 29 when a
  line is accepted in this cycle, or at most 30 otherwise.

``drain_ready`` is low from the fourth ``clk`` cycle after the ``axi_clk``
edge at which ``ENABLE`` falls (the end of cycle t+1 of a ``CTRL`` write, or
of cycle n+2 of ``axi_rst_n``), so a line can still be accepted in the three
``clk`` cycles before.

A line that leaves in the same cycle is not counted as free, so at most 31
lines are held in the entries and the input register. Two more can sit in
the output stages (E1 and the line out register), so with ``line_ready``
held low the block accepts exactly 33 lines before ``drain_ready`` stays low.
``drain_ready`` does not depend on ``line_ready``.

Lines leave on the line port in acceptance order, with address and data
unchanged. A line inside the region carries its version, and a line outside
carries version 0. ``line_valid`` and its data hold while ``line_ready`` is
low. The line port carries at most one line every two cycles.

4. Node Port
============

A request is a read (``node_req_write`` = 0, data 0) or a write-back of a
whole node. At most one read is outstanding, and the block does not issue a
read while one is outstanding. Responses answer reads only, in request
order, and carry the whole node. ``node_rsp_ready`` is high while a read is
outstanding, the core logic is out of reset and no integrity error is set,
and it may stay high for many cycles before the response comes. A response
to a read issued before a core reset is accepted and dropped.

5. Keystream Port
=================

A request (``ks_req_valid`` with address and counter) is presented for one
cycle. At most one request is made per cycle. ``ks_pad`` is sampled exactly
four cycles after each request, and it is ignored in every other cycle. The
address is the node's block address and the counter is the node's parent
counter after its increment, or the parent counter as stored for a fill
check. Bits [63:56] of ``ks_pad`` are not used.

6. Registers
============

6.1 Map
-------

The registers sit in the ``axi_clk`` domain at 32-bit aligned offsets of the
12-bit address space. Core state is held in the ``clk`` domain, cleared only
by ``rst_n``, and read through. The map is given in the table below, with
the values after both resets.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 42 14

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``ENABLE``
     - 0
   * - 0x004
     - ``STATUS``
     - RO, W1C on [4]
     - [0] ``IDLE``, [1] ``STARTED``, [2] ``KEY_VALID``,
       [3] ``INTEGRITY_ERROR``, [4] ``REGION_ERROR``, [5] ``KEY_STAGED``,
       [6] ``READY``
     - 0x01
   * - 0x008
     - ``ERROR_ADDR_LO``
     - RO
     - Node block address [31:0] of the first failed check
     - 0
   * - 0x00C
     - ``ERROR_ADDR_HI``
     - RO
     - [1:0] node block address [33:32]
     - 0
   * - 0x010
     - ``KEY_LO``
     - WO, reads 0
     - Key [31:0]
     - 0
   * - 0x014
     - ``KEY_HI``
     - WO, reads 0
     - Key [63:32], a write sets ``KEY_STAGED``
     - 0
   * - 0x018
     - ``PROT_BASE``
     - RW
     - [12:0] region byte address [39:27]
     - 0
   * - 0x01C
     - ``TREE_BASE``
     - RW
     - [14:0] tree byte address [39:25]
     - 0
   * - 0x040 + 8n
     - ``ROOT_n_LO`` (n = 0 to 7)
     - RO
     - Root counter n [31:0]
     - 0
   * - 0x044 + 8n
     - ``ROOT_n_HI`` (n = 0 to 7)
     - RO
     - [23:0] root counter n [55:32]
     - 0

Unlisted bits read 0. ``IDLE`` reads 1 when no line is buffered, in the
output stages or offered on the line port, nothing is pending and no line is
dirty, and 0 while the core is in reset. ``READY`` means the key powers are
valid. ``ROOT_n``, ``ERROR_ADDR`` and ``STATUS`` bits 0 to 4 and 6 are core
state. ``PROT_BASE`` and ``TREE_BASE`` read the staging registers, not the
shadows in use, so after a reset of the register side alone they read 0
while the core keeps its shadows.

6.2 Enable and Key
------------------

``KEY_STAGED`` is set by a write of ``KEY_HI`` with any strobe set. It is
cleared by ``axi_rst_n`` and held at 0 while the core is in reset. A write
of ``CTRL.ENABLE`` = 1 is refused unless ``KEY_STAGED`` or ``KEY_VALID`` is
1. When the core sees ``ENABLE`` rise while ``STARTED`` is 0 and
``KEY_STAGED`` is 1, it copies ``KEY``, ``PROT_BASE`` and ``TREE_BASE`` into
its shadows, sets ``KEY_VALID`` and computes the key powers. A rise without
a staged key keeps the shadows. ``STARTED`` is set two ``clk`` cycles after
the drain port accepts the first line inside the region, ahead of that
line's walk.

The staging registers can be written only while ``ENABLE`` is 0 and
``STARTED`` is 0, so they are stable at every rise that loads them. A line
that the drain port accepts after ``ENABLE`` falls (section 3) has set
``STARTED`` before the first staging write after the fall is answered.

6.3 Responses
-------------

Every access gets OKAY unless a case below applies. The cases are checked in
the order of the table, and the first that applies gives the response.
Refused writes change nothing, and refused reads return data 0. Reads are
subject to the first two cases only.

.. list-table::
   :header-rows: 1
   :widths: 66 16

   * - Case
     - Response
   * - ``AxPROT[0]`` = 0 (unprivileged) or ``AxPROT[1]`` = 1 (non-secure),
       at any offset (``AxPROT[2]`` is not used)
     - SLVERR
   * - Offset outside 0x000 to 0x01C and 0x040 to 0x07C, or not a multiple
       of 4
     - DECERR
   * - Write of ``ERROR_ADDR_LO``, ``ERROR_ADDR_HI`` or ``ROOT_n``
     - SLVERR
   * - Write of ``KEY_LO``, ``KEY_HI``, ``PROT_BASE`` or ``TREE_BASE`` while
       ``ENABLE`` = 1 or ``STARTED`` = 1
     - SLVERR
   * - Write of ``CTRL``, ``KEY_LO`` or ``KEY_HI`` while the core is in reset,
       whatever the data
     - SLVERR
   * - Write of ``CTRL`` with ``wstrb[0]`` = 1 and ``wdata[0]`` = 1 while
       ``KEY_STAGED`` = 0 and ``KEY_VALID`` = 0
     - SLVERR

A field is written only where its byte strobe is 1. A write of ``STATUS`` is
OKAY, and it clears ``REGION_ERROR`` when both ``wstrb[0]`` and ``wdata[4]``
are set. Reads of ``KEY_LO`` and ``KEY_HI`` are OKAY with data 0. Writes of
``PROT_BASE`` and ``TREE_BASE`` during a core reset are accepted.

6.4 Channel Timing
------------------

One write and one read are handled at a time, and they are served
independently. ``awready``, ``wready`` and ``arready`` are registered. AW
and W may arrive in either order. The timing in ``axi_clk`` cycles is given
in the table, with t the cycle of the later of the AW and W handshakes and r
the cycle of the AR handshake.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - Write takes effect
     - End of cycle t+1
   * - ``bvalid`` with ``bresp``
     - From t+2 until its handshake
   * - ``awready``, ``wready``
     - Low from the cycle after their own handshake, high again in the cycle
       after the B handshake
   * - Read data taken
     - End of cycle r+1
   * - ``rvalid`` with ``rdata`` and ``rresp``
     - From r+2 until its handshake
   * - ``arready``
     - Low from r+1, high again in the cycle after the R handshake

Each channel therefore carries at most one access every three cycles. A read
returns the old value of a register that a write changes unless its AR
handshake is later than cycle t of that write. Core state (``STATUS`` bits
0 to 4 and 6, ``ERROR_ADDR``, ``ROOT_n``) is registered in the ``clk``
domain at the ``clk`` edge in the middle of cycle r+1.

6.5 Status Bits
---------------

``REGION_ERROR`` is set at the end of the cycle after a line outside the
region is accepted. A clear by a ``STATUS`` write is seen by the core during
the two ``clk`` cycles of the ``axi_clk`` cycle after the write takes effect,
and it acts once, at the end of the first of them. A set at that same edge
wins, and a set at the next edge is kept. ``REGION_ERROR`` is also cleared by
``rst_n``.

``INTEGRITY_ERROR`` and ``ERROR_ADDR`` are cleared only by ``rst_n``, and
``ERROR_ADDR`` keeps the first failed address. ``irq`` is a registered copy
of ``INTEGRITY_ERROR``, taken at every ``axi_clk`` edge, and is low while the
register logic is in reset.

7. Resets
=========

7.1 Reset Timing
----------------

A reset pin is sampled at the rising edges of its own clock. Let cycle n end
with the first low sample of the pin and cycle m with the last, so the pin
is first seen high at the end of cycle m+1. The ports then behave as given
in the table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - Cycles
     - Logic
     - Valid and ready outputs
     - Transfers
   * - up to n+1
     - normal
     - normal
     - complete and are served
   * - n+2 to m+2
     - in reset
     - low
     - none
   * - from m+3
     - normal
     - normal, AXI readies high
     - the first can complete in cycle m+3

The logic is in reset for as many cycles as the pin was sampled low, shifted
by two cycles, and the ports are low in exactly those cycles. A handshake in
the first cycle after the pin falls (cycle n+1) completes and is served. The
first transfer after a reset can complete two cycles after the cycle in
which the pin is released. For ``axi_rst_n`` the cycles are ``axi_clk``
cycles. For ``rst_n`` the ports are ``drain_ready``, ``line_valid``,
``node_req_valid``, ``node_rsp_ready`` and ``ks_req_valid``. For
``axi_rst_n`` they are ``awready``, ``wready``, ``arready``, ``bvalid`` and
``rvalid``, and ``irq`` is low from cycle n+2 to cycle m+3. For
``axi_rst_n``, a write whose later address or data handshake is in cycle t
takes effect only if t <= n, and a response that falls due from cycle n+2 on
is not given. ``node_rst_n`` resets only the outstanding-read flag, in
cycles n+2 to m+2 of its own samples.

The register side sees the core reset as the core logic's own reset level
(cycles n+2 to m+2 of ``rst_n``), sampled at its ``axi_clk`` edges. While it
is seen, ``CTRL.ENABLE`` and ``KEY_STAGED`` are held at 0, and writes of
``CTRL``, ``KEY_LO`` and ``KEY_HI`` are refused (section 6.3). Core state
read through the register side keeps its old value in cycle n+2 and reads
its reset value from n+3, and ``IDLE`` reads 0 from n+2 to m+3.

7.2 Minimum Lengths
-------------------

The minimum low times are given below. Eight ``clk`` cycles of core reset
are seen by the register side at four ``axi_clk`` edges at least.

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

Every test that resets the core from a random start state must assert
``node_rst_n`` with ``rst_n``, because the memory controller model starts
from a random state too. Without it the outstanding-read flag can start at 1,
and the first read that a miss needs is then never issued.

8. Requests That Meet
=====================

Where two requests can meet on one address or resource, the outcome is fixed
as given in the table below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two lines to one address inside the region
     - They fall into different groups, get consecutive versions in
       acceptance order and leave in acceptance order.
   * - Lines of one leaf
     - A line joins the youngest open group of its leaf if its slot is free
       there, else it opens a new group. All leave in acceptance order.
   * - Line of a leaf whose group is being taken
     - The group closes in the cycle of ``group_take`` (S3 of its leaf pass).
       A line whose CAM compare is in an earlier cycle joins it, and a later
       one opens a new group. On an idle block a second line accepted one
       cycle after the first joins, and one accepted two cycles after opens
       a new group.
   * - Lines outside the region, among others or with one address
     - Version 0, no update, ``REGION_ERROR`` set. They leave in acceptance
       order with every other line, behind a line that waits on a miss.
   * - Drain write and output read on the line macros in one cycle
     - The drain write wins. In the next cycle the read wins, the input
       register holds its line and ``drain_ready`` is low. A hitting line is
       delayed by at most one cycle, so on an otherwise idle block it leaves
       at most 9 cycles after acceptance.
   * - Entry reused while versions of its old group are still being written
     - The new line gets no old version, because versions are written only
       from the member set latched when the group was taken.
   * - Pass read against a counter write, install or MAC write
     - One macro operation per cycle, in the order S5 write, install, read,
       MAC write. A pass on a node with a pending MAC write waits for that
       write.
   * - ``ENABLE`` set again during a flush sweep
     - Lines are accepted and grouped, and their walks start once the sweep
       has written back every dirty line.
   * - Node read against a write-back of the same node
     - Requests leave in issue order, one at a time, and the memory
       controller keeps acceptance order for one address, so the read
       returns the written node. A present node is never read.
   * - Two reads of one node
     - Never issued. At most one read is outstanding.
   * - Response with no read of the current handler
     - Accepted and dropped (a read from before a core reset).
   * - Pad alignment
     - ``ks_pad`` in cycle c+4 belongs to the request of cycle c. Pads in
       other cycles are ignored.
   * - AXI read and write in one cycle
     - Served independently. The read returns the value before the write.
   * - ``AxPROT`` not privileged secure, at an unmapped offset
     - SLVERR (protection is checked first), no effect, read data 0.
   * - ``wstrb``
     - Bytes with strobe 0 keep their value in ``CTRL``, ``KEY_LO``,
       ``KEY_HI``, ``PROT_BASE``, ``TREE_BASE`` and the W1C bit of
       ``STATUS``. A ``CTRL`` write with ``wstrb[0]`` = 0 is OKAY and leaves
       ``ENABLE`` as it is. A ``KEY_HI`` write with every strobe 0 is OKAY
       and leaves ``KEY_STAGED`` as it is.
   * - Key or region write while ``ENABLE`` = 1 or ``STARTED`` = 1
     - SLVERR, no effect. A write answered OKAY is taken at the next
       ``ENABLE`` rise.
   * - ``REGION_ERROR`` set and cleared at one ``clk`` edge
     - The set wins.
   * - Integrity error while a line or node request is offered
     - The offered line or request stays valid until it is taken. Nothing
       new is offered.
   * - ``rst_n`` during a drain or line transfer
     - A handshake in cycle n+1 completes. From cycle n+2 a line not yet
       accepted stays with the sender, accepted lines are dropped, and
       ``line_valid`` falls.
   * - ``rst_n`` during a node transfer
     - A request not yet accepted is withdrawn. A read already accepted is
       answered later, and its response is dropped.
   * - ``axi_rst_n`` during an AXI transfer
     - The transfer is lost with no response. The master must be reset with
       the register side.
   * - ``rst_n`` during an AXI write of ``CTRL``, ``KEY_LO`` or ``KEY_HI``
     - SLVERR, no effect, while the register side sees the core reset.
       ``ENABLE`` and ``KEY_STAGED`` are 0 until it ends.
   * - ``rst_n`` and ``axi_rst_n`` together
     - Both domains reset as in section 7.
   * - ``rst_n`` and ``node_rst_n`` together
     - As a core reset, and the outstanding-read flag clears.

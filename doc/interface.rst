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
     - 4.0 in (shift)
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - 4.0 in (shift)
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - 4.0 out (shift)
     - Chain outputs

2. Handshakes and Resets
========================

A transfer on a valid/ready port completes at a rising edge where both are
high. The block never withdraws ``line_valid`` or ``node_req_valid`` and
never changes the data behind them until the transfer completes, except at a
reset or an integrity error. The keystream port has no handshake.

Section 3 of the specification gives the reset timing. While the logic
behind a port is in reset, the port's valid and ready outputs are low and no
transfer completes there. The first transfer after a reset can complete at
the second rising edge after the first high sample of the pin. After an
integrity error every valid and ready output of the ``clk`` domain stays low
until a core reset, and lines and requests that had not completed are
discarded.

3. Drain and Line Ports
=======================

``drain_ready`` is a registered output. It is 1 when the core is out of
reset, ``ENABLE`` is seen by the core, the key powers are ready, no
integrity error is set, and at most 30 entries are occupied counting the
input register. It does not depend on ``drain_valid`` or on the output side.

Lines leave on the line port in acceptance order, with address and data
unchanged. A line inside the region carries its version (section 5.3 of the
specification), and a line outside carries version 0. ``line_valid`` and its
data hold while ``line_ready`` is low.

4. Node Port
============

A request is a read (``node_req_write`` = 0, data 0) or a write-back of a
whole node. At most one read is outstanding, and the block does not issue a
read while one is outstanding. Responses answer reads only, in request
order, and carry the whole node. ``node_rsp_ready`` is high while a read is
outstanding and the core is out of reset and not stopped, and it may stay
high for several cycles before the response comes. A response to a read
issued before a core reset is accepted and dropped.

5. Keystream Port
=================

A request (``ks_req_valid`` with address and counter) is presented for one
cycle. At most one request is made per cycle. ``ks_pad`` is sampled exactly
four cycles after each request, and it is ignored in every other cycle. The
address is the node's block address and the counter is the node's parent
counter after its increment, or the parent counter as stored for a fill
check.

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
     - Node block address [31:0] of the failed check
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

Unlisted bits read 0. ``IDLE`` reads 1 after reset because nothing is
buffered or pending. ``READY`` means the key powers are valid. ``ROOT_n``,
``ERROR_ADDR`` and ``STATUS`` bits 0 to 4 and 6 are core state.

6.2 Enable and Key
------------------

``KEY_STAGED`` is set by a write of ``KEY_HI`` and cleared by either reset.
A write of ``CTRL.ENABLE`` = 1 is refused with SLVERR, and ``ENABLE`` stays
0, unless ``KEY_STAGED`` or ``KEY_VALID`` is 1. When the core sees
``ENABLE`` rise while ``STARTED`` is 0 and ``KEY_STAGED`` is 1, it copies
``KEY``, ``PROT_BASE`` and ``TREE_BASE`` into its shadows, sets
``KEY_VALID`` and computes the key powers. ``STARTED`` is set when the first
walk's leaf pass issues. From then on a write of ``KEY_LO``, ``KEY_HI``,
``PROT_BASE`` or ``TREE_BASE`` is refused with SLVERR and has no effect.

6.3 Responses
-------------

Every access gets OKAY unless a case below applies. Refused writes change
nothing, and refused reads return data 0.

.. list-table::
   :header-rows: 1
   :widths: 60 16

   * - Case
     - Response
   * - ``AxPROT[0]`` = 0 (unprivileged) or ``AxPROT[1]`` = 1 (non-secure),
       read or write (``AxPROT[2]`` is free)
     - SLVERR
   * - Offset not mapped, or not a multiple of 4
     - DECERR
   * - Write to a read-only register (``STATUS`` bit 4 aside)
     - SLVERR
   * - Write of ``KEY_LO``, ``KEY_HI``, ``PROT_BASE`` or ``TREE_BASE`` while
       ``STARTED`` = 1
     - SLVERR
   * - Write of ``CTRL``, ``KEY_LO`` or ``KEY_HI`` while the core is in reset
     - SLVERR
   * - Write of ``CTRL`` with ``ENABLE`` = 1 while ``KEY_STAGED`` = 0 and
       ``KEY_VALID`` = 0
     - SLVERR

The cases are checked in the order of the table, and the first that applies
gives the response. ``irq`` is a registered copy of the core's
``INTEGRITY_ERROR`` and falls only with a core reset.

6.4 Channel Rules
-----------------

One write and one read are handled at a time. ``awready``, ``wready`` and
``arready`` are registered. AW and W may arrive in either order, and B
follows both. A read and a write may complete their address handshakes in
the same cycle. They are served independently, and a read of a register that
the write changes returns the old value.

7. Requests That Meet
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
   * - Lines outside the region, among others or with one address
     - Version 0, no update, ``REGION_ERROR`` set. They leave in acceptance
       order with every other line, behind a line that waits on a miss.
   * - Drain write and output read on the line macros in one cycle
     - The drain write wins and the output read moves to the next cycle.
       ``drain_ready`` is not affected.
   * - Pass read against a counter write, install or MAC write
     - One macro operation per cycle, in the order S5 write, install, MAC
       write, read. A pass on a node with an outstanding MAC write waits for
       that write.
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
   * - ``AxPROT`` not privileged secure
     - SLVERR, no effect, read data 0.
   * - ``wstrb``
     - Bytes with strobe 0 keep their value in ``CTRL``, ``KEY_LO``,
       ``KEY_HI``, ``PROT_BASE``, ``TREE_BASE`` and the W1C bit of
       ``STATUS``. ``ENABLE`` changes only with ``wstrb[0]``. A ``KEY_HI``
       write with every strobe 0 leaves ``KEY_STAGED`` as it is.
   * - Key or region write against the first walk
     - Written before the leaf pass that sets ``STARTED``: taken only at the
       next ``ENABLE`` rise. After it: SLVERR.
   * - ``rst_n`` during a drain or line transfer
     - A line not yet accepted stays with the sender. Accepted lines are
       dropped, and ``line_valid`` falls.
   * - ``rst_n`` during a node transfer
     - A request not yet accepted is withdrawn. A read already accepted is
       answered later, and its response is dropped.
   * - ``axi_rst_n`` during an AXI transfer
     - The transfer is lost with no response. The master must be reset with
       the register side.
   * - ``rst_n`` during an AXI write of ``CTRL``, ``KEY_LO`` or ``KEY_HI``
     - SLVERR, no effect. The core reset clears ``ENABLE`` and
       ``KEY_STAGED``, and neither may be set while it lasts.
   * - ``rst_n`` and ``axi_rst_n`` together
     - Both domains reset as in section 3.3 of the specification.
   * - ``rst_n`` and ``node_rst_n`` together
     - As a core reset, and the outstanding-read flag clears.

=======================
Todi-ITDB Design Review
=======================

1. Findings on the Plan
=======================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Every finding below was fixed in the
plan. Testbench runs are named by their plusargs (``+test=NAME``), flow and
check runs by their make target, and flow runs by their entry in the run
table. Section 7 gives the state of every run named here, and a run that has
not been run yet is marked so in the tables.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Leaf A hits and its level-1 node misses. The line leaves with v+1, the
       replayed leaf pass writes v+2, and the next write to the address gets
       v+3.
     - high
     - A miss at level k keeps the passes below k, parks the result of level
       k-1, and resumes the walk at level k.
     - ``+test=misses``, ``+test=walk_order``, ``make model``
   * - 2
     - Two walks miss one ancestor, both read it and both install it, one
       copy stale. A later refill fails its check in normal traffic.
     - high
     - One miss handler, one walk in flight, a probe before each read. A
       present node is never read and never installed twice.
     - ``+test=misses``, ``make model`` (node messages)
   * - 3
     - Joining the oldest open group reorders one leaf's lines: a (x, slot 0)
       opens G1, b (x) opens G2, c (y, same leaf) joins G1, and they leave a,
       c, b.
     - medium
     - A line joins only the youngest open group of its leaf.
     - ``+test=walk_order``
   * - 4
     - Valid and ready outputs gated straight from a reset pin leave 85 ps
       for ``line_valid`` and 150 ps for ``ks_req_valid`` across at least
       270 um.
     - high
     - Each reset is registered in copies beside each edge's port registers,
       and the outputs come from flops (two stages per copy since R1).
     - ``make place`` (run ``place_second``), timing of every reset-gated
       output on the clock-tree database (run ``cts_first``, run record
       "Synthesis: the reset copies merged into one"), ``+test=reset_mid``,
       ``+test=reset_min``. Synthesis merged the copies until d6742e2
       (section 5, finding 5).
   * - 5
     - With one lane, the leaf result waits in the lane for the pad of a
       missing level-1 node whose check needs the same lane, and the walk
       deadlocks.
     - high
     - Parked results leave the lane for a register of their own. Fill
       checks use a lane for eight cycles, from the fill buffer.
     - ``make model`` (one and two lanes), ``+test=misses`` (one lane)
   * - 6
     - A level-3 check fails with level-2 and level-1 responses queued.
       After ``rst_n`` the first new read is paired with stale data and
       fails.
     - high
     - Outstanding reads are tracked across a core reset and their responses
       dropped (flag of C6 and C8).
     - ``+test=node_reset``, ``make model``, ``make model-broken``
   * - 7
     - A zero root is the wrong test for a fresh tree. ``ENABLE`` toggled
       during the first walk takes a new ``TREE_BASE`` mid-walk.
     - medium
     - A core ``STARTED`` flag, set by the first walk and cleared only by
       ``rst_n``. Key and region writes get SLVERR after it.
     - ``+test=axi``
   * - 8
     - ``axi_rst_n`` alone clears the integrity error, its address and
       ``irq`` while the core stays stopped, and loses ``KEY_VALID``.
     - medium
     - Core status lives in the ``clk`` domain and is cleared only by
       ``rst_n``. ``irq`` is registered from the core's bit.
     - ``+test=tamper``, ``+test=region``, ``+test=reset_mid``
   * - 9
     - With the node port pins behind the way-1 macro column, 1,024 data
       nets cross macros that block M1 to M4, over about 914 usable M6
       tracks.
     - medium
     - Node port pins on the east edge of the north band, buses entering the
       channel from its north end.
     - ``make check-floorplan`` (pin sides), placement overflow in
       ``place_second``, global routing overflow of run ``route_third`` (0
       in front of every macro pin edge and along the east edge of the north
       band, ``runs/reports/route_congestion_regions.txt``)
   * - 10
     - Trees matched at SS leave ``axi_clk`` about 19 ps early at FF, and
       about 150 crossing bits miss hold by 15 to 20 ps.
     - medium
     - Trees matched at the fast corner, hold buffers budgeted on those bits.
     - Hold at FF in ``func`` after the clock tree (run ``cts_first``,
       +7.7 ps, with ``axi_clk`` matched to ``clk`` within 4.2 ps at FF, run
       record "Clock trees: axi_clk delay chain at the FF"), the clock
       report of ``make signoff``,
       and the ``slack`` check of the full sign-off run on ``route_third``,
       which missed hold at FF by 21.3 ps on scan inputs. Closed on
       ``route_one_lane`` (sign-off run 4): hold +7.8 ps at FF, ``axi_clk``
       within 5.5 ps of ``clk`` at FF
   * - 11
     - In shift mode the divided ``axi_clk`` is 20 ns, over the 10 ns shift
       period.
     - medium
     - The shift constraints create ``axi_clk`` on its port at 10 ns, in
       phase with ``clk``. The divider is bypassed under test.
     - ``make ci-flow-checks`` (both modes), ``make early``,
       ``make scan-shift-check``

2. Cases Against the Revised Plan
=================================

A second review of the revised plan found the six cases below. Each is
answered by an architecture change of section 3.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 24 24

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - A younger walk overtakes a resumed walk and leaves a node with a wrong
       MAC.
     - high
     - Fixed by C1
     - ``+test=walk_order``, ``make model`` (pass pipeline)
   * - 2
     - Two walks pin both ways of a level-4/5 set and hang the miss handler.
     - high
     - Fixed by C3 (and C1)
     - ``+test=misses``
   * - 3
     - An AXI reset before the first walk makes the block run with a zero
       key.
     - high
     - Fixed by C5
     - ``+test=axi``
   * - 4
     - Interleaved walks overwrite a hash result that still waits for its
       pad.
     - high
     - Fixed by C1
     - ``make model`` (pass pipeline), ``+test=workload``
   * - 5
     - Asserting both resets together loses track of an outstanding node
       read.
     - high
     - Fixed by C6
     - ``+test=node_reset``, ``make model`` (node messages)
   * - 6
     - Two lines to one address outside the protected region may leave in
       the wrong order.
     - medium
     - Fixed by C4
     - ``+test=region``

3. Architecture Changes
=======================

The changes below were made to the plan after the cases of section 2. Each
answers a failing case or has the reason given.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Change
     - Failing case or reason
     - Severity
     - Fix
     - Covered by
   * - C1
     - Cases 1, 2 and 4 all need two walks in flight.
     - high
     - One walk in flight, owning the pass slots from its leaf pass to its
       level-5 pass, also while it is stopped. Under a miss no line
       overtakes it.
     - ``make model``, ``+test=walk_order``, ``+test=workload``,
       ``+test=unshared``
   * - C2
     - With one walk, a second pass on a node with a pending MAC write can
       only come from the next walk, so generation and pin bits are no
       longer needed.
     - medium
     - A pass waits while its node has a pending MAC write. The miss handler
       starts only when the lanes are empty.
     - ``make model``, ``make model-broken`` (the model without the hold
       must fail). The testbench cannot reach the hold at the fixed pass
       spacing.
   * - C3
     - Case 2.
     - high
     - Level 4 in sets 56 to 59 and level 5 in sets 60 to 63, so the eight
       level-5 nodes always fit.
     - ``+test=misses``
   * - C4
     - Case 6.
     - medium
     - The drain buffer is a circular FIFO and only its head leaves. Walks
       run in group opening order.
     - ``+test=region``, ``+test=walk_order``
   * - C5
     - Case 3.
     - high
     - ``KEY_STAGED``, set by a ``KEY_HI`` write and cleared by either reset,
       gates the shadow load and ``ENABLE``.
     - ``+test=axi``
   * - C6
     - Case 5.
     - high
     - Input ``node_rst_n``, asserted only with ``rst_n``, is the only reset
       of the outstanding-read flag.
     - ``+test=node_reset``, ``make model``, ``make model-broken`` (the
       model whose core reset clears the flag must fail)
   * - C7
     - Letting the output read win made ``drain_ready`` depend on the output
       side and held the input register.
     - low
     - A drain write wins over an output read, which moves one cycle later.
       Replaced by R6 (section 4, finding 6).
     - ``+test=workload``
   * - C8
     - The handler waits for each response, so a count is not needed.
     - low
     - At most one node read outstanding, tracked by one flag.
     - ``make model`` (node messages), ``+test=node_reset``

4. Findings on the Revised Plan
===============================

A further review of the plan as revised by C1 to C8 worked the pass
schedule, the resets and the register rules through cycle by cycle, and
reported the fourteen findings below. Each is answered by an item of a
second revision (R1 to R13), which the specification and the RTL follow. The
same review found no fault in the set mapping, the node offsets, the pin
counts per edge, the ``drain_ready`` threshold, the 8-cycle hit latency on
an idle block, the miss handler's order under node-port back-pressure, or
the parked register under a second miss.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a single registered reset, the valid and ready flops fall one
       cycle after the logic enters reset. A line accepted in that cycle is
       cleared from the input register although the sender saw it taken, and
       AXI writes and node responses are lost the same way.
     - high
     - R1. Each reset is registered twice per edge. The logic takes the
       second stage and the valid and ready flops the first, so the ports
       are low in exactly the cycles of logic reset.
     - ``+test=reset_mid``, ``+test=reset_min``, ``+test=node_reset``,
       ``make xcheck``
   * - 2
     - ``ENABLE`` set again during a flush sweep lets a walk update a node
       that the sweep then writes back with its old MAC and marks clean. The
       MAC write does not set dirty, so memory keeps the old MAC and the next
       fill of the node fails its check.
     - high
     - R2. Once begun, the sweep runs until no line is dirty, and walks wait
       for it while lines are accepted. A MAC write also sets the dirty bit.
     - ``+test=random`` (``ENABLE`` cleared and set again during a flush,
       tree check after the final flush), ``+test=reset_mid``
   * - 3
     - With MAC writes ahead of reads, each MAC write falls on a read slot
       and pushes later passes back. Back-to-back walks take 25.5 cycles
       instead of 24 with two lanes, and 51 instead of 48 with one.
     - medium
     - R3. Reads go ahead of MAC writes, which take the two free cycles of
       every four.
     - ``+test=unshared`` and ``+test=workload`` with one lane,
       ``make two-lane`` with two
   * - 4
     - The level-5 pad, requested in the cycle after its S5, arrives one
       cycle behind the level-3 pad of the same lane. A lane that forms its
       MAC only when the write is granted then uses the wrong pad and stores
       a wrong MAC.
     - medium
     - R4. The level-5 pad is requested at S5+4, and a lane forms its MAC as
       soon as H and the pad are both present.
     - ``+test=workload``, ``+test=unshared``, ``+test=random`` (every MAC
       checked after each flush)
   * - 5
     - Read literally, the lane-free rule makes pass 2 wait for the MAC
       write of pass 0, so a two-lane walk takes 40 to 48 cycles instead of
       24.
     - medium
     - R5. The snapshot register must be free at S5 and the earlier result
       must have had its pad requested by then. Its MAC write lands before
       the next snapshot's last block enters.
     - ``+test=unshared`` with one lane, ``make two-lane`` with two
   * - 6
     - With drain writes winning every meeting, lines accepted in every cycle
       behind a hitting line hold back its output read until the buffer is
       full, and the line leaves after 36 cycles instead of 8.
     - medium
     - R6. A drain write and an output read take turns. The read wins the
       cycle after it loses, with ``drain_ready`` low, so a hitting line is
       delayed by one cycle at most.
     - ``+test=workload`` (``hit_latency`` 8 for an isolated line, at most 9
       with a line accepted in every cycle behind it)
   * - 7
     - A group id is the entry of its first line, which can leave and be
       reused while the versions of its group are still being written. A
       writer that searches by group id gives the new line the old leaf's
       counter.
     - medium
     - R7. The member set is latched as a 32-bit mask when the group is
       taken, and versions are written only from it, two per cycle.
     - ``+test=random``, ``+test=workload`` (versions checked per address)
   * - 8
     - During a core reset alone, a ``KEY_HI`` write and a later
       ``CTRL.ENABLE`` write may each be taken or refused depending on the
       reading, and an ``ENABLE`` write in the cycle in which the reset
       appears may be kept or cleared.
     - medium
     - R8. While the register side sees the core in reset, ``ENABLE`` and
       ``KEY_STAGED`` are held at 0, and writes of ``CTRL``, ``KEY_LO`` and
       ``KEY_HI`` get SLVERR with no effect.
     - ``+test=axi`` (``CTRL``, ``KEY_LO`` and ``KEY_HI`` written during a
       core reset), ``+test=reset_min``
   * - 9
     - ``STATUS.REGION_ERROR`` is marked both write-one-to-clear and cleared
       only by ``rst_n``, and the outcome of a set and a clear at one edge is
       not given.
     - low
     - R9. The bit is write-one-to-clear and cleared by ``rst_n``. The clear
       acts once, and a set at the same edge wins.
     - ``+test=region`` (clear followed by lines outside the region at 0 to
       14 cycles, no set after the clear lost). The exact same-edge case is
       checked only through that pattern.
   * - 10
     - Several AXI accesses have two answers: a non-secure access to an
       unmapped offset, a ``STATUS`` write without bit 4, a ``CTRL`` write
       with ``wdata[0]`` = 1 and ``wstrb[0]`` = 0, and a ``KEY_HI`` write
       with no strobe.
     - low
     - R10. Protection is checked first, then decode, then the rules of the
       register. A field is written only where its strobe is 1, and a
       ``STATUS`` write is OKAY.
     - ``+test=axi`` (bad ``AxPROT`` at unmapped and misaligned offsets,
       masked ``CTRL`` and ``KEY_HI`` strobes)
   * - 11
     - Whether an offered line or node request is withdrawn on an integrity
       stop or a core reset is not stated, and the receivers are not reset
       with the core.
     - low
     - R11. An integrity error stops new transfers on every port and keeps
       an asserted valid until its handshake. A core reset withdraws every
       valid, and the integration notes tell the receivers.
     - ``+test=tamper`` (a line held at the output across the error leaves
       when taken), ``+test=reset_mid``, the testbench's stopped-port
       monitor in every run
   * - 12
     - ``node_rst_n`` has no input budget, so it is an unconstrained
       endpoint. A test from a random start without it can leave the
       outstanding-read flag set, and the first miss then waits for ever.
     - low
     - R12. ``node_rst_n`` takes the node port's 0.55 ns input budget, and
       every test from a random start asserts it with ``rst_n``.
     - ``make ci-flow-checks`` (unconstrained endpoints),
       ``+test=node_reset``, the power-on reset of every run (``node_rst_n``
       with ``rst_n``, never alone), ``make xcheck``
   * - 13
     - With ``ENABLE`` = 1 and no walk yet, a ``KEY_HI`` or ``PROT_BASE``
       write answers OKAY but is never used. After an AXI reset alone with
       ``STARTED`` = 1, ``PROT_BASE`` and ``TREE_BASE`` read 0 while the core
       keeps its shadows.
     - low
     - R10. Staging writes get SLVERR while ``ENABLE`` is 1 as well. The
       read-back after an AXI reset is left as it is, because it affects no
       value in use, and the interface and integration notes state it.
     - ``+test=axi`` (staging writes after ``ENABLE`` and before the first
       walk refused, with ``STARTED`` = 0)
   * - 14
     - The group close point is given as S2 in one place and S3 in another,
       so a line of the same leaf accepted one cycle after the first is
       versioned by the first walk in one design and about 24 cycles later
       in another.
     - low
     - R13. A group closes in the cycle of ``group_take`` (S3 of its leaf
       pass), and a line whose CAM compare is earlier joins it.
     - ``+test=walk_order``, ``+test=workload`` (runs of four lines under
       one leaf)

5. Findings of the First Full Pass
==================================

The first full pass took the two-lane block from synthesis through routing
to the full sign-off run (runs ``place_second`` to ``route_third``). Its
results were worked through against the requirements and the plan in the
same way, and gave the findings below. Each row names the run that showed
the fault and the checks that cover the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The two-lane RTL synthesizes to 78,950 cells and places to 81,459
       instances before the clock tree (run ``place_second``), far over the
       estimate of about 50,000 placed instances. One lane synthesizes to
       65,778 cells (``make synth`` at d6742e2).
     - high
     - ``NUM_MULTIPLIERS`` = 1, the setting nearest the estimate. The
       throughput limits halve to 16 and 48 cycles per line, and the hit
       latency stays at 8 cycles. No logic is added or removed to approach
       the estimate, and the two-lane build stays in the parameter's range.
     - ``make bench`` (one lane), the goals of ``make signoff`` (one-lane
       limits, die area at most 39,500 um2), ``make two-lane``
       (8, 24 and 8 cycles with two lanes)
   * - 2
     - The pin placer put the 1,064 node port pins into y 180 to 255 um of
       the north band's east edge, which runs to 281 um, at every second M4
       and M6 track. With a hold tree behind most input pins, detailed
       routing of ``route_third`` left 3,684 markers at that edge and 921
       at the drain port edge, which also give the 172 LVS shorts and the
       DRC failures.
     - high
     - The pins of each port are spread over the whole edge of their band,
       each layer at three tracks or more, and the node port also takes the
       top 22.4 um of the middle band's east edge (89.3 um in all).
     - Routing markers, DRC and LVS of ``make signoff``. Shown by
       ``route_third`` (4,607 markers). Covered by ``route_one_lane``:
       0 markers after 8 iterations (run record "Route: one lane, pins at three tracks").
   * - 3
     - Hold repair added 12,402 buffers in 8,247 trees. All 512
       ``node_rsp_data`` bits and 454 ``drain_data`` bits carry about four
       each between the input buffer and the port register, because the
       input budgets count from the mean clock arrival with a minimum delay
       of 0, and a port register clocked later than the mean needs the
       difference as data delay. Another 4,609 trees end on scan inputs,
       between chain neighbours on branches of different insertion delay.
     - medium
     - The clock gates of the input-port registers hang on a branch about
       25 ps ahead of the register mean at FF, as far as sign-off's limit of
       62.5 ps on port registers allows at SS. The scan chains are ordered
       after the tree by clock gate and leaf net. ``flow/hold_buffers.py``
       counts the hold buffers of a database by cause.
     - Hold at FF and TT in ``make signoff``, the count by cause. Shown by
       ``route_third`` (-21.3 ps at FF on 351 scan inputs). Covered by
       ``route_one_lane``: 7,276 hold buffers on the final database (2,312
       on port inputs, 1,111 on scan inputs) in sign-off run 2, against
       12,402 (run record "Clock tree: hold buffers by cause"). Sign-off run
       4 meets hold at every corner (+7.8 ps at FF) with 8,554 hold buffers
       (3,450 on port inputs, 1,178 on scan inputs, 11.7% of the
       instances), still a high share, which the 153.5 ps spread of
       ``clk`` at SS drives.
   * - 4
     - The clock trees come from the tree builder with its own settings, not
       from the clock structure of the plan. The ``clk`` tree has 103.3 ps
       of skew at SS, which sets the hold need of the port and scan
       registers above. Two SRAM clock pins lead the registers by 77.1 ps at
       SS (60 +/- 15 required), and 14 clock pins exceed the 60 ps clock
       slew at TT.
     - medium
     - The trunk from each clock pin to its root is buffered every 40 um,
       leaf clusters hold at most 12 sinks within 30 um, every clock driver
       slower than 45 ps at SS is sized up, and the input-port registers and
       the SRAM clock pins hang on branches of their own.
     - ``make clock-report`` at SS and FF, the clocks check of
       ``make signoff``. Shown by ``route_third``. Covered by
       ``route_one_lane`` (run record "Clock tree: slew and structure"):
       clock slew 56.1 ps at TT, clk and axi_clk within 7.0 ps at FF. In
       sign-off run 4 clock slew is 45.9 ps at TT, port registers lie within
       56.2 ps of the mean, and every SRAM pin leads by 56.8 to 66.6 ps at
       SS and 28.7 to 44.6 ps at FF (``make clock-report`` passes).
   * - 5
     - ``synth -flatten`` removes the module boundaries before
       ``opt_merge``, which joined the six ``rst_n`` copies into one pair
       (runs ``place_second`` to ``route_third``). That pair drove every
       reset load across the die through buffer trees. Timing met (worst
       register ``line_valid_reg``, +219.9 ps on ``cts_first``), but the
       copies did not stand where the specification places them.
     - low
     - ``reset_reg`` stays a module until the cells are mapped and is
       flattened after that with ``opt_clean`` only (d6742e2). Every copy
       keeps its own flops, 11 for the six ``rst_n`` copies.
     - ``make synth`` at d6742e2 (every copy in the netlist), slack of the
       reset-gated outputs in ``make signoff`` on ``route_one_lane``
   * - 6
     - The ECO stage of ``route_third`` ran in report-only mode
       (``ECO_REPAIR`` = 0), so hold at FF (-21.3 ps) and TT (-6.7 ps) and
       data slew at 206 pins at SS went into sign-off unrepaired.
     - high
     - The ECO stage repairs slew, capacitance, setup and hold on the routed
       database with the extracted parasitics of each corner
       (``ECO_REPAIR`` = 1) and routes the changed nets again.
     - Slack and electrical checks of ``make signoff``. Shown by
       ``route_third``. Covered by ``route_one_lane``. Its first sign-off
       run, with an ECO that repaired timing only, met setup and hold at
       every corner with no slew violation. The second and third, whose ECO
       also edited clocks and judged those edits on estimated wires, missed
       hold by 22.5 and 3.9 ps at FF. The fourth runs three passes, the last
       of which repairs timing on the extracted wires, and passes sign-off
       (run record "ECO: clocks and ports of the routed block").
   * - 7
     - M8 straps joined to the rails under them put a via array along each
       strap, a wall on M3 to M7 every 5.4 um, and global routing kept an
       overflow of 78,948 (run ``route_first``). The grid was built again
       without M8, although the requirements give M8 and M9 to the power
       grid, so the drop rests on the M9 straps and the two-column stacks.
     - medium
     - None. Every M8 strap joined to a rail walls off the vertical tracks,
       and M8 carries no signal, so the layer limits still hold. The drop
       met its limit without M8 (1.68% per rail on ``route_third``).
     - IR drop of ``make signoff``, routing layers in
       ``make final-floorplan``. Shown by ``route_third``. Covered by
       ``route_one_lane``. The grid as built is derived in "Todi-ITDB
       Integrity-Tree Drain Buffer", section 17.6.

6. Findings on the Release 1.1 Clock Plan
=========================================

The plan for release 1.1 builds the clock tree to its targets at the tree
stage and recovers the hold buffers that the spread of release 1.0 cost.
Worked cases against that plan gave the findings below, and each was fixed
in the plan before the flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The drain input register drives the 512 data pins of the line SRAMs,
       while their address and enables come from registers on the main tree.
       On an early input branch of about 50 ps at SS, one SRAM clock tap
       leaves the data pins 20 to 25 ps short of the macro hold, or the
       address pins 110 ps ahead.
     - high
     - The drain input register stays on the main tree, and its port hold
       is repaired at the port. Only the fill buffer's clock gate, whose
       registers write no SRAM pin group alone, joins the early branch. The
       SRAM lead is measured against the registers that launch into each
       pin group, and the hold that the branch moves inward counts in the
       hold buffers by cause.
     - Clock report (lead per pin group at SS and FF), sign-off hold at FF,
       hold buffers by cause on the final databases of ``route_release``
       and ``route_balance`` (``route_balance``: clock report passes the
       line SRAMs' groups at SS, 60.4 to 67.7 ps; no hold buffer on an SRAM
       input; sign-off hold +10.0 ps; 4,920 hold buffers, 3,305 on ports).
       Signed-off ``route_mend``: line SRAM groups 56.6 to 64.5 ps at SS, no
       hold buffer on an SRAM input, hold +9.6 ps, 5,235 hold buffers, 3,437
       on ports
   * - 13
     - FF cell delays run at about 0.57 of SS and wire delays do not, so a
       tree at 60 ps at SS lands at about 37.6 ps at FF, over a 35 ps bound.
     - high
     - The tree is balanced and measured at both corners, at the tree stage
       and after global routing, and the FF bound is 40 ps. Global routing
       stops the flow ahead of detailed routing when either bound is missed.
     - Tree stage and global-route reports of ``route_tree2``,
       ``route_release`` and ``route_balance``, clock report on the final
       databases: ``route_release`` 54.8 ps at SS and 42.1 ps at FF (FF
       missed); ``route_balance``, balanced on the registers at both
       corners, 39.4 ps at SS and 37.5 ps at FF (both pass); signed-off
       ``route_mend`` 49.6 ps at SS and 31.7 ps at FF (both pass)
   * - 14
     - A lower ``clk`` insertion alone leaves ``axi_clk`` late, and each bit
       from ``clk`` to ``axi_clk`` then needs about 57 ps of hold.
     - medium
     - ``axi_clk`` is built by the same procedure and delayed at its trunk
       until its mean meets the ``clk`` mean at FF within 5 ps. The new
       insertion goes into the hand-off Liberty and the integration notes.
     - Clock report ``axi_clk`` match at FF, sign-off hold at FF, hand-off
       check of ``route_release`` (``axi_clk`` +2.6 ps at FF, hold met at
       FF, hand-off check passes with 25.9 ps between model and flat
       timing); signed-off ``route_mend``: -4.9 ps at FF, hold met at FF
       with 38 ps of hold uncertainty between the clocks, hand-off check
       26.9 ps
   * - 15
     - An FF band of 35 +/- 15 ps for the SRAM lead admits 20 ps, where the
       macro hold needs about 42 ps. About 1,650 pins would be up to 10 ps
       short.
     - medium
     - At FF each pin group must lead its launching registers by at least
       the lead at which the macro hold needs no buffer with no data-path
       delay, taking the credit for the common clock path. The SS band stays
       60 +/- 15 ps.
     - Clock report lead per pin group at FF, hold buffers on SRAM inputs,
       sign-off hold at FF of ``route_release`` and ``route_balance``: no
       hold buffer on an SRAM input and hold met in both; the four
       counter-cache write-data groups at 41.4 to 44.4 ps at SS in
       ``route_release`` (under the band) and 50.8 to 56.2 ps in
       ``route_balance`` (in the band); signed-off ``route_mend``: no hold
       buffer on an SRAM input, hold met, those groups 51.1 to 63.9 ps
   * - 16
     - A scan hop from an early-branch flop to a main-tree neighbour needs
       the branch lead plus 8 ps, the hold time and the derate, about 45 to
       50 ps at FF, against 30 to 35 ps of path.
     - medium
     - The scan order takes the early flops last in each chain, so a chain
       leaves the early branch only at ``scan_out``.
     - Scan order report, hold buffers on scan inputs, sign-off hold in
       shift and functional mode at FF, ``make scan-shift-check`` on
       ``route_tree2`` and on the signed-off ``route_mend`` (passes)

The plan's rule for the clock nets above the leaves, double width and
double spacing on M5 to M7, is built with double spacing at the default
width. The width tables of the technology LEF hold no double width on
those layers, and the double-width wires of run ``route_tree2`` left
rect-only markers on M5 that detailed routing cleared only slowly
(specification, section 17.8).

7. State of the Runs
====================

The table gives the state of every run named above, from its latest run.
Runs made on the one-lane RTL at d6742e2 say so, and the others were made
on the two-lane RTL. The testbench figures are given in "Todi-ITDB
Integrity-Tree Drain Buffer", section 16.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - State
   * - ``make model``
     - Passes with one lane and with two, no error ("Todi-ITDB
       Integrity-Tree Drain Buffer", section 18.1).
   * - ``make model-broken``
     - Passes. All three altered copies are rejected.
   * - All twelve testbench runs (``+test=workload``, ``+test=unshared``,
       ``+test=misses``, ``+test=walk_order``, ``+test=region``,
       ``+test=tamper``, ``+test=axi``, ``+test=reset_mid``,
       ``+test=reset_min``, ``+test=node_reset``, ``+test=random +seed=1``,
       ``+test=random +seed=2``)
     - Pass at d6742e2 with one lane (``make bench``), with 100% of lines
       and 99.1% of branches covered and 28 of 30 mutants over all modules
       and 19 of 20 in control logic caught ("Todi-ITDB Integrity-Tree
       Drain Buffer", section 19). On the two-lane RTL the reset, register
       and tamper runs and ``+test=workload`` also passed from random and
       all-ones start states.
   * - ``make two-lane``
     - Passes at d6742e2. The testbench with two lanes measures 5.92, 24.00
       and 8 cycles under the shortened workload, against 8, 24 and 8.
   * - ``make pad-fault``, ``make reset-random``
     - Pass at d6742e2. A pad answered for counter bit 50 inverted ends the
       workload in BENCH FAIL, and the three reset runs pass from an
       all-ones start and three random starts with one lane.
   * - ``make xcheck``
     - Passes at d6742e2. No control output is unknown in 422 cycles after
       the reset pins are released.
   * - ``make synth`` and ``make floorplan``
     - Pass at d6742e2. 65,778 cells, SLVT 0.00%, every reset copy kept,
       core 135.648 um by 270.000 um.
   * - ``make scan-shift-check``
     - Passes on the routed two-lane netlist (16 chains, 15,006 scan
       flops).
   * - ``make place`` (run ``place_second``)
     - Setup WNS +105.2 ps, TNS 0, at SS with ideal clocks. Global placement
       overflow 0.099. Audit passes.
   * - ``make check-floorplan``, ``make ci-flow-checks``, ``make early``
     - Pass on the placed two-lane database.
   * - ``make -C tests/formal gf64_mul``
     - Passes (no violation from a free start state).
   * - Mutants and coverage (``make bench``)
     - Pass on the two-lane RTL, with 26 of 30 mutants over all modules and
       19 of 20 in control logic, 100% of lines and 99.6% of branches.
   * - Run ``route_release`` (``make signoff SIGNOFF_ARGS=--record`` from
       an empty build folder at a950aa6; ECO stage and sign-off again at
       90cfe3e in the same folder)
     - Tree stage and global route as ``route_tree2`` and ``route_rule``;
       detailed routing to no marker after eight passes. The ECO at a950aa6
       stopped on DRT-1231; at 90cfe3e it routed and left 147 markers.
       SIGNOFF FAIL: 27 checks pass, electrical fails on 951 pins over the
       slew limit (clock-gate clones' test-enable pins). Own checks: scan
       shift, xcheck, cell audit, final floorplan and hand-off pass; the clock report
       fails (FF spread 42.1 ps against 40, four SRAM write-data groups
       41.4 to 44.4 ps at SS). Setup +14.9 ps, hold +9.7 ps, 5,026 hold
       buffers, 10,746.0 um2, 54.4 mW at TT.
   * - Run ``route_balance`` (``make signoff SIGNOFF_ARGS=--record`` from
       an empty build folder at 543c076, checkout untouched)
     - Global route passed its stop (spread 34.2 and 31.0 ps against 49
       and 34); detailed routing and the ECO route stage left no marker.
       SIGNOFF FAIL: 27 checks pass, electrical fails on 14 test-enable
       pins over the slew limit at SS (worst 333.4 ps against 320). All six
       own checks pass, the clock report included (spread 39.4 ps at SS and
       37.5 ps at FF, E 33.7 and 23.8 ps, SRAM pin-group leads 50.8 to
       71.4 ps at SS). Setup +25.0 ps, hold +10.0 ps, 4,920 hold buffers,
       10,754.8 um2, 54.4 mW at TT.
   * - Run ``mend_early`` (``make signoff SIGNOFF_ARGS=--record`` from an
       empty build folder at 73293cc: mended line port and ``STARTED``,
       30 ps clock phase)
     - Stopped at global route on SRAM leads of 75.7 to 83.4 ps and two
       pins over the slew limit. Its routed database, with the ECO and final
       stages of 7157886, passed electrical, slack, structure, equivalence,
       the netlist testbench, power (54.2 mW) and IR drop; 4,998 hold
       buffers.
   * - Run ``route_mend`` (the same from an empty build folder at 5443157,
       checkout moved to 7157886 before the ECO stage)
     - Passed global route (spread 39.4 and 28.9 ps), detailed routing
       (no marker after 14 passes) and the ECO stage (11 nets split for
       slew). The ECO route stage failed on DRT-1231; resumed from it at
       d55d778, it routed to no marker. SIGNOFF PASS: 28 checks pass, six
       have nothing to judge. All six own checks pass (the clock report and
       hand-off check run again at 0dc5175 on hand-off views written again
       after a stop had cut one short): spread 49.6 ps at SS and 31.7 ps at
       FF, ``axi_clk`` -4.9 ps at FF. Setup +45.4 ps, hold +9.6 ps with the
       30 ps clock phase, 5,235 hold buffers, 10,739.2 um2, 54.3 mW at TT.
       ``make signoff`` again at b7a9be0 on the same database: same verdict
       and figures, six own checks pass in the loop. Release run: SIGNOFF
       PASS, 29 checks, 18 figures agree with ``runs/signoff.csv``.
   * - Run ``route_repeat`` (``make signoff SIGNOFF_ARGS=--record`` from an
       empty build folder at 0dc5175, checkout untouched)
     - Files equal to ``route_mend``'s up to the scan order; the tree
       stage's mirroring differed in one register, and global route
       stopped the run on hold (-10.1 ps against -10 ps; setup +41.4 ps,
       spread 41.1 and 27.3 ps).
   * - Run ``route_fix`` (flow at 1c73335 from the tree stage's timing
       repair to global route, on ``route_release``'s tree-stage databases)
     - Global route passed its stop with no pin over the slew or capacitance
       limit: setup +27.6 ps, hold +7.8 ps, spread 40.0 ps at SS and
       37.7 ps at FF, SRAM leads against the mean 57.4 to 72.5 ps at SS.
   * - Run ``route_tree2`` (``make signoff SIGNOFF_ARGS=--record`` from an
       empty build folder at df8dc8c), tree stage to detailed routing
     - The tree stage passes every bound of the clock report (placement
       estimates): ``clk`` spread 38.2 ps at SS and 32.6 ps at FF, E 37.4 ps
       and 23.9 ps, SRAM pin-group leads 46.3 to 70.7 ps at SS, ``axi_clk``
       +3.0 ps at FF, no hold buffer on an SRAM input. Hold buffers 4,748 at
       the tree stage (3,582 on input ports, 826 on scan inputs, 340 between
       registers). Global route passed its stop (0 overflow, setup +32.4 ps,
       hold +0.6 ps, spread 50.2 and 31.2 ps, SRAM leads against the mean
       53.0 to 73.6 ps at SS). Detailed routing fell only to 344 markers
       after 15 iterations, nearly all rect-only markers on the double-width
       M5 clock wires, and the run was stopped there (findings 12 to 16 not
       yet covered on a final database).
   * - Run ``route_rule`` (main's flow at d3ca14b, default-width clock
       rule, tree stage to global route on ``route_tree2``'s placement)
     - Tree stage identical to ``route_tree2``'s. Global route passed its
       stop: 0 overflow, setup +25.0 ps, hold +7.7 ps, spread 43.3 ps at SS
       and 35.4 ps at FF, SRAM leads against the mean 55.8 to 68.9 ps. A
       separate trial of the rule on ``route_tree2``'s global-route database
       routed to no marker after eight iterations.
   * - Run ``route_tree`` (``make signoff SIGNOFF_ARGS=--record`` from an
       empty build folder at 3e90f70), tree stage and global route
     - The tree stage spreads the ``clk`` registers over 32.3 ps at SS and
       29.3 ps at FF (placement estimates), 40.7 and 22.4 ps on global-route
       parasitics, with the early branch 34.4 ps (SS) and 22.2 ps (FF)
       ahead and ``axi_clk`` 4.7 ps from ``clk`` at FF. Global route passed
       its stop (0 overflow, setup +21.5 ps, hold +7.6 ps, SRAM leads 49.3
       to 63.6 ps at SS). Hold buffers 4,646 at the tree stage and 4,723 at
       global route, five of them on SRAM inputs. Three SRAM write-data
       groups lead by 36.6 to 44.0 ps at SS at the tree stage, under the
       60 +/- 15 ps band (findings 12 and 15). The run was stopped in
       detailed routing at 1,610 markers after six iterations.
   * - ``make signoff`` on run ``route_one_lane`` (run 4), and the release
       run (``SIGNOFF_ARGS=--release``)
     - SIGNOFF PASS in both runs: 28 checks pass and six have nothing to
       judge in the sign-off run, and 29 pass in the release run, which
       also compares its figures with the record. Setup +12.8 ps at SS, hold +7.8 ps at FF, clock slew
       45.9 ps at TT, port registers within 56.2 ps of the mean, IR drop
       1.68% per rail at 52.6 mW. The six own checks pass, and
       ``signoff/pending`` is empty.
   * - ``make signoff`` on run ``route_one_lane`` (run 3)
     - SIGNOFF FAIL with 27 checks passing: hold missed by 3.9 ps at FF on
       124 endpoints. Of the own checks, the clock report failed on three
       SRAM pins (37.4 to 38.8 ps at SS).
   * - ``make signoff`` on run ``route_one_lane`` (run 2)
     - SIGNOFF FAIL with 25 checks passing. Routing (0 markers), DRC, LVS,
       setup at every corner (worst +12.9 ps), clock slew (56.1 ps at TT),
       IR drop (1.68% per rail at 52.6 mW), equivalence, gate-level
       simulation and every function check pass. Hold misses by 22.5 ps at
       FF, and seven port registers lie 63.0 ps from the mean at SS. Of the
       own checks, the clock report failed on four SRAM pins. Every miss was
       listed in ``signoff/pending`` at the time.
   * - ``make signoff`` on run ``route_third``
     - Setup met in both modes at SS, TT and FF (worst +11.7 ps, func at
       SS). The testbench passes on the synthesized and the routed netlist,
       which are proved equal. Static IR drop 1.68% on each rail at 57.3 mW.
       Still open are 4,607 routing markers at the node and drain port
       edges, with the DRC rules and 172 LVS shorts that come from them,
       hold at FF (-21.3 ps) and TT (-6.7 ps), data slew at 206 pins and
       clock slew at 14 clock pins. Every miss was listed in
       ``signoff/pending`` at the time.

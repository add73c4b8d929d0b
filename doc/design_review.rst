=======================
Todi-ITDB Design Review
=======================

1. Findings on the Plan
=======================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Every finding below was fixed in the
plan. Test names are runs of the self-checking testbench
(``bench run test=NAME``), and ``make model`` runs the two Murphi models of
specification section 16. The model runs pass. The bench and sign-off runs
named here have not yet been run.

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
     - ``bench run test=misses``, ``make model`` (pass pipeline)
   * - 2
     - Two walks miss one ancestor, both read it and both install it, one
       copy stale. A later refill fails its check in normal traffic.
     - high
     - One miss handler, one walk in flight, a probe before each read. A
       present node is never read and never installed twice.
     - ``bench run test=misses``, ``make model`` (node messages)
   * - 3
     - Joining the oldest open group reorders one leaf's lines: a (x, slot 0)
       opens G1, b (x) opens G2, c (y, same leaf) joins G1, and they leave a,
       c, b.
     - medium
     - A line joins only the youngest open group of its leaf.
     - ``bench run test=walk_order``
   * - 4
     - Valid and ready outputs gated straight from a reset pin leave 85 ps
       for ``line_valid`` and 150 ps for ``ks_req_valid`` across at least
       270 um.
     - high
     - Each reset is registered in copies beside each edge's port registers,
       and the outputs come from flops.
     - Placed timing at SS (``signoff run --early``),
       ``bench run test=reset_mid``
   * - 5
     - With one lane, the leaf result waits in the lane for the pad of a
       missing level-1 node whose check needs the same lane: deadlock.
     - high
     - Parked results leave the lane for a register of their own. Fill
       checks use a lane for eight cycles, from the fill buffer.
     - ``make model`` (pass pipeline, one and two lanes),
       ``bench run test=misses`` on the one-lane bench top
   * - 6
     - A level-3 check fails with level-2 and level-1 responses queued.
       After ``rst_n`` the first new read is paired with stale data and
       fails.
     - high
     - Outstanding reads are tracked across a core reset and their responses
       dropped (flag of C6 and C8).
     - ``bench run test=node_reset``, ``make model`` (node messages)
   * - 7
     - A zero root is the wrong test for a fresh tree. ``ENABLE`` toggled
       during the first walk takes a new ``TREE_BASE`` mid-walk.
     - medium
     - A core ``STARTED`` flag, set by the first walk and cleared only by
       ``rst_n``. Key and region writes get SLVERR after it.
     - ``bench run test=axi``
   * - 8
     - ``axi_rst_n`` alone clears the integrity error, its address and
       ``irq`` while the core stays stopped, and loses ``KEY_VALID``.
     - medium
     - Core status lives in the ``clk`` domain and is cleared only by
       ``rst_n``. ``irq`` is registered from the core's bit.
     - ``bench run test=tamper``, ``bench run test=region``,
       ``bench run test=reset_mid``
   * - 9
     - Node port pins behind the way-1 macro column: 1,024 data nets over
       macros that block M1 to M4, with about 914 usable M6 tracks.
     - medium
     - Node port pins on the east edge of the north band, buses entering the
       channel from its north end.
     - Global route overflow after placement, pin-side check in CI
   * - 10
     - Trees matched at SS leave ``axi_clk`` about 19 ps early at FF, and
       about 150 crossing bits miss hold by 15 to 20 ps.
     - medium
     - Trees matched at the fast corner, hold buffers budgeted on those bits.
     - Sign-off hold at FF in ``func``
   * - 11
     - In shift mode the divided ``axi_clk`` is 20 ns, over the 10 ns shift
       period.
     - medium
     - The shift constraints create ``axi_clk`` on its port at 10 ns, in
       phase with ``clk``. The divider is bypassed under test.
     - ``signoff run --early`` in ``shift``, scan shift simulation of every
       chain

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
     - ``bench run test=walk_order``, ``make model`` (pass pipeline)
   * - 2
     - Two walks pin both ways of a level-4/5 set and hang the miss handler.
     - high
     - Fixed by C3 (and C1)
     - ``bench run test=misses``
   * - 3
     - An AXI reset before the first walk makes the block run with a zero
       key.
     - high
     - Fixed by C5
     - ``bench run test=axi``
   * - 4
     - Interleaved walks overwrite a hash result that still waits for its
       pad.
     - high
     - Fixed by C1
     - ``make model`` (pass pipeline), ``bench run test=workload``
   * - 5
     - Asserting both resets together loses track of an outstanding node
       read.
     - high
     - Fixed by C6
     - ``bench run test=node_reset``, ``make model`` (node messages)
   * - 6
     - Two lines to one address outside the protected region may leave in
       the wrong order.
     - medium
     - Fixed by C4
     - ``bench run test=region``

3. Architecture Changes
=======================

The changes below were made to the plan. Each answers a failing case or has
the reason given.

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
     - ``make model``, ``bench run test=walk_order``,
       ``bench run test=workload``, ``bench run test=unshared``
   * - C2
     - With one walk, a second pass on a node with an outstanding MAC write
       can only come from the next walk, so generation and pin bits are no
       longer needed.
     - medium
     - A pass waits while its node has an outstanding MAC write. The miss
       handler starts only when the lanes hold no MAC result.
     - ``make model``, ``make model-broken`` (the model without the hold must
       fail), ``bench run test=random``
   * - C3
     - Case 2.
     - high
     - Level 4 in sets 56 to 59 and level 5 in sets 60 to 63, so the eight
       level-5 nodes always fit.
     - ``bench run test=misses``
   * - C4
     - Case 6.
     - medium
     - The drain buffer is a circular FIFO and only its head leaves. Walks
       run in group opening order.
     - ``bench run test=region``, ``bench run test=walk_order``
   * - C5
     - Case 3.
     - high
     - ``KEY_STAGED``, set by a ``KEY_HI`` write and cleared by either reset,
       gates the shadow load and ``ENABLE``.
     - ``bench run test=axi``
   * - C6
     - Case 5.
     - high
     - Input ``node_rst_n``, asserted only with ``rst_n``, is the only reset
       of the outstanding-read flag.
     - ``bench run test=node_reset``, ``make model``,
       ``make model-broken`` (the model whose core reset clears the flag must
       fail)
   * - C7
     - Letting the output read win made ``drain_ready`` depend on the output
       side and held the input register.
     - low
     - A drain write wins over an output read, which moves one cycle later.
       ``drain_ready`` is a plain registered output.
     - ``bench run test=workload``, ``bench run test=random``
   * - C8
     - The handler waits for each response, so a count is not needed.
     - low
     - At most one node read outstanding, tracked by one flag.
     - ``make model`` (node messages), ``bench run test=node_reset``

=====================================================
Clock tree: clk spread and hold buffers, 1.0 and 1.1
=====================================================

The clk tree of release 1.0 reaches 13,050 registers and the eight SRAM
clock pins. 3,673 registers are ungated, and 9,377 sit below 76 ICGx1
clock gates without nesting, each loading 40 to 1,080 registers. This
record measures the tree of every stage database of the release build, the
hold buffers by cause, the origin of the input-port buffers and the gap
between estimated and extracted hold slack at FF.

Arrivals are the late rising arrivals of ``clk`` with every derate set to
1, as in the clock report. SRAM pins are left out of every register figure.
Slack keeps the derates and the 8 ps hold uncertainty of the functional
constraints and is read one corner a session.

1. Release 1.0 tree
===================

1.1 Spread by stage
-------------------

The table gives the clk register arrivals of each database, in ps.

=============  ======================  =======  ========  =======  ========
Database       Parasitics              Mean SS  Spread    Mean FF  Spread
                                                SS                 FF
=============  ======================  =======  ========  =======  ========
4_1_cts.odb    placement estimate      452.4    165.3     266.7    92.7
4_cts.odb      placement estimate      450.2    164.2     265.5    92.1
5_1_grt.odb    global-route estimate   465.3    165.9     275.2    93.3
5_3_fill.odb   extracted               459.4    161.2     273.4    97.1
6_eco.odb      extracted               459.3    170.1     273.9    102.4
final.odb      extracted, hand-off     458.6    153.5     273.2    90.9
=============  ======================  =======  ========  =======  ========

The final row gives exactly the figures of the clock report of sign-off
run 4 (379.9 to 533.4 ps at SS, 225.4 to 316.2 ps at FF). The spread was
built in with the tree: 165.3 ps at SS on placement estimates and 161.2 ps
on the extracted wires before the ECO. The 103.3 ps of ``route_third`` came
from another tree and is no baseline for this one. The ECO passes left the
spread 7.7 ps smaller at SS and did not balance the tree.

Early arrivals lie 3 to 4% below the late ones even with the derates at 1,
because the cell Liberty gives pin capacitance as a range. The midpoint of
the two, which the port budgets use, puts the register mean of the final
database at 450.3 ps at SS, 8.3 ps below the late mean here (the table
run once with ``pin_arrival`` of ``flow/clock_lib.tcl``).

1.2 By clock gate
-----------------

The table gives the groups of ``final.odb`` that set the extremes, in ps.
Gate level counts the cells between the port and the gate's clock pin,
register levels those between the port and its registers.

==================================  =====  =====  =====  ======  =====  ======  =====  ======
Group                               Regs   Gate   Reg    Gate    Mean   Spread  Mean   Spread
                                           level  level  pin SS  SS     SS      FF     FF
==================================  =====  =====  =====  ======  =====  ======  =====  ======
ungated                             3,673  n/a    11-14  n/a     419.9  82.7    254.3  49.7
u_line_egress.u_staged_gate         608    8      12-14  245.8   426.1  64.9    251.9  44.7
u_node_port.u_fill_gate             512    8      12     281.3   422.7  25.3    253.4  20.8
u_drain_ingress.u_input_gate        553    9      14-15  294.6   468.5  54.6    282.8  35.9
u_counter_cache.u_s5_data_gate      512    9      14-16  288.0   480.7  64.7    286.1  39.5
u_node_port.u_request_data_gate     512    10     14     331.4   476.6  16.5    281.6  11.3
u_counter_cache.u_s4_data_gate      1,080  10     15     320.6   496.2  21.2    297.0  13.1
u_mac_engine.g_lane[0].u_wb_gate    256    13     17     384.0   518.5  10.3    304.5  7.4
32 address gates, u_drain_buffer    40     12     15-16  n/a     449.8  30.4    265.2  18.3
                                                                 to             to
                                                                 461.0          270.5
32 version gates, u_drain_buffer    56     12-13  15-18  n/a     462.4  64.6    273.0  40.9
                                                                 to             to
                                                                 493.8          292.6
==================================  =====  =====  =====  ======  =====  ======  =====  ======

The spread of a gate family is the largest of its members. The latest
register (533.4 ps) sits below the version gate of ``g_entry[23]`` at level
18, the earliest (379.9 ps) on the ungated tree at level 11.

1.3 By level
------------

The table groups the registers of ``final.odb`` by the number of cells
between the port and their clock pin, in ps.

=====  =========  =======  =======  ======  =======  ======
Level  Registers  Ungated  Mean SS  Spread  Mean FF  Spread
                                    SS               FF
=====  =========  =======  =======  ======  =======  ======
11     1          1        379.9    0.0     230.6    0.0
12     2,356      1,832    408.8    53.2    246.6    41.3
13     2,011      1,687    429.9    46.6    260.0    39.7
14     1,490      153      461.6    50.6    275.2    35.9
15     4,582      0        475.4    63.3    281.6    42.5
16     1,465      0        485.1    69.9    285.8    44.7
17     1,113      0        506.1    43.1    299.0    25.4
18     32         0        520.5    23.3    307.7    17.8
=====  =========  =======  =======  ======  =======  ======

1.4 By branch
-------------

A tree is the subtree below the first net that fans out from the port, a
branch the subtree below the second, which is that of the builder's root
buffer of each tree (``clkbuf_0_clk`` and ``clkbuf_0_clk_regs``). The
table gives them for ``final.odb``, in ps.

=================================  ===========================  =========  =======  ======  =======  ======
Tree                               Branch                       Registers  Mean SS  Spread  Mean FF  Spread
                                                                                    SS               FF
=================================  ===========================  =========  =======  ======  =======  ======
gates, ``wire15301``               all                          9,377      473.8    146.0   280.6    90.9
gates, ``wire15301``               ``clkbuf_1_1_0_clk``         5,848      477.8    146.0   283.0    90.9
gates, ``wire15301``               ``delaybuf_18_clk``          3,017      474.5    85.7    280.7    48.0
gates, ``wire15301``               ``port_clock_buffer_1``      512        422.7    25.3    253.4    20.8
registers, ``delaybuf_19_clk``     all                          3,673      419.9    82.7    254.3    49.7
registers, ``delaybuf_19_clk``     ``clkbuf_1_0_0_clk_regs``    1,455      411.8    67.6    248.5    41.6
registers, ``delaybuf_19_clk``     ``clkbuf_1_1_0_clk_regs``    2,218      425.3    82.7    258.2    49.7
=================================  ===========================  =========  =======  ======  =======  ======

Five SRAM clock pins hang on the gate tree below ``clkbuf_1_1_0_clk`` at
level 12 and three on the register tree at level 11. They arrive at 392.0
to 401.8 ps at SS, 56.8 to 66.6 ps ahead of the mean.

1.5 Causes of the spread
------------------------

The builder puts the clock gates, macros and cells with an insertion delay
of a clock net on a macro tree, and the registers of the same net on a
register tree of their own. On ``clk`` the macro tree took the 76 gates
(``CTS-0011 Clock net "clk" for macros has 76 sinks``) and the register
tree ``clk_regs`` the 3,673 ungated registers, behind
``clkbuf_regs_0_clk`` and four delay buffers (``delaybuf_19_clk`` to
``delaybuf_22_clk``). Each gate's output net then got a tree of its own.
The register tree ends 53.8 ps ahead of the gated registers at SS (means
419.9 and 473.8 ps) and 26.3 ps ahead at FF.

The gated subtrees hang at different depths and differ in depth
themselves. The gate clock pins sit at levels 8 to 13 and arrive at 245.8
to 384.2 ps at SS, and the subtrees add 99.6 to 192.7 ps below the gate.
Gated registers end 12 to 18 cells from the port, ungated ones 11 to 14.
Arrival follows the level count closely (correlation 0.90, 19.8 ps a level
at SS and 10.2 ps at FF), and 87% of the arrival variance at SS lies between
the 77 groups rather than within them. Even the gate tree alone spans
146.0 ps at SS, so the register tree's offset is not the main cause.

Within a group the largest spreads, 55 to 65 ps at SS, are those of the
staged, s5_data and drain input gates and of the version gates, whose
registers end on two or three different levels.

2. Hold buffers by cause
========================

``flow/hold_buffers.py`` sorts every hold-buffer tree by what it ends on.
The table gives its count at each stage database of the release build. The
tree-stage and final columns equal the flow's own reports
(``hold_buffers_cts.txt``, ``hold_buffers_final.txt``).

=================================  =======  ========  ========  ========  =========
Cause                              4_cts    5_1_grt   6_eco     6_eco2    final.odb
=================================  =======  ========  ========  ========  =========
Register to register               2,775    3,527     3,843     3,849     3,890
Input port to port register        1,414    1,428     2,312     3,412     3,450
Scan input between neighbours      940      1,015     1,123     1,166     1,178
Register to SRAM input             36       36        36        36        36
Total                              5,165    6,006     7,314     8,463     8,554
Added by the stage                 5,165    841       1,308     1,149     91
=================================  =======  ========  ========  ========  =========

No hold buffer was removed between stages, and none changed its cell
under the same name. The first ECO pass's log reports 133 hold buffers inserted
(``RSZ-0032``), while the pass added 1,308 by name, and the second pass's
log gives no count, so the logs can't be used to count hold buffers.

3. Input-port buffers
=====================

The port-input share rose by 2,036 from the tree stage to the final
database. The table gives the final database's port-input buffers by port
bus and by the stage that added them.

================  =====  ======  =======  ======  ======  ======  ======
Port bus          Ports  4_cts   5_1_grt  6_eco   6_eco2  final   Total
================  =====  ======  =======  ======  ======  ======  ======
drain_data        510    528     10       656     1,028   15      2,237
drain_addr        40     6       0        10      68      12      96
node_rsp_data     503    771     0        175     2       10      958
s_axi_*           67     106     0        31      0       0       137
other             17     3       4        12      2       1       22
Total                    1,414   14       884     1,100   38      3,450
================  =====  ======  =======  ======  ======  ======  ======

The drain inputs took 1,799 of the 2,036. They load 552 of the 553
registers of ``u_drain_ingress.u_input_gate``. Before the ECO that gate
hung on the early port branch of the tree stage, and on the extracted wires its
earliest register led the mean by 82.4 ps at SS, over the 55 ps that the
ECO allows port registers. The first pass put two BUFx4 delay stages
(``eco_port_delay_27`` and ``_28``) in front of the gate and judged them on
estimated wires, expecting the earliest register 52.8 ps ahead. On the
extracted wires it was 22.4 ps ahead, and the mean drain register moved
from 26.8 ps ahead of the register mean at FF to 9.0 ps behind it. The
first pass's repair covered part of the larger need (666 buffers), and the
second pass found the drain paths at -17.0 ps at FF and added 1,096 more.
The node_rsp_data buffers of the first pass bring the fill-gate paths,
which stood at +2.5 ps, up to about the 10 ps margin.

The table gives the hold need of the 512 drain_data paths at FF, means in
ps. Lateness is the capture register's nominal arrival less the register
mean, and need is capture less launch plus uncertainty and hold time.

==============  ========  ========  ====  =====  =======  ========
Database        Lateness  Capture   Need  Data   Buffers  Worst
                          - launch               a path   slack
==============  ========  ========  ====  =====  =======  ========
5_3_fill.odb    -26.8     6.4       18.4  33.4   1.1      -2.2
6_eco.odb       +9.0      45.1      57.1  49.9   2.3      -17.0
final.odb       +10.3     45.2      57.5  76.7   4.4      +11.9
==============  ========  ========  ====  =====  =======  ========

On the final database the 45.2 ps between capture and launch are 10.8 ps
of lateness (10.3 ps nominal, derated), 27.3 ps of the 5% derates on the
273.2 ps mean insertion, and 7.0 ps by which the launch (the reference
register's early arrival, 252.5 ps) lies below the derated mean. The
node_rsp_data paths, whose registers stayed 19.9 ps ahead of the mean, need
26.2 ps. FF binds, since the drain paths keep +25.4 ps at SS and +19.1 ps
at TT.

The port budgets count from the register nearest the mean, which the
constraints pick when they are read. Read before the parasitics, they pick
it on pin loads alone, and on the final database that launched the port
paths 22.3 ps later at FF than the choice on extracted wires. The figures
here load the parasitics first, as the ECO does. The global-route stage
reads the constraints before it estimates any wire.

4. Estimate and extraction at FF
================================

Hold slack at FF was compared endpoint by endpoint on register data pins
(D and SI) whose worst hold path starts at the same register in both views.
Both views are timed in functional mode (``scan_en`` at 0) with the FF
Liberty alone, the parasitics loaded before and after the constraints.
A fan-in cone is unchanged when every cell of the data cone and of the
clock paths of its launch and capture registers has the same name, cell,
place and loads in both databases. The estimate is that of the global-route
stage (M5 clock wires, ``estimate_parasitics -global_routing``). Values are
extracted less estimated slack, in ps.

=============================  =========  ======  =====  =====  ======  ======
Comparison                     Endpoints  Mean    p5     p95    Min     Max
=============================  =========  ======  =====  =====  ======  ======
5_1_grt vs 5_3_fill, all       24,226     +0.4    -8.7   +13.1  -29.8   +35.8
same netlist, D pins           10,988     +0.9    -10.5  +19.4  -29.8   +35.8
D pins under 30 ps estimated   2,523      -0.6    -10.1  +7.6   -17.2   +25.6
5_1_grt vs final, cone kept    3,460      -0.4    -2.3   +2.0   -19.9   +28.0
cone kept, D pins              588        -0.6    -4.9   +5.3   -19.9   +28.0
5_1_grt vs final, all          24,109     +3.3    -3.1   +25.4  -38.8   +47.8
=============================  =========  ======  =====  =====  ======  ======

The first comparison is the parasitic gap alone, because the cones of all
39,762 register data pins are the same in ``5_1_grt.odb`` and
``5_3_fill.odb``, whose extracted FF wires the first ECO pass read. The ECO changed most
cones of the final database, mostly through the clock paths, so only 3,460
endpoints keep theirs, in parts of the tree that the ECO left alone. The
last row includes the ECO's edits and repairs. Launch and capture clock
arrivals each come out 1.6 ps earlier on average on the extracted wires
but scatter by about 10 ps a pin (5th percentile -10.5, 95th +8.2), more
than the data paths do (5th percentile -4.1 on D pins). A hold margin of
10 ps at global route covers about 95% of the D pins estimated under 30 ps,
and 18 ps covers all of them.

5. Commands
===========

The figures come from the databases and extracted SPEF files of the
release 1.0 build. The hand-off SPEF views were used for ``final.odb``, and
the ECO stage's extractions (``eco/<database>_<corner>.spef``) for
``5_3_fill.odb`` and ``6_eco.odb``.

.. code-block:: text

   make clock-tree-table STAGE_DB=final.odb                       (hand-off SPEF)
   make clock-tree-table STAGE_DB=5_3_fill.odb CLOCK_SPEF_SLOW=... CLOCK_SPEF_FAST=...
   make clock-tree-table STAGE_DB=5_1_grt.odb CLOCK_ESTIMATE=global_routing
   make clock-tree-table STAGE_DB=4_cts.odb CLOCK_ESTIMATE=placement
   INPUT=<db> REPORT=... LIST=<list> openroad -python flow/hold_buffers.py
   python3 scripts/hold_buffer_stages.py cts=<list> grt=<list> eco=<list> eco2=<list> final=<list>
   INPUT=<db> CORNER=fast CELL_LIBS=... MACRO_LIBS=... SDC=constraints/todi_itdb_func.sdc \
     SPEF=<spef> | ESTIMATE=global_routing  RESULT=<table> openroad flow/hold_endpoints.tcl
   INPUT=<db> RESULT=<cones> openroad -python scripts/endpoint_cones.py
   python3 scripts/hold_gap.py <estimate table> <extracted table> [--cones <cones> <cones>]
   python3 scripts/port_hold_need.py <hold table> <clock-tree pin list>

``make clock-tree-table`` writes ``clock_tree_<corner>.txt`` and a pin list
for each corner. The reports of this record are kept in ``reports/``:
``clock_tree_release_slow.txt``, ``clock_tree_release_fast.txt``,
``hold_buffers_release_stages.txt``, ``hold_gap_release_fast.txt`` and
``port_hold_release_fast.txt``.

6. Not measured
===============

- The gap was measured at FF only, on one estimate (that of the global-route
  stage). The tree stage's placement estimate was not compared.
- The cone check covers cells, places and loads, not the wires of
  neighbouring nets.
- The hold need was split into its parts for the port paths only. The
  register-to-register buffers (2,775 to 3,890, of which 753 came at global
  route) were counted by stage but not traced to their paths.
- ``6_eco2.odb`` was tabled with its own extraction and agrees with
  ``final.odb`` within 0.3 ps on every register group (the third pass
  changed only the SRAM branches). Its hold endpoints were not timed.

7. Release 1.1 tree
===================

The tree stage now builds both trees itself ("Todi-ITDB Integrity-Tree
Drain Buffer", section 17.8). Every ``clk`` register sits below one leaf
buffer, one gate-level cell, five tree levels and three trunk buffers. Run
``route_tree`` was started from an empty build folder at 3e90f70 with
``make signoff SIGNOFF_ARGS=--record``.

7.1 Structure
-------------

The table gives the cells of the tree stage database (``4_1_cts.odb``).

===========================  ==========  ============================================
Level                        Cells       Notes
===========================  ==========  ============================================
Leaf buffers, clk            1,276       at most 16 registers within 20 um
Gate level, clk              1,276       1,009 ICGx1 (76 of the RTL, 933 clones), 267 RVT buffers
Tree levels, clk             5           at most six cells a group
Trunk, clk                   3           one buffer every 40 um from the south pin
axi_clk                      18 leaves   four tree levels, two trunk buffers, five delay buffers
Early branch                 35 gates    the fill buffer's gate and its clones, one level up
===========================  ==========  ============================================

The clock-gate cells add 264.8 um2, against 19.9 um2 in 1.0, and the buffers
of the database (tree, leaves and mapping) take 902.2 um2, against 960.8.

7.2 Tree stage
--------------

The clock report was run on the tree stage database with placement
estimates (``make clock-report CLOCK_DB=.../4_1_cts.odb
CLOCK_ESTIMATE=placement``). The table compares it with the same stage of
1.0 (section 1.1) in ps. The 1.1 spread leaves out the 512 registers of the
early branch.

=================================  =============  =============
Figure                             1.0, 4_1_cts   1.1, 4_1_cts
=================================  =============  =============
clk mean, SS / FF                  452.4 / 266.7  435.7 / 254.8
clk spread, SS / FF                165.3 / 92.7   32.3 / 29.3
Early branch lead E, SS / FF       branch of two  34.4 / 22.2
                                   gates
axi_clk minus clk at FF            not taken      +4.7
SRAM clock lead, SS                not taken      50.7 to 63.8
SRAM clock lead, FF                not taken      22.3 to 35.9
=================================  =============  =============

Three SRAM write-data groups missed the 60 +/- 15 ps band at SS (36.6 to
44.0 ps). Their launching registers include the early branch (the fill
buffer writes the counter-cache data), so their mean lies 8 to 15 ps ahead of
the register mean, which the branch buffers of this run were set against.
The tree stage now sets each SRAM against the mean of its pin groups'
launching registers, and aims 67 ps ahead (trial databases ``b11`` and
``b12``, section 7.4).

7.3 Hold buffers
----------------

The repair after the tree (``4_cts.odb``) placed 4,646 hold buffers, against
5,165 at the same stage of 1.0:

=================================  ======  ======
Cause                              1.0     1.1
=================================  ======  ======
Input port to port register        1,414   3,493
Scan input between neighbours        940     822
Register to register               2,775     326
Register to SRAM input                36       5
Total                              5,165   4,646
=================================  ======  ======

The balanced tree removes almost all register-to-register buffers. The
port share rose, because the drain input register (553 registers, 2,237
buffers on ``drain_data``) stays on the main tree (review finding 12) and
its hold need at FF is the derate of the whole insertion. The node response
(994 buffers) sits on the early branch. Every hold buffer is a
``BUFx2_ASAP7_75t_R``. The five SRAM-input buffers lie on ``wd_in`` of
``u_line_high``, whose clock led by 22.3 ps at FF.

7.4 SRAM branch trials
----------------------

The SRAM branch step was changed three times during the run and tried on
scratch copies of the placed database (tree stage only, placement
estimates). Leads are those of the clock report at SS, in ps.

==========  ==========================================  ===============  ===========================
Trial       Step                                        Macro lead, SS   Result
==========  ==========================================  ===============  ===========================
b7          any buffer tap, drive trim, register mean   72.6 to 94.0     slew step after the branches
                                                                         sped six pins up
b10         taps on levels 1 and 2, drive trim          50.7 to 63.8     ``route_tree``; every branch
                                                                         at its largest drive
b12         as b10, pin-group target 67 ps              (not reported)   all branches late by up to
                                                                         24 ps at the largest drive
b13         taps on levels 1 to 3, pin-group target     70.7 to 93.2     five macros over 75 ps
==========  ==========================================  ===============  ===========================

In b13 six branches came within 9 ps of their target as the tree stage
times it, and the two line SRAMs stopped 18 and 24 ps early at the slew
bar. The clock report then puts the launching registers about 10 ps later
than the tree stage does, so every lead reads about 10 ps longer. The cause
of that gap was not found. The tree stage on main is that of b13 and misses
the SRAM bands. The branch buffers load the tree nets they hang on, which
moves the registers below them later after the target was taken. Trial
b14 (main's tree stage, the target timed again in every round) moved the
targets up by 4 to 26 ps, and then six branches stopped 6 to 26 ps early at
the slew bar on their level-3 taps (BUFx6f, 44.2 to 44.9 ps). Its clock
report was not run.

The trials after b14 changed only the SRAM step. b15 ran the whole tree
stage; t1 to t7 ran the SRAM step alone on b14's tree-stage database
(``4_1_cts.odb`` with its branch buffers and stages taken out), which gives
the same arrivals as b15 up to that step. "Error" is the pin's arrival
against the stage's target at SS, as the stage times it; the pin-group
leads are those of the clock report (placement estimates, SS).

=====  =============================================  ================  ==================================
Trial  Step                                           Error, SS (ps)    Result
=====  =============================================  ================  ==================================
b15    RVT BUFx2 delay stage where over 5 ps early,   -3.9 to +27.4     the buffer, trimmed after the
       branch buffer trimmed                                            stage, went to BUFx16f and stayed
                                                                        late
t1     stage trimmed instead of the buffer            -4.0 to +16.0     pin-group leads 40.1 to 77.5;
                                                                        four groups out of the band
t2     as t1, stage only where over 10 ps early       -5.8 to +2.7      no clock report
t3     as t2, target clamped inside each group's      -9.1 to +8.6      data_high0 and data_high1 left
       band                                                             6.6 and 9.1 ps early at the slew
                                                                        bar, address lead about 77 and 80
t4     as t3, stage also where a group leads over     -4.0 to +15.6     stages overshoot at their largest
       the band; nearer of two drives kept                              drive
t5     as t4, buffer steps up once the stage is at    -3.5 to +13.2     two write-data groups 42.8 and
       its largest                                                      42.4 (45 is the edge)
t6     as t5, first stage at the tap                  -4.3 to +16.5     no better; both t5 and t6 ran out
                                                                        of trim rounds (12)
t7     as t5, stage comes at its largest drive, 16    -0.8 to +6.5      main's tree stage; clock report
       trim rounds                                                      below
=====  =============================================  ================  ==================================

In t1 the counter cache's address registers turned out 13 to 22 ps later
than its write-data registers (445 against 422 to 431 ps at SS), so one
clock pin can meet the band for both groups only within a window of 8 to
17 ps, and the target is clamped into that window from t3 on. A delay stage
adds 15 to 20 ps even at its largest drive, which is coarser than the
windows: a branch a few picoseconds early at the slew bar can't be moved by
a small amount. From t5 on, a branch with a stage also steps its buffer up
once the stage is at its largest drive, and from t7 on the stage comes at
its largest drive, so that the ladder fits in the trim rounds.

The clock report of t7 (``make clock-report`` on its database, placement
estimates) passes every bound: pin-group leads 46.3 to 70.7 ps at SS,
``clk`` spread 38.2 ps at SS and 32.6 ps at FF, E 37.4 ps and 23.9 ps, the
other port registers 0.8 ps and -3.9 ps from the mean, ``axi_clk`` +3.0 ps
at FF, and no hold buffer on an SRAM input (hold repair had not run).

7.5 Detailed routing of route_tree2
-----------------------------------

``route_tree2`` (``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder at df8dc8c) passed the tree stage (the clock report as for t7 above)
and the stop after global routing (0 overflow, setup +32.4 ps, spread
50.2 ps at SS and 31.2 ps at FF, SRAM leads against the register mean 53.0
to 73.6 ps at SS). Detailed routing then cleared its markers far more
slowly than 1.0's (``route_one_lane.rst``), counted after each iteration:

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===
Iteration  0       1       2       3      4      5      6      7      8      9    10   11   12   13   14   15
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===
Markers    50,556  16,848  15,396  4,628  2,826  1,994  1,607  1,320  1,063  843  671  501  423  389  365  344
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===

The run was stopped after the 15th iteration (2 h 33 min of detailed
routing at 12 threads, the last iterations at about 10 minutes each), to
give the machine to the trial of the rule below. It has no ECO, final
database, sign-off verdict, power or final area.

From the second iteration on nearly every marker is a rect-only marker on
M5 (384 of 389 after iteration 13), and 363 of those lie on clock nets with
the wide rule: the tree levels, the clock-gate clones' outputs and the
``axi_clk`` tree. The technology LEF gives M5 the width table 0.024, 0.12,
0.216 um and up, and M6 and M7 0.032, 0.16 um and up, so the double width
of the rule (0.048 um on M5, 0.064 um on M6 and M7) is no legal width on
any of the three layers. Where such a wire meets a via or a pin of the
default width, the merged shape is no rectangle, which the layer's
rect-only rule forbids, and the router can only work round it piece by
piece. The same markers held ``route_tree`` at 1,610 after six iterations.

The fix keeps the double spacing and takes each layer's default width, the
smallest in its table (the next, 0.12 um on M5, is five times as wide). A
scratch run with that rule (global and detailed routing again on the
global-route database of ``route_tree2``, four threads) was started to
check it. At four threads its first pass ended at 38,465 markers, against
50,556 with the double width; it was then started again at 14 threads
once ``route_tree2`` was stopped, with the same first pass. After the first
optimization iteration it held 9,928 markers (16,848 with the double
width), none of them rect-only: 3,909 end-of-line keep-outs, 3,104 shorts
and 970 spacings, 4,186 on M3, 3,524 on M2 and 236 on M5, the kind that
1.0's routing cleared by its seventh iteration (``route_one_lane.rst``).
The trial then routed to no marker after the eighth iteration, in 1 h
6 min of detailed routing at 14 threads:

=================  ======  =====  =====  ===  ==  ==  ==  ==  ==
Iteration          0       1      2      3    4   5   6   7   8
=================  ======  =====  =====  ===  ==  ==  ==  ==  ==
Default width      38,465  9,928  7,781  424  17  15  12  12  0
=================  ======  =====  =====  ===  ==  ==  ==  ==  ==

The last 12 markers were seven shorts to the supply rails on M3, one
spacing to the ``u_tag0`` blockage on M4 and four end-of-line markers on
M2. The trial's database was not timed and ran no further stage.

Main's flow at d3ca14b (run ``route_rule``) was then run from the tree
stage to global routing on a copy of ``route_tree2``'s placement (a
scratch build, not a sign-off run). The tree stage came out identical to ``route_tree2``'s, since the
placement estimates do not see the rule's width. On global-route
parasitics the narrower wires lengthen the tree, and the stop ahead of
detailed routing passed:

================================  ================  ================
Global route                      double width      default width
================================  ================  ================
Setup, hold (ps)                  +32.4, +0.6       +25.0, +7.7
``clk`` mean at SS / FF (ps)      428.5 / 242.6     444.8 / 260.0
``clk`` spread at SS / FF (ps)    50.2 / 31.2       43.3 / 35.4
SRAM lead against the mean (ps)   53.0 to 73.6      55.8 to 68.9
Clock slew at SS (ps)             49.8              49.3
Standard-cell area (um2)          10,893.7          10,899.5
================================  ================  ================

The FF spread lies 4.6 ps inside its 40 ps bound, the closest of the
figures to its limit.

7.6 Run route_release
---------------------

``route_release`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at a950aa6, with the checkout untouched (started 10:02,
synthesis to global route in 46 minutes). Its tree stage and global route
gave the figures of ``route_tree2``'s tree stage and of ``route_rule``
above, digit for digit. Hold buffers by cause, from
``flow/hold_buffers.py``:

=================================  =======  ========
Cause                              4_cts    5_1_grt
=================================  =======  ========
Input port to port register        3,582    3,599
Scan input between neighbours      826      920
Register to register               340      411
Register to SRAM input             0        0
Total                              4,748    4,930
=================================  =======  ========

Detailed routing at 12 threads reached no marker after its eighth pass,
in 1 h 10 min (pin access 3 min 45 s):

=========  ======  =====  =====  ===  ==  ==  ==  ==
Iteration  0       1      2      3    4   5   6   7
=========  ======  =====  =====  ===  ==  ==  ==  ==
Markers    38,121  9,150  7,568  417  42  6   6   0
=========  ======  =====  =====  ===  ==  ==  ==  ==

On the wires extracted from the routed database the ECO stage read setup
-5.8 ps at SS (+195.6 ps at TT, +276.5 ps at FF) and hold +10.6, +8.9 and
+4.0 ps, and 962 pins over the slew margin. It added 109 cells (two
``scan_out`` port buffers, the rest setup and hold repair) and routed the
215 nets without wires again. The first detailed route stopped with
DRT-1231 (no access point) on ``entry_leaf[562]_reg/SI``, a pin of a net
that the ECO had not touched; the stage destroyed that net's wires and
routed once more, as it was written to, and the second route stopped in
its third pass with DRT-1231 on ``line_data[178]_reg/SE``. The stage
failed, and with it the run, after 2 h 45 min.

Why the router lost the access points of those two pins was not traced;
the failed stage wrote no database to look at. The ECO stage now routes again after each such stop, up to six times,
each time without the wires of the nets named, and fails on a pin whose
net has no wire left (90cfe3e). No stage before the ECO changed, so a
run at 90cfe3e repeats every stage of ``route_release`` up to the ECO.

The run was then resumed in the same build folder with the checkout at
90cfe3e (``make signoff SIGNOFF_ARGS=--record``), which ran the ECO stage
and everything after it again. That database is not a release candidate,
since the checkout moved before the ECO stage. Its ECO stopped twice on
DRT-1231 (the same two pins) and routed on the third attempt, but the
router then left 147 markers that it no longer worked on: from its fifth
pass to its twentieth, each pass took no time and left the count at 147
(79 shorts, 45 end-of-line keep-outs, 11 spacings). A copy of the ECO's
database routed again by a router in a new session (six threads, fill
taken out) reached no marker in one pass, and the flow now does so in a
stage of its own (``flow/eco_route.tcl``, d5072dd). That stage, run in the
flow at 12 threads on a copy of the build folder, also left no marker, and
``signoff run --only routing,drc,lvs`` passes on the final database made
from it. The sign-off's slew failure below stands on that database too.

The sign-off run on the final database ended in SIGNOFF FAIL: 27 checks
pass and ``electrical`` fails on slew, 951 pins over the limit at SS (899
at TT, 896 at FF), nearly all the test-enable pins of the clock-gate
clones, the worst at 1.35 ns against 0.32 ns. The routing, DRC and LVS
checks pass on that database despite the 147 markers. Setup is met by
14.9 ps and hold by 9.7 ps at every corner and in both modes. Of the own
checks, scan shift, xcheck, cell audit, final floorplan and hand-off pass
(the model's ``drain_data[0]`` path within 25.9 ps of the flat timing),
and the clock report fails (``runs/reports/own_checks_route_release.txt``).

The clones join the scan-enable nets that the placement stage buffered,
and every later slew repair ran under the mode's case analysis, with
``scan_en`` constant, where ``repair_design`` passes those nets over; the
ECO stage counted 962 pins over the limit before its repair and 951 after
it. From 1c73335 on, every slew repair frees ``scan_en`` first, as the
placement stage does, and global routing stops the flow while a pin is over
the slew or capacitance limit. Run ``route_fix`` (that flow from the tree
stage's timing repair to global routing, on a copy of ``route_release``'s
tree-stage databases) leaves no pin over either limit at global route; the
repair added 11 cells (3.7 um2) at the tree stage.

The own clock report on the final database (extracted wires) fails:

=================================  ==============  ==============  ==============
Figure                             Tree stage      Global route    Final
=================================  ==============  ==============  ==============
``clk`` mean, SS / FF (ps)         438.6 / 256.5   444.8 / 260.0   420.3 / 246.1
``clk`` spread, SS / FF (ps)       38.2 / 32.6     43.3 / 35.4     54.8 / 42.1
E, SS / FF (ps)                    37.4 / 23.9     not taken       36.8 / 24.1
Other port registers, SS / FF      +0.8 / -3.9     not taken       +4.5 / -1.6
``axi_clk`` minus ``clk``, FF      +3.0            not taken       +2.6
Pin-group leads at SS (ps)         46.3 to 70.7    not taken       41.4 to 70.5
=================================  ==============  ==============  ==============

The FF spread misses its 40 ps bound by 2.1 ps, and the four counter-cache
data SRAMs' write-data groups lead by 41.4 to 44.4 ps at SS, under the
45 ps edge of the band. The tree's spread grew by 16.6 ps at SS and 9.5 ps
at FF from the tree stage to the extracted wires, and by 11.5 and 6.7 ps
from global route, so neither stage's estimate leaves room for the gap
that extraction adds. ``route_fix`` reads 40.0 and 37.7 ps at global route,
which the same gap would take over both bounds. From the tree stage to the
final database, at SS, the register mean came 18.3 ps earlier, the
counter-cache write-data groups 18.1 to 18.4 ps and their address groups
13.8 ps, but the counter-cache SRAM clock pins only 12.6 to 13.3 ps: the
extracted wires speed the register tree more than the SRAM branches, whose
delay stages drive short wires.

Other figures of the final database, against 1.0's:

=================================  ==============  ==============
Figure                             1.0             ``route_release``
=================================  ==============  ==============
Power at TT, sustained workload    52.6 mW         54.4 mW
Of which clock network             3.6 mW          5.4 mW
Standard-cell area                 10,786.9 um2    10,746.0 um2
Instances, taps included           78,829          76,733
Hold buffers                       8,554           5,026
Clock edits after routing          three passes    none
=================================  ==============  ==============

The hold buffers on the final database are 3,615 on input ports, 986 on
scan inputs and 425 between registers, none on an SRAM input. The power
rose by the clock network's 1.7 mW: the tree drives 1,009 clock gates
where 1.0 drove 76.

7.7 What holds the hold buffers over 4,000
------------------------------------------

The balanced tree removed nearly all the register-to-register buffers
(2,775 at 1.0's tree stage, 340 at ``route_release``'s, 425 on its final
database), and the scan order by clock gate keeps the scan share under
1,000. The final database holds 5,026, 3,615 of them on input ports. What
is left over the 4,000 target lies on two input buses, 2,294 buffers on
``drain_data`` and 1,017 on ``node_rsp_data`` at the tree stage of
``route_tree2`` (the same database as ``route_release``'s). The figures below are taken from the
clock report at the tree stage; no run tried to move them.

- The 512 ``drain_data`` paths end on the drain input register (553
  registers, main tree). Their minimum input delay is 0 against the
  register mean, so at FF each path must cover the hold time, 8 ps of
  uncertainty and the 0.95 and 1.05 derates on the whole insertion, about
  26 ps of 260 ps at global route: four or five RVT buffers a path.
- Moving the drain input register onto the early branch would take about
  E (24 ps at FF) off each path, but that register launches into the write
  data of the two line SRAMs, whose address and enables come from 151
  ungated registers and the 32 entry address gates on the main tree. One
  clock pin leads two groups E apart by 45 to 75 ps at SS only if E is at
  most 30 ps; E is 37.4 ps. The address registers would have to join the
  branch too, and every path from them into the main tree would then need
  E more hold (review finding 12). The flow hangs whole clock gates on the
  branch, and ungated registers share leaf buffers, so this needs a branch
  for a chosen set of ungated registers, which was not written.
- The ``node_rsp_data`` registers are on the early branch already. A larger
  E would take buffers off their paths, but the same registers write the
  counter-cache data SRAMs, whose address registers are on the main tree:
  for ``u_data_low0`` the two groups lie 23.2 ps apart at SS, which leaves
  one clock pin a window of 6.8 ps in the band. E can grow by no more than
  that window.

7.8 Branch balance on the registers
-----------------------------------

The per-branch arrivals of ``route_release`` were taken from its tree-stage,
global-route and routed databases (every register's late arrival with the
derates at 1, grouped by the third-level tree cell above it; probe run on
the databases, not a flow stage). At SS on placement estimates:

==================  =========  ===========  ===========  ===========
Third-level branch  Registers  ``4_1_cts``  ``4_cts``    Routed
==================  =========  ===========  ===========  ===========
clk_tree_3_2808     1,805      437.4        435.4        418.8
clk_tree_3_2809     1,012      436.2        434.3        420.4
clk_tree_3_2810     1,946      436.4        434.6        416.1
clk_tree_3_2811     1,846      440.9        438.7        421.9
clk_tree_3_2812     2,692      450.7        450.2        438.0
clk_tree_3_2813     2,509      435.5        433.4        412.1
clk_tree_3_2814     728        435.9        434.3        418.2
==================  =========  ===========  ===========  ===========

One branch of seven reached its registers 14 ps after the others at the
tree stage and stayed late through routing; its registers set the top of
the spread at SS and FF on the final database. The level balance had
evened the outputs of the third level within 5.3 ps (``cts.log``): six of
the eight SRAM branches hang on that branch's output through their delay
stages, and their input load came after the balance. The lowest registers
are single leaves at the smallest drive below cells at their smallest
drive (``core_read_data``, FF 228.2 ps against a mean of 247.0 ps).

The tree stage now balances on the registers too (``register_balance`` in
``flow/clock_lib.tcl``, specification 17.8): from the root's children down
to the leaves, each cell is sized toward the mean of all the main-tree
registers, once before the SRAM branches hang and once after, with the
clock slew and the SRAM trim redone after the second pass. Three trials of
it were run from the tree stage to global route on a copy of
``route_fix``'s placement, then the flow from an empty build folder:

- ``balance_ss`` (421081f), balanced at SS alone: on placement estimates
  the spread fell to 26.0 ps at SS, but stayed at 31.6 ps at FF, where the
  third-level branches lay 8.3 ps apart (3.4 ps at SS), since wire delay
  does not scale between the corners as cell delay does. It stopped at
  global route (FF spread 41.1 ps against the 34 ps stop, clock slew
  89.7 ps, 8 data pins over the slew limit behind hold buffers).
- ``balance_both`` (b2309d8), with the FF error weighed by 1.5: 35.7 and
  29.3 ps at the tree stage, 36.5 and 32.8 ps at global route, where it
  stopped on clock slew (89.0 ps: the early leaves slowed to the smallest
  drive after the slew step).
- ``route_balance`` (543c076, below): the slew step runs again after the
  second balance, global route repairs slew again after hold, and the
  gate-level buffers and leaves may reach LVT drives of 8 to 12.

The counter-cache SRAM window needed E to come down: with the register
balance, their address registers move to the mean, and the write-data
registers stay E ahead of it. E is aimed at 24 ps at SS and 16 ps at FF,
and the SRAM aim keeps a 5 ps guard above the band's lower edge. On
``route_balance``'s tree stage the two groups of ``u_data_low0`` lie
12.2 ps apart at SS (23.2 ps in ``route_release``).

Run ``route_balance`` is ``make signoff SIGNOFF_ARGS=--record`` from an
empty build folder at 543c076, with the checkout untouched (3 h 05 min).
Its clock figures, from the clock report at each stage (placement
estimates, global-route parasitics, then the extracted SPEF of the final
database):

=================================  ==============  ==============  ==============
Figure                             Tree stage      Global route    Final
=================================  ==============  ==============  ==============
``clk`` mean, SS / FF (ps)         not taken       445.4 / 260.4   421.8 / 246.9
``clk`` spread, SS / FF (ps)       32.6 / 30.1     34.2 / 31.0     39.4 / 37.5
E, SS / FF (ps)                    32.6 / 22.5     not taken       33.7 / 23.8
Other port registers, SS / FF      +0.1 / -4.6     not taken       +3.1 / -2.5
``axi_clk`` minus ``clk``, FF      +3.1            not taken       -0.5
Pin-group leads at SS (ps)         55.3 to 69.7    not taken       50.8 to 71.4
Hold buffers                       4,136           4,790           4,920
=================================  ==============  ==============  ==============

The clock report passes on the final database at both corners: the FF
spread has 2.5 ps to spare, and the counter-cache write-data groups lead by
50.8 to 56.2 ps (41.4 to 44.4 ps in ``route_release``). Extraction added
5.2 ps of spread at SS and 6.5 ps at FF to the global-route figures,
inside the 11 ps that the stop allows at SS and 0.5 ps over the 6 ps at
FF; the FF figure passed the stop with 3.0 ps to spare and the clock
report with 2.5 ps. E came out at 33.7 ps at SS,
not the 24 ps aimed at: the clock slew step after the second balance sized
the early leaves back up, since they drive 16 registers each from the
smallest drives (``cts.log``: the early leaves' errors -14.8 to -4.3 ps
before it). The windows of the SRAMs held all the same, because the
address registers no longer lie 13 ps ahead of the mean.

The hold buffers fell from 5,026 to 4,920 (3,305 on input ports, 1,046 on
scan inputs, 569 between registers), still over the 4,000 target. The
clock network draws 5.42 mW of the 54.42 mW at TT (``route_release`` 5.36
of 54.39), and the standard cells cover 10,754.8 um2.

The sign-off ended in SIGNOFF FAIL on the electrical check alone: 14 pins
over the 320 ps slew limit at SS (13 at TT, 15 at FF), the worst
``u_drain_buffer.g_entry[16].u_version_gate.u_icg_clone_7/SE`` at
333.4 ps. Every other check passes, and setup is met by 25.0 ps and hold
by 10.0 ps. The pins lie on one scan-enable net of 84 loads, driven by a
``BUFx24`` that a slew repair inserted, with the version gates' clones of
several drain-buffer entries spread over 54 um of height. Global
route counted no pin over the limit on its parasitics, and the ECO stage
counted 41 on the extracted wires before its repair and 15 after: its
slew repair found 8 nets, since the stage times changed nets on Steiner
estimates, and the stage does not stop on what is left.

7.9 Not done
------------

- No run has yet signed off from an empty build folder at one commit.
  ``route_balance`` (543c076) misses only the slew of 14 test-enable pins
  at SS, by at most 13.4 ps; the ECO stage neither repairs them on the
  extracted wires nor stops on them. Release 1.1 is not cut.
- E is 33.7 ps at SS, 9.7 ps over the aim of 24 ps (inside the clock
  report's 24 +/- 15 ps): the slew step undoes the early leaves' balance.
- The lowest and highest registers are single leaves whose every cell up
  to the second tree level is at its smallest or largest drive, under
  clock gates that cannot be resized; sizing alone does not move them.
- The branch balance on global-route parasitics was written and taken out:
  resizing cells after global routing stopped the stage with EST-0104 (an
  inconsistent parasitics state), also when the design was legalized and
  routed again before the next estimate.
- The hold buffers stay over 4,000: 4,920 on ``route_balance``'s final
  database (section 7.7). The other remedy of review finding 12 was not
  tried.
- Power at TT is 1.8 mW above 1.0's, all of it in the clock network.
- Repeated helper code (``pin_arrival`` and ``gated_registers`` in
  ``cts.tcl`` and ``eco.tcl``, corner loading in ``eco.tcl`` and
  ``load.tcl``, ``remove_unloaded`` in ``scan.py`` and ``scan_order.py``) is
  not folded.

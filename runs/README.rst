==========
Flow runs
==========

1. Runs
=======

Each row is one run of the flow on the block, with 40 ps of setup
uncertainty and the 5% (10% on the SRAMs) derates of the functional
constraints. Slack is in ps. Area is
the standard-cell area, taps included. The runs before the full RTL used a
stand-in top with the full port list and the eight macros, and their figures
are not carried here.

The table lists every run that reached a figure on the full RTL. Markers
are those of detailed routing, instances count the standard cells with taps
(fill excluded), and hold buffers are those of hold repair (``hold<N>``).

=================  ============  =========  ========  =====  ===========  =======  ========  =========  ======
Run                Stage         Setup WNS  TNS       Hold   Overflow     Markers  Area um2  Instances  Hold
                                                                                                        buffers
=================  ============  =========  ========  =====  ===========  =======  ========  =========  ======
place_abc_buffers  global place  stopped    stopped   n/a    not reached  n/a      n/a       n/a        n/a
place_scan_enable  placement     -2,182.8   -5,318.4  +19.5  0.099        n/a      11,820.0  n/a        0
place_first        placement     +62.0      0         +20.0  0.099        n/a      11,924.6  81,610     0
place_second       placement     +105.2     0         +19.5  0.099        n/a      11,908.7  81,459     0
cts_first          clock tree    +31.3      0         +7.7   n/a          n/a      13,183.3  95,788     12,402
route_first        global route  stopped    stopped   n/a    78,948       n/a      13,183.3  95,788     12,402
route_second       global route  stopped    stopped   n/a    2,687        n/a      13,183.3  95,788     12,402
route_third        global route  +33.1      0         -3.9   0            n/a      13,183.3  95,788     12,402
route_third        routed        +11.7      n/a       -21.3  0            4,607    13,183.3  95,788     12,402
route_one_lane     placement     +76.3      0         +18.4  n/a          n/a      10,003.0  68,596     0
route_one_lane     clock tree    +55.2      0         +7.8   n/a          n/a      10,673.7  75,277     5,165
route_one_lane     global route  +29.9      0         -11.4  0            n/a      10,754.6  76,243     6,006
route_one_lane     routed        n/a        n/a       n/a    0            0        n/a       n/a        6,006
route_one_lane     ECO, run 1    +12.9      0         +4.8   0            0        10,660.5  77,170     6,927
route_one_lane     ECO, run 2    +12.9      0         -22.5  0            0        10,693.7  77,552     7,276
route_one_lane     ECO, run 3    +12.5      0         -3.9   0            0        10,787.4  78,836     8,559
route_one_lane     ECO, run 4    +12.8      0         +7.8   0            0        10,786.9  78,829     8,554
route_tree         placement     +76.3      0         +18.4  n/a          n/a      10,003.0  68,596     0
route_tree         clock tree    +41.7      0         +7.9   n/a          n/a      10,853.1  76,198     4,646
route_tree         global route  +21.5      0         +7.6   0            n/a      10,883.4  76,413     4,723
route_tree2        placement     +76.3      0         +18.4  n/a          n/a      10,003.0  68,596     0
route_tree2        clock tree    +51.1      0         +3.8   n/a          n/a      10,862.0  76,307     4,748
route_tree2        global route  +32.4      0         +0.6   0            n/a      10,893.7  76,545     n/a
route_rule         global route  +25.0      0         +7.7   0            n/a      10,899.5  76,624     n/a
route_release      placement     +76.3      0         +18.4  n/a          n/a      10,003.0  68,596     0
route_release      clock tree    +51.1      0         +3.8   n/a          n/a      10,862.0  76,307     4,748
route_release      global route  +25.0      0         +7.7   0            n/a      10,899.5  76,624     4,930
route_release      routed        -5.8       n/a       +4.0   0            0        10,899.5  76,624     4,930
route_release      ECO           +14.9      0         +9.7   0            147      10,746.0  76,733     5,026
route_fix          clock tree    +51.1      0         +3.8   n/a          n/a      10,865.7  76,318     4,748
route_fix          global route  +27.6      0         +7.8   0            n/a      10,924.4  76,865     n/a
balance_ss         clock tree    +45.6      0         +4.1   n/a          n/a      10,825.0  75,760     4,189
balance_ss         global route  stopped    stopped   -3.2   0            n/a      n/a       n/a        n/a
balance_both       clock tree    +34.5      0         +2.4   n/a          n/a      10,864.1  76,344     4,773
balance_both       global route  stopped    stopped   +1.6   0            n/a      n/a       n/a        n/a
route_balance      clock tree    +38.6      0         +3.0   n/a          n/a      10,825.0  75,707     4,136
route_balance      global route  +13.6      0         -1.0   0            n/a      10,905.5  76,525     4,790
route_balance      routed        -23.2      n/a       -0.2   0            0        n/a       n/a        4,790
route_balance      ECO           +25.0      0         +10.0  0            0        10,754.8  76,670     4,920
mend_early         clock tree    +76.7      0         +8.7   n/a          n/a      10,826.5  75,877     4,559
mend_early         global route  stopped    stopped   +3.1   0            n/a      n/a       n/a        n/a
route_mend         clock tree    +76.7      0         +8.7   n/a          n/a      10,826.5  75,877     4,559
route_mend         global route  +38.0      0         -1.3   0            n/a      10,888.7  76,530     n/a
route_mend         routed        +45.4      n/a       +1.6   0            0        n/a       n/a        n/a
route_mend         ECO           +45.4      0         +10.0  0            312      n/a       n/a        n/a
route_mend         ECO route     +45.4      0         +9.6   0            0        10,739.2  76,700     5,235
route_repeat       clock tree    +76.7      0         +8.7   n/a          n/a      10,826.5  75,877     4,559
route_repeat       global route  stopped    stopped   -10.1  0            n/a      n/a       n/a        n/a
=================  ============  =========  ========  =====  ===========  =======  ========  =========  ======

The ``clk`` register spread of the clock tree rows is given below, in ps,
from the clock report timed on the stage's database (late arrivals, derates
at 1; placement estimates at the tree stage, global-route parasitics at
global route, extracted wires on the final database). The 1.1 figures leave
out the early input branch.

=================  ============  =========  =========
Run                Stage         SS         FF
=================  ============  =========  =========
route_one_lane     clock tree    165.3      92.7
route_one_lane     global route  165.9      93.3
route_one_lane     final         153.5      90.9
route_tree         clock tree    32.3       29.3
route_tree         global route  40.7       22.4
route_tree2        clock tree    38.2       32.6
route_tree2        global route  50.2       31.2
route_rule         global route  43.3       35.4
route_release      clock tree    38.2       32.6
route_release      global route  43.3       35.4
route_release      final         54.8       42.1
route_fix          global route  40.0       37.7
balance_ss         clock tree    26.0       31.6
balance_ss         global route  35.6       41.1
balance_both       clock tree    35.7       29.3
balance_both       global route  36.5       32.8
route_balance      clock tree    32.6       30.1
route_balance      global route  34.2       31.0
route_balance      final         39.4       37.5
mend_early         global route  42.5       27.8
route_mend         global route  39.4       28.9
route_mend         final         49.6       31.7
route_repeat       global route  41.1       27.3
=================  ============  =========  =========

``route_tree2`` is the full flow from an empty build folder at df8dc8c,
whose tree stage adds the SRAM delay stages and the per-group clamp of the
SRAM target (``clock_tree.rst``, section 7.4) to that of ``route_tree``.
It was stopped in detailed routing at 344 markers (section 7.5 there).
``route_rule`` is main's flow at d3ca14b, with the default-width clock
rule, from the tree stage to global routing on a copy of ``route_tree2``'s
placement; its tree stage equals ``route_tree2``'s.

``route_release`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at a950aa6, with the checkout untouched. Its stages up to
global routing give the figures of ``route_tree2`` (tree stage) and
``route_rule`` (global route), as the flow repeats at a fixed thread count.
Detailed routing reached no marker after its eighth pass. The routed row
gives the slack that the ECO stage reads from the extracted wires at SS,
TT and FF before any repair. The ECO stage then stopped with DRT-1231 in
its second detailed route (``clock_tree.rst``, section 7.6). The run was
then resumed in the same build folder at 90cfe3e, whose ECO stage routes
again after each such stop; every stage before the ECO was kept. The ECO
row gives the sign-off run's slack (worst over SS, TT and FF) and area on
that final database, which kept 147 markers of the ECO's route. Its
sign-off ended in SIGNOFF FAIL on slew alone, and its clock report failed
(section 7.6 there). Instances are those of the cell audit plus the taps.

``mend_early`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at 73293cc, with the mended RTL and the 30 ps phase between
the clocks; it stopped at global route on three SRAM leads and two slew
pins. ``route_mend`` is the same from an empty build folder at 5443157,
whose stop allows for both; its checkout moved to 934fa1e and then 7157886
before the ECO stage. The ECO row gives the stage's own figures (changed
nets on estimates) and the markers that its route left. The ECO route stage
then failed on DRT-1231, and the run was resumed from that stage at
d55d778, which routed to no marker and wrote the final database. The ECO
route row gives the sign-off run's slack (worst over SS, TT and FF) and
area on that final database; instances are the cell audit's 71,133 plus
5,567 taps. The sign-off ended in SIGNOFF PASS, and all six own checks
passed, two of them run again at 0dc5175 on hand-off views written again
(``route_mend.rst``, section 5; ``runs/reports/signoff_route_mend.txt``,
``own_checks_route_mend.txt``). ``make signoff`` run again on that
database at b7a9be0 gave the same verdict and figures with all six own
checks in its loop, and the release run passes on it.

``route_repeat`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at 0dc5175, with the checkout untouched. Its files equal
``route_mend``'s up to the scan order; the tree stage's mirroring turned one
register the other way, global route differed, and the check ahead of
detailed routing stopped it on hold (-10.1 ps against -10 ps;
``route_mend.rst``, section 7).

``route_fix`` is the flow at 1c73335, which repairs slew with ``scan_en``
free, from the tree stage's timing repair to global routing, on a copy of
``route_release``'s tree-stage databases (``4_1_cts.odb`` kept).

``balance_ss`` (421081f) and ``balance_both`` (b2309d8) are the tree
stage with the branch balance on register arrivals, run from the tree
stage to global routing on a copy of ``route_fix``'s placement, which
those commits leave unchanged. ``balance_ss`` balances at SS alone and
aims E at 24 ps; its third-level branches came out within 3.4 ps of each
other at SS but 8.3 ps apart at FF. ``balance_both`` weighs the FF error
by 1.5. Both stopped at global route before detailed routing, as the
flow's stop is written to: ``balance_ss`` on a clock slew of 89.7 ps, 8
data pins over the slew limit behind hold buffers and the FF spread;
``balance_both`` on a clock slew of 89.0 ps alone (the early leaves
slowed to the smallest drive after the slew step), with setup +20.6 ps.
Global route gives the worst setup and hold in the stop's report on the
failed database.

``route_balance`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at 543c076, with the checkout untouched from start to end
(3 h 05 min). Global route passed its stop (spread bounds 49 and 34 ps).
Detailed routing reached no marker after its ninth pass. The routed row
gives what the ECO stage read on the extracted wires before its repair
(worst setup at SS, worst hold at FF). The ECO's route stopped once on
DRT-1231 and routed on its second attempt with 62 markers, which the ECO
route stage took to none. The ECO row gives the sign-off run's slack and
area; instances are the cell audit's 71,103 plus 5,567 taps. The sign-off
ended in SIGNOFF FAIL on the electrical check alone (14 test-enable pins
of clock-gate clones over the slew limit at SS), and all six own checks
passed (``runs/reports/signoff_route_balance.txt``,
``own_checks_route_balance.txt``).

The ECO rows give the slack of the full sign-off run on the final
database, the worst over SS, TT and FF. Run 1 repaired timing only. Run 2
added the clock edits of the run record "ECO: clocks and ports of the
routed block". Run 3 ran the ECO in two passes, the second on the first
one's extracted wires. Run 4 adds a third pass that edits only the SRAM
branches and repairs timing. It was built from an empty build folder: the
stages up to routing at 0c473fc, with the same figures as the rows above,
and the ECO passes at 76a22dc. Run 4 is the run that signed off (SIGNOFF
PASS) and that the README cites.

place_second differs from place_first only in the
RTL, whose node_req_write register gained its reset. Its worst clk path runs
from the head of the group queue in u_leaf_cam to the group_leaf register
(+105.2 ps). The root counter increments follow at +126 ps, mapped as a
ripple of AND gates.

Up to placement, runs are timed at SS with ideal clocks, overflow is that
of global placement, and hold means little. From
the clock tree on, both corners are loaded (SS and FF), clocks are
propagated, and hold is read in functional mode. Overflow is that of global
routing from the clock tree on; the two stopped runs give the overflow of a
probe with two iterations. route_first and route_second were stopped, and
the grid and the layer reserve changed (records below). The placement,
clock tree and repair were run again on the new grid with the same
figures. Detailed routing of route_third left 49,164 markers after its
first iteration and 19,518 after its second. It was stopped after its
fourth iteration and run again with a limit of 13 iterations, which left
4,607 markers at the node and drain port edges (record
``route_edge_markers.rst``). The routed row gives the slack that the ECO
stage reads from the extracted SPEF of each corner, in both modes at once
(``scan_en`` free), before any repair.

2. Records
==========

The records below give the cause and the fix of each run that changed the
flow.

- ``pdn_m8_stacks.rst``: stacked vias from the rails to M9 through M8 straps.
- ``place_abc_buffers.rst``: synthesis buffers removed ahead of global
  placement.
- ``place_scan_enable.rst``: scan_en buffered while free of its case analysis.
- ``cts_axi_chain.rst``: axi_clk tree delayed to the clk tree at FF, and the
  early branch of the SRAM clock pins.
- ``route_pdn_walls.rst``: via walls under the M8 straps, and the grid
  without M8.
- ``route_adjustment.rst``: a 15% capacity reserve on every routing layer.
- ``scan_constant_net.rst``: the constant net renamed after scan stitching.
- ``route_edge_markers.rst``: detailed-routing markers at the node and drain
  port edges, and the iteration limit of the router.
- ``synth_reset_copies.rst``: the reset copies merged by synthesis, and the
  slack of the reset-gated outputs.
- ``place_one_lane_bands.rst``: band heights of the one-lane block at equal
  use.
- ``cts_hold_causes.rst``: hold buffers by cause, scan order by clock gate
  and the early port clock gates.
- ``cts_clock_slew.rst``: the clock trunk, leaf clusters and driver sizing.
- ``route_one_lane.rst``: pins at three tracks, and detailed routing to no
  marker.
- ``eco_route_one_lane.rst``: the clock and port edits of the ECO stage, its
  three passes, and the four sign-off runs.
- ``clock_tree.rst``: the clk spread of release 1.0 by clock gate, level and
  branch, hold buffers by cause at each stage, the drain port buffers of
  the ECO, and the hold gap between estimated and extracted wires at FF;
  then the tree of release 1.1 built at the tree stage (run ``route_tree``).
- ``route_mend.rst``: the line-port and staging mends and the 30 ps clock
  phase laid out, the stop of ``mend_early`` at global route, and the ECO
  stage's slew split (run ``route_mend``).

``signoff.csv`` is written by ``signoff run --record`` (through ``make
signoff SIGNOFF_ARGS=--record``) and holds the main figures of the last full
sign-off run, run 4 on route_one_lane. The verdict lines of that run are
kept in ``reports/signoff_full.txt``, and those of the release run, which
compares its figures with ``signoff.csv``, in ``reports/signoff_release.txt``.

Excerpts of the stage reports are kept in ``reports/``: the clock insertion
per clock and per SRAM pin, the slack summaries after the clock tree and
after global routing, and the congestion of global routing by layer and at
the macro pin edges and the node port edge.

===========================================================
Route: the line-port and staging mends laid out and signed
===========================================================

1. Change
=========

Three changes reach the layout. The line out register loads only while it
is empty, so that the line port keeps one line every two cycles after a
stall (a443d8c). ``STARTED`` is set from a line inside the region in the
input register, ahead of its walk, so that a staging write answered OKAY
is never passed over at the next ``ENABLE`` rise (7c3dd80). The functional
constraints add 30 ps of phase between ``clk`` and ``axi_clk`` at the pins
to every path between the two clocks, for 70 ps of setup and 38 ps of hold
uncertainty (1fd2d06). The ECO stage also splits the nets that the
extracted wires put over the slew limit (73293cc, 934fa1e).

2. Run mend_early: stop at global route
=======================================

``mend_early`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at 73293cc, the first commit with all three changes. It
stopped at the check ahead of detailed routing:

.. code-block:: text

   global_route: not ready for detailed routing: 2 pins over the slew limit,
   0 over the capacitance limit; u_counter_cache.u_data_high0.u_macro lead
   83.4 ps; u_counter_cache.u_data_high1.u_macro lead 76.5 ps;
   u_counter_cache.u_data_low1.u_macro lead 75.7 ps

The tree itself was in its bounds: a spread of 42.5 ps at SS and 27.8 ps at
FF against the stop's 49 and 34 ps, and clock slew at most 50.7 ps. The
routed estimate put the ``clk`` registers 11.4 ps later than the tree
stage's placement estimate (460.1 against 448.7 ps at SS), while the SRAM
clock pins moved by -1.7 to +12.5 ps, so six SRAM leads grew by 3 to 13 ps.
In ``route_balance`` the final pin-group leads (50.8 to 71.4 ps) lay where
the tree stage had put them (55.3 to 69.7 ps). The stop now lets the SRAM
lead exceed the clock report's band by 10 ps (``ROUTE_LEAD_GAP_PS``); the
clock report on the final database still holds the band itself.

The two pins were the loads of one scan flop's output net
(``s5_node[182]_reg/QN``, an ``SDFHx1`` with a 70 um wire and 22.5 fF), at
321.9 and 327.0 ps against 320 ps on the routed estimate and under the
limit on placement estimates. The stop now leaves up to 10 such pins to the
ECO stage (``ROUTE_SLEW_PINS``), which splits their nets on the extracted
wires (section 3).

3. ECO slew split
=================

The ECO stage lists the pins over the slew limit at SS, TT and FF from the
timer's violator report on the extracted parasitics, with ``scan_en``
free, and gives each such net a buffer halfway from its driver to the
centre of its failing loads, driving the loads nearer to that centre than
to the driver. A line of the report that it does not read stops the stage.

A trial ran the ECO stage of 73293cc on ``mend_early``'s routed database
(its global-route database routed as it was). Of the 54 pins over the limit
at SS it split only the nets of 12: the timer prints instance names without
the escapes that the database keeps (``g_entry[29]`` against
``g_entry\[29\]``), so the 42 test-enable pins of the clock-gate clones were
not found. The pins are now looked up through the timer (934fa1e), and all
54 map to 13 nets: three scan-enable nets of 34 to 67 loads, four nets of
one load that run 180 to 198 um from a ``BUFx3``, and six data nets. The
trial at 934fa1e split 14 nets with 221 cells added, and the sign-off
command's electrical check then passed on the final database (13 of 13
items, every corner and mode), as did slack (36 of 36), parasitics,
corners, crossings, placement, grid and LVS. The trial's sign-off run was
stopped before its end.

The same trial failed three other checks on one cause:

.. code-block:: text

   FAIL  structure    fail loop: 1 combinational loops not listed under
                      [[allow]] what = "loop": (eco_output_scan_out_9_)
                      fail drivers: 1 nets with drivers that can fight ...: scan_out[9]
   FAIL  equiv        fail registers: 1 of 13254 registers' next states differ
                      from the synthesised netlist: u_line_egress.staged_version[25]_reg
   ERROR power        the workload test=workload fails on the final netlist

The ECO stage gives each output port whose net also feeds logic a buffer
of its own, and moves the port to the buffer's new net. The net left behind
it, which the repair before the ECO had named ``scan_out[9]``, kept that
name, and the netlist writer joined it to the port, so the port had two
drivers and the last register of chain 9 read back its own port. The
database itself was connected as intended. The final stage now renames a
net that keeps the name of a port it no longer drives (7157886); the
netlist written from the trial's database then has one driver on
``scan_out[9]``. The trial's routed layout is ``layout_mend_trial.png``.

4. Run route_mend
=================

``route_mend`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at 5443157, which holds the global-route stop of section 2.
The checkout was moved to 934fa1e during detailed routing, before the ECO
stage's inputs were read, so the ECO stage and everything after it ran
with the split of section 3. Every stage before the ECO ran at 5443157.

Its placement (``placed_route_mend.png``) and tree stage gave the figures
of ``mend_early`` digit for digit
(``cts_summary.txt``: setup +76.7 ps, hold +8.7 ps, 75,877 cells, 4,559
hold buffers). Global route did not repeat ``mend_early`` exactly: setup
+38.0 ps and hold -1.3 ps, a spread of 39.4 ps at SS and 28.9 ps at FF,
SRAM leads of 60.2 to 79.7 ps and four pins over the slew limit, so it
passed the stop of section 2. Detailed routing at 12 threads reached no
marker after its fourteenth pass, in 1 h 04 min:

=========  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==
Pass       0       1      2      3    4    5   6   7   8   9   10  11  12  13
=========  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==
Markers    38,712  9,627  8,024  579  108  54  51  50  50  14  11  11  22  0
=========  ======  =====  =====  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==

On the extracted wires the ECO stage read setup +45.4 ps at SS (+241.8 at
TT, +281.5 at FF), hold +4.0, +6.7 and +1.6 ps, and 47 pins over the slew
limit. It split 11 nets and added 170 cells. Its detailed route stopped
three times on DRT-1231, each time on a pin of a net that it had not
touched, and routed again after destroying those nets' wires. It ended
with 312 markers, setup +45.4 ps and hold +10.0 ps (on estimates for the
changed nets) and 3 pins over the slew limit on those estimates.

The ECO route stage, which routes such a database again in a new session,
then failed before its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_mac_engine.g_lane\[0\].result\[21\]_reg/SE does not have access point
   Error: eco_route.tcl, 38 DRT-1231

That stage had no retry. It now destroys the wires of the named pin's net
and routes again, as the ECO stage does (d55d778). The run was resumed in
the same build folder from that stage at d55d778, with the ECO database
kept (``make -o build/todi_itdb/6_eco.odb signoff SIGNOFF_ARGS=--record``).
Its first attempt stopped on the same pin; the second, without that net's
wires, left no marker. The final database and GDS followed, with the cell
audit passing (SLVT 0.01% of the standard cells) and 5,235 hold buffers
(3,437 on input ports, 1,081 on scan inputs, 717 between registers). A
stop then ended the run while the hand-off wrote the SPEF of the fast
corner, which it left cut short.

5. Sign-off
===========

The run was resumed from the ECO route stage's database at d55d778
(``make -o build/todi_itdb/6_eco_route.odb signoff SIGNOFF_ARGS=--record``).
The sign-off command (1.6d) ended in SIGNOFF PASS in about 55 min: 28 checks pass
and six have nothing to judge (``runs/reports/signoff_route_mend.txt``).
Its figures, from its report:

=================================  ==========================================
Figure                             ``route_mend``, final database
=================================  ==========================================
Setup, func, SS / TT / FF          +45.4 / +273.3 / +369.7 ps
Hold, func, SS / TT / FF           +21.2 / +15.1 / +9.6 ps
Setup, shift, SS                   +5.40 ns
Clock slew at register pins, TT    40.3 ps (limit 60)
Port registers from the mean, SS   52.3 ps for ``clk`` (limit 62.5)
Power at TT, workload              54.3 mW (clock network 5.2, SRAMs 40.9)
Static IR drop                     1.68% on VDD and on VSS, 11.8 mV
Standard-cell area                 10,739.2 um2
Coverage                           1,009 of 1,009 lines, 444 of 448 branches
Mutants                            28 of 30 over all modules, 19 of 20 in
                                   control logic (survivors 6, 29 and 98)
=================================  ==========================================

Every path between ``clk`` and ``axi_clk`` carries the 30 ps of pin phase
in its uncertainty (70 ps of setup, 38 ps of hold), so the slack above is
met with that phase either way.

In the own-check loop that follows, the scan shift, four-state reset, cell
audit and final floorplan checks passed. The clock report failed, since it
read the fast SPEF that the stop had cut short::

   [ERROR STA-1670] build/todi_itdb/handoff/todi_itdb_fast.spef line 4746680, syntax error

The hand-off check then started to rebuild the tree stage, because ``make
-o`` is not passed to the sub-make of each own check, and the stages before
the ECO were stamped with an older ``flow/hold.tcl``. It was stopped before
it wrote any database. The hand-off views now go under a partial name and
are renamed when written (0dc5175), so a stopped session leaves none behind
that make takes as done. The views were written again from the same final
database at 0dc5175 (``make -o build/todi_itdb/final.odb handoff``).

``make signoff SIGNOFF_ARGS=--record`` was then run again on the same final
database at b7a9be0, with ``-o`` on ``final.odb``, ``final.def`` and
``final.gds`` and ``MAKE`` set to pass the same ``-o`` to each own check's
sub-make. The sign-off command gave the same check lines and figures as
before, and ``runs/signoff.csv`` came out unchanged. All six own checks
passed in the loop (``runs/reports/own_checks_route_mend.txt``):

- ``clk`` spread 49.6 ps at SS and 31.7 ps at FF (limits 60 and 40), E
  33.8 and 26.0 ps, the other port registers 3.6 and 2.5 ps off the mean,
  SRAM clock pins 58.9 to 71.8 ps ahead at SS and 26.9 to 41.9 ps at FF,
  pin-group leads 51.1 to 71.3 ps at SS, ``axi_clk`` -4.9 ps against
  ``clk`` at FF, no hold buffer on an SRAM input;
- the hand-off model's ``drain_data[0]`` path within 26.9 ps of the flat
  timing, every port a LEF pin. The SS Liberty gives the ``clk`` pin a
  clock tree path of 305.7 to 412.9 ps on a rising edge, and the FF
  Liberty 187.9 to 250.8 ps.

The routed layout is ``layout_route_mend.png``.

6. Release run
==============

``signoff run signoff/todi_itdb.toml -j 4 --release`` on the same final
database, started at 0dc5175 (the checkout moved to b7a9be0 during it, which
changes only records and adds ``scripts/crossing_slack.tcl``), ended in
SIGNOFF PASS: 29 checks pass, and five have nothing to judge. Its record
check compares the run's 18 figures with ``runs/signoff.csv`` of the sign-off
run, and all agree (``runs/reports/signoff_release_route_mend.txt``).

7. Run route_repeat: the flow again from an empty build folder
==============================================================

``route_repeat`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at 0dc5175, with the checkout untouched, to show that the flow
of one commit rebuilds ``route_mend``. Synthesis, floorplan, supply grid,
placement, scan, the tree and the scan order gave files equal byte for byte
to ``route_mend``'s, up to ``4_2_scan_order.odb``. The tree stage's repair
(``4_cts.odb``) differs in one cell: ``optimize_mirroring`` mirrored 23,932
instances where ``route_mend``'s mirrored 23,933, and the register
``u_counter_cache.merged[468]_reg`` stands at the same place with the
orientation FS instead of S. The stage's reports, rounded to 0.1 ps, are the
same. Global route then differed widely (figures of the report of the check
ahead of detailed routing):

=========================  ================  ================
Global route               ``route_mend``    ``route_repeat``
=========================  ================  ================
Setup / hold (ps)          +38.0 / -1.1      +41.4 / -10.1
``clk`` mean at SS (ps)    459.7             471.4
Spread at SS / FF (ps)     39.4 / 28.9       41.1 / 27.3
SRAM leads at SS (ps)      60.2 to 79.7      57.4 to 82.7
Pins over the slew limit   4                 6
=========================  ================  ================

``route_repeat`` stopped at the check ahead of detailed routing on hold,
0.1 ps past the 10 ps that the check allows (``global_route: not ready for
detailed routing: setup 41.4 ps, hold -10.1 ps``). OpenROAD's own tracker
records mirroring in detailed placement as not repeating run to run (pull
request "dpl: make optimize_mirroring deterministic"), and global routing
likewise. The flow therefore does not rebuild ``route_mend`` exactly from
the committed files, and the check after global route may stop a run whose
tree stage passed.

8. Not done
===========

- ``route_mend`` is not a run from one checkout (section 4). Each stage ran
  with the scripts that it has at d55d778, except that the stages before
  the ECO read a ``flow/hold.tcl`` whose ECO slew split differs; only the
  ECO stage calls that procedure. The retry loop of the ECO route stage
  repeats the ECO stage's, and the two are not yet one procedure.
- The flow does not repeat itself from one commit (section 7): the tree
  stage's mirroring differed in one cell, global route by 9.0 ps of hold,
  and the repeat stopped at global route. Leaving out the mirroring, or
  fixing the order of its work, was not tried, and no run from one commit
  has reached sign-off with the mends.
- The trial of section 3 is not a run of the flow from one checkout: its
  global-route database is the one that ``mend_early`` wrote at its stop.
  Its sign-off was run in two parts, and the bench, mutant, RTL, macro,
  routing, DRC, clock, constraint and exception checks were not run on it.
- Hold buffers: 4,559 at the tree stage and 5,235 on ``route_mend``'s
  final database (3,437 on input ports, 1,081 on scan inputs, 717 between
  registers), against 4,136 and 4,920 in ``route_balance``. The 30 ps phase
  of the crossing paths adds to them. The target of at most 4,000 is still
  missed.
- Power at TT on ``route_mend``'s final database is 54.3 mW, over release
  1.0's 52.6 mW.

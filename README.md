# Todi-ITDB

Todi-ITDB is the store-side integrity-tree block of a secure-enclave client CPU, one beside
each memory controller. It takes 512-bit lines drained from the last-level cache, gives each
line a new 56-bit version from its leaf counter, and keeps an arity-8 counter tree of six
levels and its MACs consistent in memory. The block holds a 32-entry drain buffer with a leaf
CAM, a two-way 128-node counter cache, one GF(2^64) hash lane (`NUM_MULTIPLIERS = 1`) and an
AXI4-Lite register file. It is built on ASAP7 at 800 MHz with the yield-approved cell set, as
one flat block named `todi_itdb` with eight SRAM macros.

![Routed layout](runs/layout_route_mend.png)

The picture shows the routed block of run `route_mend` after its ECO and
ECO route stages, with the signal wires over the cells. The line macros sit
at the south end of each column, the four counter-cache data macros in the
middle band with the two tag macros in the channel between them, and the
hash lane and node port in the north band.

## Status

The block on main is signed off in run `route_mend`, and release 1.0 (commit
5a06c1c) stays the released design until release 1.1 is cut (section
"Release"). The RTL, frozen at 7c3dd80, mends two port faults of release
1.0. The line out register loads only while it is empty, so the line port
hands over at most one line every two cycles after a stall with `line_ready`
low. `STARTED` is set from the first line inside the region in the input
register, ahead of its walk, so that no staging write answered OKAY is
passed over at the next `ENABLE` rise. The functional constraints bound the
phase of `axi_clk` against `clk` at the pins to 30 ps either way, at SS and
FF, and every path between the two clocks takes it as uncertainty: 70 ps of
setup and 38 ps of hold ("Todi-ITDB Integration", section 2).

Run `route_mend` is `make signoff SIGNOFF_ARGS=--record` from an empty build
folder at 5443157. Its checkout moved to 934fa1e during detailed routing,
before the ECO stage read its inputs, and to 7157886 before the final stage.
The ECO route stage stopped on DRT-1231 and was resumed from that stage at
d55d778 with the ECO database kept. Each stage ran with the scripts that it
has at d55d778; the stages before the ECO ran with an older `flow/hold.tcl`,
whose only difference is in the procedure that the ECO stage alone calls.
The sign-off command ends in SIGNOFF PASS: 28 checks pass, and six have
nothing to judge (no frozen view, no antenna rules in the kit, no rebuilt
view, no hardened block, no fault of the project's own, and the record that
the run itself writes). A stop had cut short the hand-off view of the fast
corner, which failed the clock report in that run's own-check loop; the
hand-off views were written again from the same final database at 0dc5175,
which writes each view under a partial name. `make signoff` run again on
that database at b7a9be0 (with `-o` on the final files, passed to the own
checks' sub-makes) gives the same verdict and figures, and all six own
checks pass in its loop. The release run (`signoff run --release`) on the
same database ends in SIGNOFF PASS with 29 checks passing, and its 18
figures agree with `runs/signoff.csv`. `signoff/pending` is empty. Records:
`runs/route_mend.rst`, `runs/reports/signoff_route_mend.txt`,
`runs/reports/signoff_release_route_mend.txt`,
`runs/reports/own_checks_route_mend.txt`.

The flow does not yet rebuild this result exactly from one commit. Run
`route_repeat`, the same from an empty build folder at 0dc5175, matched
`route_mend` byte for byte up to the scan order; then the tree stage's
mirroring turned one register the other way, global route came out
differently, and the check ahead of detailed routing stopped the run on a
hold slack of -10.1 ps against the -10 ps it allows (`runs/route_mend.rst`,
section 7).

The table compares the targets with the measured results of `route_mend`
(`make signoff`, parasitics extracted from the routed layout), unless another
run is named. Flow runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, WNS >= 0 | +45.4 ps (func), +5.40 ns (shift) | route_mend |
| Hold at FF, TT and SS | >= 0 | +9.6 ps at FF, +15.1 ps at TT, +21.2 ps at SS | route_mend |
| AXI4-Lite clock | 2.5 ns, divided, synchronous | met (the setup figure above is the worst over both clocks) | route_mend |
| Phase of `axi_clk` against `clk` at the pins | 30 ps either way, SS and FF (integration notes, section 2) | met: the figures above hold with 70 ps of setup and 38 ps of hold uncertainty on every path between the clocks | route_mend |
| Shared-line interval (runs of four, hits) | <= 16 cycles | 11.92 | route_mend, `+test=workload` |
| Unshared-line interval (hits) | <= 48 cycles | 48.00 | route_mend, `+test=unshared` |
| Hit latency without contention | <= 8 cycles | 8 | route_mend, `+test=workload` |
| Line port rate | at most one line every two cycles | met, after a stall included | route_mend, `+test=walk_order` |
| Withheld cells in the routed netlist | none | none | route_mend, `make cell-audit` |
| SLVT share of instances | <= 28% | 0.01% | route_mend, `make cell-audit` |
| Outline and utilization | 1:2 core, 48% | 135.648 x 270.000 um core, 48.8% with taps at the floorplan | route_mend |
| Die area | <= 39,500 um2 | 38,396 um2 (139.968 x 274.320 um) | route_mend |
| Pin edges | drain W, line and node E, keystream N, AXI and clocks S | as required | route_mend, `make final-floorplan` |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals M2 to M7, grid on M1, M2 and M9 | route_mend, `make final-floorplan` |
| Detailed-routing markers, DRC, LVS | none | 0 markers, DRC and LVS pass | route_mend |
| Static IR drop per rail | <= 3% | 1.68% on VDD and on VSS (11.8 mV), at 54.3 mW (TT, sustained workload) | route_mend |
| Clock slew at register pins | <= 60 ps at TT | 40.3 ps | route_mend |
| Port registers against the clock mean | within 62.5 ps | 52.3 ps | route_mend |
| Clock insertion and spread (clk) | 60 ps at SS, 40 ps at FF (specification, section 17.8) | 427.9 ps mean and 49.6 ps spread at SS, 250.1 and 31.7 ps at FF | route_mend, `make clock-report` |
| clk to axi_clk match at FF | within 10 ps | -4.9 ps | route_mend, `make clock-report` |
| SRAM clock lead | 60 +/- 15 ps at SS, 35 +/- 15 ps at FF | 58.9 to 71.8 ps at SS, 26.9 to 41.9 ps at FF | route_mend, `make clock-report` |
| Placed instances | about 50,000 (estimate) | 76,700 with taps, of which 5,235 hold buffers | route_mend |

The function checks of the sign-off command pass in the same run. They
cover the twelve bench runs, coverage (100% of lines, 99.1% of branches),
28 of 30 mutants over all modules and 19 of 20 in control logic, the
testbench on the synthesized and the routed netlist, and equivalence of the
two netlists. The test plan and the arguments for the surviving mutants are
in section 19 of the specification.

Hold buffers make 7.4% of the instances without taps and fill (5,235 of
71,141; `runs/reports/hold_buffers_route_mend.txt`): 3,437 on port inputs,
1,081 on scan inputs and 717 between registers, none on SRAM inputs. That
share is still high for a production block, and over the 4,000 aimed at
(section "Release 1.1").

The two-lane block synthesized to 78,950 cells and placed to 81,459
instances (run `place_second`), far above the estimate of about 50,000
placed instances. The sizing parameter therefore takes the setting nearest
the estimate, one lane, and the throughput limits halve. The two-lane build
stays in the parameter's range and keeps a short testbench run of its own
(`make two-lane`).

The supply grid has rails on M1 and M2 and straps on M9, without the M8
straps of the plan. A strap joined to the rail under it put a via array
along its whole length that blocked every vertical track (run record
"Global route: via walls under the M8 straps"). M8 carries no signal, and
the specification derives the grid as built (section 17.6).

## Use

The project needs the installed tools OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout and the sign-off command `signoff`, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Only `signoff` judges sign-off. A run that ends in SIGNOFF PASS
is signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command, with lint, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, synthesis and the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, supply grid, placement and scan stitching |
| `make cts` | Clock trees of equal depth built by the flow, clock-gate clones, SRAM branches, scan order, and timing repair at both corners |
| `make route` | Global routing, a stop when the tree, timing, slew or capacitance misses its bounds on global-route parasitics, detailed routing and fill |
| `make eco` | Timing repair on the extracted wires of the routed database, without clock edits, and a new detailed route in a session of its own where the ECO's route left markers (specification, section 17.9) |
| `make final` | The ECO stage, then the final database, netlist, DEF and GDS |
| `make handoff` | Hand-off views (GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC per mode) |
| `make handoff-check` | The LEF and Liberty read back by OpenROAD and OpenSTA, and one port path of the model compared with the flat timing |
| `make signoff` | Everything above, then `signoff run` on the whole configuration and the own checks below |
| `make model` | The two Murphi models of the counter-tree protocol (needs the rumur package, outside CI) |
| `make -C tests/formal gf64_mul` | Proof of the GF(2^64) multiplier against a plain reference |
| `make two-lane` | The two-lane build (`NUM_MULTIPLIERS = 2`) under a shortened workload, unshared and misses runs, against 8, 24 and 8 cycles (`tests/run_two_lane.sh`) |
| `make pad-fault` | A pad answered for a wrong counter bit 50 must end the workload run in BENCH FAIL (`tests/run_pad_fault.sh`) |
| `make reset-random` | The reset runs from an all-ones start and three random starts (`tests/run_reset_random.sh`) |

## Hand-off views

`make handoff` builds the views below from the final database
(`build/todi_itdb/final.odb`, after the ECO stage) into
`build/todi_itdb/handoff/`. The Liberty and SPEF of each corner come from a
session of their own, with parasitics extracted from the routed layout and
the functional constraints without the port driving cell.

| View | Contents |
|---|---|
| `todi_itdb.gds` | Layout of the cells and wires. The SRAMs are empty cells, since the platform gives them no layout |
| `todi_itdb.lef` | Abstract with the outline, every signal pin on its edge, the blockages of each layer and the M9 supply straps as VDD and VSS pins |
| `todi_itdb.v` | Netlist without fill and taps |
| `todi_itdb_physical.v` | Netlist with every fill, tap and cell |
| `todi_itdb_slow.lib`, `_typical.lib`, `_fast.lib` | Timing model at SS, TT and FF, with the clock insertion in its arcs |
| `todi_itdb_slow.spef`, `_typical.spef`, `_fast.spef` | Parasitics of the routed layout at each corner |
| `todi_itdb_func.sdc`, `todi_itdb_shift.sdc` | Constraints of each mode, written from the final database |

`make handoff-check` reads the LEF in OpenROAD and the SS Liberty in
OpenSTA, through a wrapper of one instance. It compares one input port's
path to its register in the model with the flat timing of the same path,
with the port budget at 0 in both, and passes within 40 ps, since the model
leaves out the 5% derate that the flat timing applies.

## Sign-off

`make signoff` builds the final database and GDS through the ECO stage, runs
the sign-off command on `signoff/todi_itdb.toml`, and then runs the
project's own checks on the final database. Each own check writes one line to
`build/todi_itdb/reports/own_checks.txt`. The target fails when the verdict is
FAIL or ERROR, or when an own check fails without a row under its key in
`signoff/pending`.

The own checks cover the targets that the sign-off command does not
measure. They are listed below. On `route_mend` all six pass, the
`handoff` check with 26.9 ps between the model and the flat timing of the
`drain_data[0]` path.

| Key | Target | Check |
|---|---|---|
| `scan_shift` | `make scan-shift-check` | Shift through all 16 chains of the final netlist in Icarus, with both clocks at the 10 ns shift period |
| `xcheck` | `make xcheck` | No control output unknown after reset, in a four-state RTL simulation |
| `cell_audit` | `make cell-audit` | No withheld cell in the final DEF, and SLVT at most 28% of the standard cells that carry a function (taps and fill not counted) |
| `final_floorplan` | `make final-floorplan` | Outline twice as tall as wide, starting utilization 48%, every port on its edge and band, signal routing limited to M7 |
| `clock_report` | `make clock-report` | Insertion delay and skew of `clk` and `axi_clk` at SS and FF, one corner per session with its SPEF, the two trees within 10 ps at FF, the SRAM clock pins 60 ps (SS) and 35 ps (FF) ahead of the registers within 15 ps, the `clk` spread within 60 ps (SS) and 40 ps (FF) with the early input branch left out, that branch ahead of the other registers by 32 ps (SS) and 20 ps (FF) within 15 ps, the other input port registers within 15 ps of the register mean, each SRAM pin group 60 +/- 15 ps ahead of the mean of the registers that launch into it (SS), and no hold buffer on an SRAM input; the lead at which each launching register would meet the macro hold with no data-path delay is printed as a figure (specification, section 17.8) |
| `handoff` | `make handoff-check` | The LEF read by OpenROAD and the SS Liberty by OpenSTA, every port a LEF pin, and one input port's path in the model within 40 ps of the flat timing |

The constraints set no clock-path transition limit, so no clock slew
measurement of the project's own is needed, and the report records this.
Timing, slew, routing layers of the wires and the port registers' clock
arrivals are judged by the sign-off command. `make test-own-checks` shows
each own check failing on a bad input from `tests/cases/`.

## Release

### Release 1.0

Release 1.0 is commit 5a06c1c, RTL frozen at d6742e2. Its
sign-off run, `route_one_lane` (`make signoff` with `--record`, first stages
at 0c473fc, checkout moved to 76a22dc before the ECO stage, three ECO passes
on the wires that the pass before had left), ends in SIGNOFF PASS with 28
checks passing and six with nothing to judge, and its six own checks pass.
Its release run, `make signoff SIGNOFF_ARGS=--release` on the same database,
ends in SIGNOFF PASS with 29 checks passing and five with nothing to judge,
and all 18 of its figures agree with the `runs/signoff.csv` of that commit
(`runs/reports/signoff_full.txt`, `runs/reports/signoff_release.txt`,
`runs/reports/own_checks_route_one_lane.txt`). The flow and the ECO passes
of release 1.0 run at that commit; main no longer needs them. Release 1.0
keeps the two port faults that main mends (section "Status").

### Release 1.1

Release 1.1 is the mended RTL and constraints with the clock tree built to
its targets at the tree stage (specification, section 17.8): clusters of at
most 16 registers, each under its own clock-gate clone or, where ungated, an
RVT buffer, five tree levels of equal depth balanced at SS, a trunk from the
south pin, and the fill buffer's gate one level up as the early input
branch. The SRAM branches aim inside the band of each pin group. The tree
stage sizes each tree cell toward the mean arrival of the main-tree
registers, before and after the SRAM branches hang on the tree. The ECO
stage only repairs timing and slew on the extracted wires, without clock
edits, and hold buffers come from the RVT buffers alone.

Its candidate is the signed-off block of `route_mend` above, which passes
the release bars (`signoff run --release`). It is not cut as 1.1: it misses
the hold-buffer and power targets below, and the flow does not yet repeat
it from one commit (section "Status"). The table
compares it with release 1.0 and with `route_balance`, the last 1.1 run
before the mends, which failed sign-off on 14 scan-enable pins over the
slew limit.

| Figure | 1.0 (`route_one_lane`) | `route_balance` | `route_mend` | 1.1 target |
|---|---|---|---|---|
| `clk` spread at SS / FF, SRAMs and early branch aside | 153.5 / 90.9 ps | 39.4 / 37.5 ps | 49.6 / 31.7 ps | 60 / 40 ps |
| Early input branch lead E at SS / FF | 12.1 / 4.6 ps | 33.7 / 23.8 ps | 33.8 / 26.0 ps | 24 / 16 ps, within 15 |
| Port registers from the mean, SS / FF | 56.2 ps (sign-off) | +3.1 / -2.5 ps off the branch | +3.6 / +2.5 ps off the branch | within 62.5 ps |
| SRAM lead by pin group at SS | 56.8 to 66.6 ps against the mean | 50.8 to 71.4 ps | 51.1 to 71.3 ps | 60 +/- 15 ps |
| Hold buffers on SRAM inputs | 36 | 0 | 0 | none |
| `axi_clk` against `clk` at FF | -5.5 ps | -0.5 ps | -4.9 ps | within 10 ps |
| `clk` mean insertion at SS / FF | 458.6 / 273.2 ps | 421.8 / 246.9 ps | 427.9 / 250.1 ps | no more than 1.0 |
| Hold buffers | 8,554 | 4,920 | 5,235 | at most 4,000 |
| Clock edits after detailed routing | three ECO passes | none | none | none |
| Power at TT, sustained workload | 52.6 mW (clock network 3.6) | 54.4 mW (clock network 5.4) | 54.3 mW (clock network 5.2) | lower than 1.0 |
| Standard-cell area | 10,786.9 um2 | 10,754.8 um2 | 10,739.2 um2 | lower than 1.0 |
| Instances, taps included | 78,829 | 76,670 | 76,700 | |
| Verdict | SIGNOFF PASS, six own checks | SIGNOFF FAIL (slew, 14 pins); six own checks pass | SIGNOFF PASS, six own checks | SIGNOFF PASS |

Not met on `route_mend`, and what limits each:

- Hold buffers: 5,235, over the 4,000 target, of which 3,437 lie on input
  ports. They were not broken down by port in this run; in
  `route_balance` most lay on `drain_data`, whose registers stay on the
  main tree (review finding 12), and on `node_rsp_data`. The 38 ps of hold
  uncertainty between `clk` and `axi_clk` adds to the buffers on the paths
  between the clocks.
- Power at TT: 54.3 mW, 1.7 mW over 1.0's, 1.6 mW of it in the clock
  network, which drives about 1,000 clock gates where 1.0 drove 76.
- E: 33.8 ps at SS against the 24 ps aimed at (inside its tolerance),
  since the clock slew step sizes the early leaves back up.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | OpenROAD and Yosys stages, floorplan and scan scripts, cell audit |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records and the layout picture |
| `tests/` | Test inputs (`tests/cases/`), formal proof, scan and reset check harnesses |

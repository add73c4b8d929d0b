# Todi-ITDB

Todi-ITDB is the store-side integrity-tree block of a secure-enclave client CPU, one beside
each memory controller. It takes 512-bit lines drained from the last-level cache, gives each
line a new 56-bit version from its leaf counter, and keeps an arity-8 counter tree of six
levels and its MACs consistent in memory. The block holds a 32-entry drain buffer with a leaf
CAM, a two-way 128-node counter cache, one GF(2^64) hash lane (`NUM_MULTIPLIERS = 1`) and an
AXI4-Lite register file. It is built on ASAP7 at 800 MHz with the yield-approved cell set, as
one flat block named `todi_itdb` with eight SRAM macros.

![Routed layout](runs/layout.png)

The picture shows the routed two-lane block of run `route_third`, with the signal wires over
the cells. The line macros sit at the south end of each column, the four counter-cache data
macros in the middle band with the two tag macros in the channel between them, and the hash
lanes and node port in the north band.

## Status

The block is not signed off. RTL frozen at d6742e2, which sets one hash lane.
The first full pass (run `route_third`) was made with two lanes. It reached a
routed database and GDS, and the whole sign-off run was made on it. The
router left 4,607 markers at the node port and drain port edges, which also
give the LVS shorts and the DRC failures. Hold at FF and TT, data slew and
clock slew miss by small amounts. Each miss is listed with its figure in
`signoff/pending`. The one-lane block has been synthesized and floorplanned,
but not yet placed or routed, and the hand-off views on hand are those of
`route_third`.

The two-lane block synthesized to 78,950 cells and placed to 81,459
instances (run `place_second`), far above the estimate of about 50,000
placed instances. The sizing parameter therefore takes the setting nearest
the estimate, one lane, and the throughput limits halve. The two-lane build
stays in the parameter's range and keeps a short testbench run of its own
(`tests/run_two_lane.sh`).

The table compares the targets with the measured results. Each figure names
the run or command that gave it, and flow runs are listed in `runs/README.rst`.
Figures of `route_third` come from `make signoff` on the two-lane block, with
parasitics extracted from the routed layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, WNS >= 0 | +11.7 ps (func), +5.32 ns (shift) | route_third |
| Hold at FF | >= 0 | -21.3 ps, 351 endpoints (scan inputs), and -6.7 ps at TT | route_third |
| AXI4-Lite clock | 2.5 ns, divided, synchronous | met (the +11.7 ps above is the worst over both clocks) | route_third |
| Shared-line interval (runs of four, hits) | <= 16 cycles | 11.92 | `signoff run --only bench` at d6742e2, `+test=workload` |
| Unshared-line interval (hits) | <= 48 cycles | 48.00 | `signoff run --only bench` at d6742e2, `+test=unshared` |
| Hit latency without contention | <= 8 cycles | 8 | `signoff run --only bench` at d6742e2, `+test=workload` |
| Withheld cells in the routed netlist | none | none | route_third, `make cell-audit` |
| SLVT share of instances | <= 28% | 0.02% (21 of 89,853) | route_third, `make cell-audit` |
| Outline and utilization | 1:2, 48% | 135.648 x 270.000 um core, 48.8% with taps | `make floorplan` at d6742e2 |
| Die area | <= 39,500 um2 | 38,396 um2 | `make floorplan` at d6742e2 |
| Pin edges | drain W, line and node E, keystream N, AXI and clocks S | as required | `make check-floorplan` |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals M2 to M7, grid on M1, M2 and M9 | `make check-floorplan` |
| Static IR drop per rail | <= 3% | 1.68% on VDD and on VSS, at 57.3 mW (TT) | route_third |
| Detailed-routing markers | none | 4,607, at the node and drain port edges | route_third |
| Clock insertion and skew (clk) | | 479.4 ps mean and 103.3 ps spread at SS, 277.7 and 72.1 ps at FF | route_third, `make clock-report` |
| clk to axi_clk match at FF | within 10 ps | -5.8 ps | route_third, `make clock-report` |
| SRAM clock lead | about 60 ps at SS | 58.7 to 77.1 ps, two pins over 75 ps | route_third, `make clock-report` |

The function checks of the sign-off command passed in the full run on
`route_third`. They cover all twelve bench runs, coverage (100% of lines,
99.6% of branches), 26 of 30 mutants over all modules and 19 of 20 in
control logic, the testbench on the synthesized and the routed netlist,
equivalence of the two netlists, and the three throughput and latency goals
at the two-lane limits.
Of the own checks, the scan shift through all 16 chains of the routed
netlist, the four-state reset check, the cell audit and the final floorplan
check pass. The clock report fails on the lead of two SRAM clock pins
(`runs/reports/own_checks_route_third.txt`). At d6742e2 the twelve bench
runs and the four-state reset check pass with one lane. There the runs
cover 100% of lines and 99.1% of branches, and catch 28 of 30 mutants over
all modules and 19 of 20 in control logic (`make bench`). The test plan and
the arguments for the surviving mutants are in section 19 of the
specification.

The supply grid has rails on M1 and M2 and straps on M9, without the M8
straps of the plan. A strap joined to the rail under it put a via array
along its whole length that blocked every vertical track (run record
"Global route: via walls under the M8 straps"). M8 carries no signal.

## Use

The project needs the installed tools OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout and the sign-off command `signoff`, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Only `signoff` judges sign-off. A run that ends in SIGNOFF PASS
is signed off, and none has yet.

| Command | What it does |
|---|---|
| `make ci` | The test command, with lint, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, synthesis and the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, supply grid, placement and scan stitching |
| `make cts` | Clock trees and timing repair at both corners |
| `make route` | Global and detailed routing, and fill |
| `make final` | ECO stage on the routed database, final database, netlist, DEF and GDS |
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
measure. They are listed below.

| Key | Target | Check |
|---|---|---|
| `scan_shift` | `make scan-shift-check` | Shift through all 16 chains of the final netlist in Icarus, with both clocks at the 10 ns shift period |
| `xcheck` | `make xcheck` | No control output unknown after reset, in a four-state RTL simulation |
| `cell_audit` | `make cell-audit` | No withheld cell in the final DEF, and SLVT at most 28% of the standard cells that carry a function (taps and fill not counted) |
| `final_floorplan` | `make final-floorplan` | Outline twice as tall as wide, starting utilization 48%, every port on its edge and band, signal routing limited to M7 |
| `clock_report` | `make clock-report` | Insertion delay and skew of `clk` and `axi_clk` at SS and FF, one corner per session with its SPEF, the two trees within 10 ps at FF, and the SRAM clock pins 60 ps (SS) and 35 ps (FF) ahead of the registers within 15 ps |

The constraints set no clock-path transition limit, so no clock slew
measurement of the project's own is needed, and the report records this.
Timing, slew, routing layers of the wires and the port registers' clock
arrivals are judged by the sign-off command. `make test-own-checks` shows
each own check failing on a bad input from `tests/cases/`.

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

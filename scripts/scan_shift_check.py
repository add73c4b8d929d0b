#!/usr/bin/env python3
# ============================================================================
# scan_shift_check.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAIN_CELL = re.compile(r"^SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CLOCK_PORTS = ("clk", "axi_clk")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} is not on the path")


def need_file(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")


# ----------------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------------

# OpenROAD writes a net under its own name even where that name is also a
# port bit that the net is not on (synthesis names the constant net after the
# first port it fed). Such a net is renamed in this session only, because the
# written netlist would otherwise short it to the port.
WRITE_NETLIST_TCL = """\
read_db {database}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{
  set name [$bterm getName]
  set net [$block findNet $name]
  if {{$net ne "NULL" && $net ne [$bterm getNet]}} {{
    $net rename "${{name}}_internal"
    puts "scan: renamed net $name, which is not on the port of that name"
  }}
}}
write_verilog {netlist}
"""


def write_netlist(database, netlist, work):
    need_tool("openroad")
    need_file(database)
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST_TCL.format(database=database, netlist=netlist))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)],
                            capture_output=True, text=True)
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist (see {work / 'write_netlist.log'})")
    for line in result.stdout.splitlines():
        if line.startswith("scan:"):
            print(line)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*$", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", re.S)


def net_name(text):
    return text.strip()


def read_netlist(path, top):
    text = Path(path).read_text()
    header = re.search(rf"\bmodule\s+{top}\b", text)
    if header is None:
        fail(f"module {top} is not in {path}")
    body = text[header.end():text.index("endmodule", header.end())]

    ports = {}
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "(")):
            continue
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if match:
            cell, name, pins = match.groups()
            instances[name.strip()] = (cell, {pin: net_name(net) for pin, net in PIN.findall(pins)})
    return ports, instances, assigns


class Netlist:
    def __init__(self, path, top):
        self.ports, self.instances, self.assigns = read_netlist(path, top)
        self.drivers = {}
        self.shorted = set()
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in CELL_OUTPUTS and net and not net.startswith("{"):
                    if net in self.drivers or net in self.assigns:
                        self.shorted.add(net)
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        """Cell and pin behind a net, skipping assigns; None at an input port."""
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        if self.ports.get(net) == "input":
            return net, None, None
        if net not in self.drivers:
            return net, None, ""
        name, pin = self.drivers[net]
        return net, name, pin

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def source(self, net, through_gates=False):
        """Input port reached backwards through buffers (and clock gates)."""
        for _ in range(64):
            net, name, pin = self.driver(net)
            if name is None:
                return net if pin is None else None
            cell = self.cell(name)
            if BUFFER_CELL.match(cell):
                net = self.pin(name, "A")
            elif through_gates and (INVERTER_CELL.match(cell) or CLOCK_GATE_CELL.match(cell)):
                net = self.pin(name, "CLK" if CLOCK_GATE_CELL.match(cell) else "A")
            else:
                return None
        return None


# ----------------------------------------------------------------------------
# Chains by connection
# ----------------------------------------------------------------------------

def trace_chain(netlist, index):
    """Flops from scan_in to scan_out, the number of inversions and the
    input port that the chain starts from, or an error."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            return flops[::-1], inversions, None, f"loops back to net {net}"
        visited.add(net)
        net, name, pin = netlist.driver(net)
        if name is None:
            if pin is None:
                return flops[::-1], inversions, net, None
            return flops[::-1], inversions, None, f"net {net} has no driver"
        cell = netlist.cell(name)
        if CHAIN_CELL.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = netlist.pin(name, "SI")
        elif BUFFER_CELL.match(cell):
            net = netlist.pin(name, "A")
        elif INVERTER_CELL.match(cell):
            inversions += 1
            net = netlist.pin(name, "A")
        else:
            return flops[::-1], inversions, None, f"passes through {cell} {name} (pin {pin})"
        if not net:
            return flops[::-1], inversions, None, f"{cell} {name} has an open input"


def trace_chains(netlist, count):
    chains = []
    errors = []
    for index in range(count):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in netlist.ports:
                fail(f"port {port} is missing from the netlist")
        flops, inversions, start, error = trace_chain(netlist, index)
        if error is None and start != f"scan_in[{index}]":
            error = f"starts from {start}, not scan_in[{index}]"
        if error is None and not flops:
            error = "holds no flop"

        domains = {}
        for flop in flops:
            clock = netlist.source(netlist.pin(flop, "CLK"), through_gates=True)
            domains.setdefault(clock if clock in CLOCK_PORTS else f"unclocked ({clock})", []).append(flop)
        if error is None and len(domains) > 1:
            mix = ", ".join(f"{len(members)} on {clock} (first {members[0]})"
                            for clock, members in sorted(domains.items()))
            error = f"mixes clocks: {mix}"
        if error is None and not set(domains) <= set(CLOCK_PORTS):
            error = f"has flops without a clock port: {', '.join(domains)}"

        chains.append({"index": index, "flops": flops, "inversions": inversions,
                       "clock": "/".join(sorted(domains)) or "none", "error": error})
        if error:
            errors.append(f"chain {index} {error}")

    # Every scan flop in exactly one chain, shifting on scan_en
    owner = {}
    shared = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in owner:
                shared.setdefault((owner[flop], chain["index"]), []).append(flop)
            owner[flop] = chain["index"]
    for (first, second), flops in sorted(shared.items()):
        errors.append(f"{len(flops)} flops are in both chains {first} and {second} (first {flops[0]})")
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if CHAIN_CELL.match(cell)]
    if not scan_flops:
        fail("the netlist holds no scan flop")
    left_out = [name for name in scan_flops if name not in owner]
    if left_out:
        errors.append(f"{len(left_out)} scan flops are on no chain (first {left_out[0]})")
    for net in sorted(netlist.shorted):
        errors.append(f"net {net} has more than one driver")
    for name, (cell, pins) in netlist.instances.items():
        if CHAIN_CELL.match(cell) or CLOCK_GATE_CELL.match(cell):
            if netlist.source(pins.get("SE", "")) != "scan_en":
                errors.append(f"{cell} {name} does not take SE from scan_en")
    return chains, errors, len(scan_flops)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

MODULE = re.compile(r"module\s+(\w+)_ASAP7_75t_R\b.*?endmodule", re.S)
PRIMITIVE = re.compile(r"primitive\s+(\w+).*?endprimitive", re.S)
QN_BUFFER = re.compile(r"buf \(QN, ")
SPECIFY = re.compile(r"\n\s*specify\b.*?\bendspecify", re.S)


def write_models(platform, cells, path):
    """The platform's RVT models, renamed for every flavour in use."""
    model_dir = Path(platform) / "verilog" / "stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        fail(f"no cell models in {model_dir}")
    modules = {}
    primitives = {}
    for source in sources:
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)

    # The specify blocks go, with their timing checks, and the delayed copies
    # of the inputs are driven straight from the pins. Icarus before version 13
    # leaves those copies undriven without -gspecify, so every flop stays X.
    # Flop outputs get 10 ps, so that a flop behind a buffered or gated clock
    # never samples its neighbour's new value in the same time step.
    lines = ["`timescale 1ns/1ps", *primitives.values()]
    missing = []
    for cell in sorted(cells):
        match = re.match(r"^(\w+)_ASAP7_75t_(?:R|L|SL)$", cell)
        if match is None:
            continue
        base = match.group(1)
        if base.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines.append(f"module {cell};\nendmodule")
            continue
        if base not in modules:
            missing.append(cell)
            continue
        model = modules[base].replace(f"{base}_ASAP7_75t_R", cell)
        model = SPECIFY.sub("", model)
        pins = re.match(r"module\s+\w+\s*\(([^)]*)\)", model).group(1)
        copies = [f"\tassign delayed_{pin} = {pin};" for pin in re.findall(r"\w+", pins)
                  if re.search(rf"\bdelayed_{pin}\b", model)]
        model = model.replace("endmodule", "\n".join(copies + ["endmodule"]))
        if CHAIN_CELL.match(base) or base.startswith("DFF"):
            model = QN_BUFFER.sub("buf #0.01 (QN, ", model)
        lines.append(model)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    Path(path).write_text("\n\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Second top level that times both clocks of the harness
CLOCK_PROBE = """\
`timescale 1ns/1ps
module scan_clock_probe;
  realtime rise;
  initial begin
    @(posedge scan_shift_tb.clk);
    rise = $realtime;
    @(posedge scan_shift_tb.clk);
    $display("PERIOD clk %0.3f", $realtime - rise);
  end
  initial begin
    @(posedge scan_shift_tb.axi_clk);
    @(posedge scan_shift_tb.axi_clk);
    rise = $realtime;
    @(posedge scan_shift_tb.axi_clk);
    $display("PERIOD axi_clk %0.3f", $realtime - rise);
  end
endmodule
"""


def simulate(netlist_path, models, macros, harness, cycles, seed, work):
    for tool in ("iverilog", "vvp"):
        need_tool(tool)
    for path in [harness, *macros]:
        need_file(path)
    probe = work / "scan_clock_probe.v"
    probe.write_text(CLOCK_PROBE)
    image = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-s", "scan_clock_probe",
                       "-o", str(image), str(harness), str(probe), str(netlist_path), str(models),
                       *map(str, macros)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog could not build the harness (see {work / 'compile.log'})")

    result = subprocess.run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+seed={seed}"],
                            capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    rows = []
    periods = {}
    finished = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:2] == ["STREAM", "END"]:
            finished = True
        elif fields[:1] == ["STREAM"]:
            rows.append((fields[2], fields[3]))
        elif fields[:1] == ["PERIOD"]:
            periods[fields[1]] = float(fields[2])
    if result.returncode != 0 or not finished or len(rows) != cycles:
        fail(f"the simulation did not finish (see {work / 'simulation.log'})")
    return rows, periods


# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

SDC_CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", re.M)


def check_shift_clock(periods, sdc, errors):
    """Clock periods of the simulation against the shift constraints (ps)."""
    need_file(sdc)
    constrained = {name: float(period) / 1000 for name, period in SDC_CLOCK.findall(Path(sdc).read_text())}
    for clock in CLOCK_PORTS:
        if clock not in constrained:
            fail(f"{sdc} creates no clock {clock}")
        if clock not in periods:
            fail(f"the simulation did not time {clock}")
        print(f"shift clock {clock:<8} {periods[clock]:.3f} ns simulated, "
              f"{constrained[clock]:.3f} ns in {Path(sdc).name}")
        if abs(periods[clock] - constrained[clock]) > 0.001:
            errors.append(f"{clock} shifts at {periods[clock]:.3f} ns, not the constrained "
                          f"{constrained[clock]:.3f} ns")


def bit_stream(rows, column, index):
    """Bit index of one column in every cycle; the strings print MSB first."""
    return [row[column][-1 - index] for row in rows]


def lag_matches(inputs, outputs, lag, inversion, margin):
    if lag + margin > len(inputs):
        return False
    flip = {"0": "1", "1": "0"}
    for cycle in range(lag, len(inputs)):
        expected = inputs[cycle - lag]
        if inversion:
            expected = flip.get(expected, "x")
        if outputs[cycle] != expected or expected not in "01":
            return False
    return True


def observed_lag(inputs, outputs, margin):
    for lag in range(1, len(inputs) - margin + 1):
        for inversion in (0, 1):
            if lag_matches(inputs, outputs, lag, inversion, margin):
                return lag, inversion
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="OpenROAD database to write the netlist from")
    source.add_argument("--netlist", help="Verilog netlist to simulate as it is")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and logs")
    parser.add_argument("--top", default="todi_itdb")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--margin", type=int, default=64, help="cycles checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--harness", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--sdc", default="constraints/todi_itdb_shift.sdc", help="shift constraints")
    parser.add_argument("--macros", nargs="+", default=["macros/fakeram7_64x256.sv", "macros/fakeram7_64x28.sv"])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    if args.db:
        netlist_path = work / f"{args.top}_scan.v"
        write_netlist(Path(args.db).resolve(), netlist_path, work)
    else:
        netlist_path = Path(args.netlist).resolve()
        need_file(netlist_path)

    # Chains
    netlist = Netlist(netlist_path, args.top)
    chains, errors, flop_count = trace_chains(netlist, args.chains)
    traced = [chain for chain in chains if chain["flops"]]
    if not traced:
        fail("no chain could be traced from scan_out")
    longest = max(len(chain["flops"]) for chain in traced)
    cycles = longest + args.margin + 16

    # Models and simulation
    models = work / "asap7_cells.v"
    write_models(args.platform, {cell for cell, _ in netlist.instances.values()}, models)
    rows, periods = simulate(netlist_path, models, [Path(macro).resolve() for macro in args.macros],
                             Path(args.harness).resolve(), cycles, args.seed, work)
    check_shift_clock(periods, args.sdc, errors)

    # Streams against the traced chains
    print(f"{'chain':>5}  {'clock':<11} {'flops':>6}  {'polarity':<9} {'observed':<18} result")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        inversion = chain["inversions"] % 2
        inputs = bit_stream(rows, 0, index)
        outputs = bit_stream(rows, 1, index)
        seen = observed_lag(inputs, outputs, args.margin)
        observed = "no lag fits" if seen is None else \
            f"{seen[0]} {'inverted' if seen[1] else 'true'}"
        result = "PASS"
        if chain["error"]:
            result = f"FAIL ({chain['error']})"
        elif not lag_matches(inputs, outputs, length, inversion, args.margin):
            result = "FAIL (stream does not follow the traced chain)"
            errors.append(f"chain {index} shifts as {observed}, traced as {length} "
                          f"{'inverted' if inversion else 'true'}")
        print(f"{index:>5}  {chain['clock']:<11} {length:>6}  "
              f"{'inverted' if inversion else 'true':<9} {observed:<18} {result}")

    print(f"{flop_count} scan flops, {cycles} shift cycles, {time.time() - start:.0f} s")
    if errors:
        for error in errors:
            print(f"SCAN FAIL: {error}")
        sys.exit(1)
    print("SCAN PASS")


if __name__ == "__main__":
    main()

# ============================================================================
# check_floorplan.py  Floorplan, pin, macro, scan and layer targets
# ============================================================================

import argparse
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.5
ASPECT_RATIO = 2.0
KEEP_OUT_UM = 2.0
SCAN_CHAINS = 16
AXI_CHAIN = 15
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"

# Band edges as shares of the core height, with room for the grid snap
SOUTH_BAND_TOP = 86 / 270
MIDDLE_BAND_TOP = 205 / 270
BAND_TOLERANCE_UM = 6.0

# The node port's pins take the north band's east edge and the top of the
# middle band's, 90 um from the core's top edge at three tracks a pin
NODE_EDGE_UM = 92.0

# Macro under each wrapper instance: band, column and the side its pins face
MACROS = {
    "u_line_low":   ("south", "west", "MY"),
    "u_line_high":  ("south", "east", "R0"),
    "u_data_low0":  ("middle", "west", "MY"),
    "u_data_high0": ("middle", "west", "MY"),
    "u_data_low1":  ("middle", "east", "R0"),
    "u_data_high1": ("middle", "east", "R0"),
    "u_tag0":       ("middle", "channel", "R0"),
    "u_tag1":       ("middle", "channel", "MY"),
}

# Port name, edge and band
PIN_SIDES = [
    (r"^drain_", "west", "south"),
    (r"^line_", "east", "south"),
    (r"^node_", "east", "node"),
    (r"^ks_", "north", None),
    (r"^(s_axi_|irq$|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_)", "south", None),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# ----------------------------------------------------------------------------
# Floorplan database
# ----------------------------------------------------------------------------

def check_floorplan(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()) / dbu ** 2
    utilization = 100 * used / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan is {utilization:.1f}%, not {UTILIZATION:.0f}%")
    aspect = core.dy() / core.dx()
    check(abs(aspect - ASPECT_RATIO) <= 0.02 * ASPECT_RATIO,
          f"core is {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, not twice as tall as wide")
    print(f"  floorplan    utilization {utilization:.1f}%, core {core.dx() / dbu:.2f} x "
          f"{core.dy() / dbu:.2f} um")


# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

def band_of(y, core, dbu):
    height = core.dy()
    south = core.yMin() + SOUTH_BAND_TOP * height
    middle = core.yMin() + MIDDLE_BAND_TOP * height
    tolerance = BAND_TOLERANCE_UM * dbu
    bands = set()
    if y <= south + tolerance:
        bands.add("south")
    if south - tolerance <= y <= middle + tolerance:
        bands.add("middle")
    if y >= middle - tolerance:
        bands.add("north")
    if y >= core.yMax() - NODE_EDGE_UM * dbu:
        bands.add("node")
    return bands


def check_macros(block, dbu, legalized):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == len(MACROS), f"{len(macros)} macros, expected {len(MACROS)}")
    columns = {}
    for wrapper, (band, column, orient) in MACROS.items():
        pattern = re.compile(rf"(^|[./]){wrapper}[./]")
        found = [inst for inst in macros if pattern.search(inst.getName())]
        if not check(len(found) == 1, f"no single macro under {wrapper}"):
            continue
        box = found[0].getBBox()
        check(found[0].getOrient() == orient,
              f"{wrapper} is {found[0].getOrient()}, so its pins do not face the logic ({orient})")
        check(band_of(box.yMin(), core, dbu) & band_of(box.yMax(), core, dbu) >= {band},
              f"{wrapper} lies outside the {band} band")
        columns.setdefault(column, []).append(box)
    west = max(box.xMax() for box in columns.get("west", []))
    east = min(box.xMin() for box in columns.get("east", []))
    for box in columns.get("channel", []):
        check(west < box.xMin() and box.xMax() < east, "a tag macro lies outside the channel")

    # Rows never enter a keep-out. Cells are held to it once legalized, since
    # global placement leaves them spread over the row gaps.
    keep_out = int(KEEP_OUT_UM * dbu)

    def intrudes(box):
        return any(box.xMax() > macro.getBBox().xMin() - keep_out
                   and box.xMin() < macro.getBBox().xMax() + keep_out
                   and box.yMax() > macro.getBBox().yMin() - keep_out
                   and box.yMin() < macro.getBBox().yMax() + keep_out
                   for macro in macros)

    rows = sum(1 for row in block.getRows() if intrudes(row.getBBox()))
    check(rows == 0, f"{rows} rows inside the {KEEP_OUT_UM} um macro keep-out")
    cells = 0
    if legalized:
        cells = sum(1 for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.isPlaced() and intrudes(inst.getBBox()))
        check(cells == 0, f"{cells} cells inside the {KEEP_OUT_UM} um macro keep-out")
    print(f"  macros       {len(macros)} placed, {rows} rows and "
          f"{cells if legalized else 'unlegalized'} cells in keep-outs")


def check_pins(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pattern, edge, band in PIN_SIDES:
            if re.match(pattern, name):
                break
        else:
            misplaced.append(f"{name} (no rule)")
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            misplaced.append(f"{name} (no pin)")
            continue
        box = pins[0].getBBox()
        sides = {
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
            "south": box.yMin() == die.yMin(),
            "north": box.yMax() == die.yMax(),
        }
        centre = (box.yMin() + box.yMax()) // 2
        if not sides[edge] or (band and band not in band_of(centre, core, dbu)):
            misplaced.append(name)
    check(not misplaced, f"{len(misplaced)} pins off their edge or band, such as {misplaced[:3]}")
    print(f"  pins         {len(block.getBTerms())} ports, {len(misplaced)} off their edge")


def check_layers(block, tech, signal_layers):
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    lowest, highest = signal_layers.split("-")
    check(tech.findLayer(highest).getRoutingLevel() <= top,
          f"flow setting routes signals up to {highest}, above {TOP_SIGNAL_LAYER}")
    check(0 < block.getMaxRoutingLayer() <= top,
          f"database allows signal routing up to level {block.getMaxRoutingLayer()}")
    high_pins = []
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if supply and layer.getName() != SUPPLY_PIN_LAYER:
                    high_pins.append(f"{bterm.getName()} on {layer.getName()}")
                elif not supply and layer.getRoutingLevel() > top:
                    high_pins.append(f"{bterm.getName()} on {layer.getName()}")
    check(not high_pins, f"pins on the wrong layer, such as {high_pins[:3]}")
    print(f"  layers       signals {signal_layers}, supply pins on {SUPPLY_PIN_LAYER}")


# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The 1:2 outline is the core's. The die adds the same margin on every side,
# which brings a 1:2 core of 270 um to 1:1.96, as planned.
DIE_MARGIN_UM = 2.16


def check_outline(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = core.dy() / core.dx()
    check(abs(aspect - ASPECT_RATIO) <= 0.02 * ASPECT_RATIO,
          f"core is {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, not twice as tall as wide")
    margins = [core.xMin() - die.xMin(), core.yMin() - die.yMin(),
               die.xMax() - core.xMax(), die.yMax() - core.yMax()]
    check(all(abs(margin - DIE_MARGIN_UM * dbu) <= 1 for margin in margins),
          f"die margins {[margin / dbu for margin in margins]} um, not {DIE_MARGIN_UM} um on every side")
    aspect = die.dy() / die.dx()
    print(f"  outline      die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um (height {aspect:.3f} "
          f"times the width), core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")


# Fill is left out of the utilization, taps and macros count
def report_utilization(block, dbu):
    core = block.getCoreArea()
    areas = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macros"
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        elif master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
            kind = "fill"
        else:
            kind = "cells"
        areas[kind] += master.getWidth() * master.getHeight() / dbu ** 2
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100 * used / (core.dx() * core.dy() / dbu ** 2)
    check(areas["cells"] > 0, "the database holds no standard cell")
    print(f"  utilization  {utilization:.1f}% of the core (cells {areas['cells']:.0f} um2, taps "
          f"{areas['taps']:.0f} um2, macros {areas['macros']:.0f} um2; fill {areas['fill']:.0f} um2 left out)")


# The routed wires are held to M7 by the sign-off routing check, so only the
# router's own setting is read here
def check_layer_setting(block, tech, signal_layers):
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    highest = signal_layers.split("-")[1]
    check(tech.findLayer(highest).getRoutingLevel() <= top,
          f"flow setting routes signals up to {highest}, above {TOP_SIGNAL_LAYER}")
    level = block.getMaxRoutingLayer()
    check(0 < level <= top, f"database allows signal routing up to level {level}")
    print(f"  layers       flow setting {signal_layers}, router limit level {level} "
          f"({TOP_SIGNAL_LAYER} is level {top})")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def source_port(net):
    """Port that drives a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def next_in_chain(net, scan_out):
    """The one scan flop whose SI a net reaches, through buffers and
    inverters, or "end" where it reaches its scan_out port."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        if scan_out in [bterm.getName() for bterm in net.getBTerms()]:
            found.append("end")
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"^(BUF|INV)", inst.getMaster().getName()):
                pending.append(inst.findITerm("Y").getNet())
    return found[0] if len(found) == 1 else None


def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().findMTerm("CLK") is not None
             and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")}
    plain = [name for name, inst in flops.items() if not inst.getMaster().getName().startswith("SDF")]
    check(not plain, f"{len(plain)} registers are not scan flops, such as {plain[:3]}")

    wrong_enable = [name for name, inst in flops.items()
                    if inst.findITerm("SE") and source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not wrong_enable, f"{len(wrong_enable)} scan flops with SE off scan_en")

    stitched = set()
    lengths = []
    for index in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if not check(scan_in and scan_out, f"scan ports of chain {index} are missing"):
            continue
        domains = set()
        length = 0
        net = scan_in.getNet()
        while True:
            found = next_in_chain(net, scan_out.getName())
            if found == "end":
                break
            if not check(found is not None, f"chain {index} forks or breaks after {length} flops"):
                break
            if not check(found.getName() not in stitched, f"chain {index} loops at {found.getName()}"):
                break
            stitched.add(found.getName())
            domains.add(source_port(found.findITerm("CLK").getNet()))
            length += 1
            net = found.findITerm("QN").getNet()
        expected = "axi_clk" if index == AXI_CHAIN else "clk"
        check(length > 0, f"chain {index} is empty")
        check(domains == {expected}, f"chain {index} holds registers of {sorted(map(str, domains))}, "
                                     f"not {expected} alone")
        lengths.append(length)
    missing = len(flops) - len(stitched)
    check(missing == 0, f"{missing} scan flops are on no chain")
    if lengths:
        print(f"  scan         {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{missing} flops left out")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="database after the floorplan")
    stage = parser.add_mutually_exclusive_group(required=True)
    stage.add_argument("--placed", help="database after scan stitching or later")
    stage.add_argument("--final", help="final routed database")
    parser.add_argument("--legalized", action="store_true", help="the placed database is legal")
    parser.add_argument("--utilization", type=float, required=True, help="flow setting, percent")
    parser.add_argument("--aspect-ratio", type=float, required=True, help="flow setting")
    parser.add_argument("--scan-chains", type=int, required=True, help="flow setting")
    parser.add_argument("--signal-layers", required=True, help="flow setting, such as M2-M7")
    options = parser.parse_args()
    if options.placed and not options.floorplan:
        parser.error("--placed needs --floorplan")

    print("check_floorplan:")
    check(options.utilization == UTILIZATION, f"flow sets {options.utilization}% utilization")
    check(options.aspect_ratio == ASPECT_RATIO, f"flow sets an aspect ratio of {options.aspect_ratio}")
    check(options.scan_chains == SCAN_CHAINS, f"flow sets {options.scan_chains} scan chains")

    if options.floorplan:
        db, block = load(options.floorplan)
        check_floorplan(block, block.getDbUnitsPerMicron())

    if options.placed:
        db, block = load(options.placed)
        dbu = block.getDbUnitsPerMicron()
        check_macros(block, dbu, options.legalized)
        check_pins(block, dbu)
        check_layers(block, db.getTech(), options.signal_layers)
        check_chains(block)
    else:
        db, block = load(options.final)
        dbu = block.getDbUnitsPerMicron()
        check_outline(block, dbu)
        report_utilization(block, dbu)
        check_pins(block, dbu)
        check_layer_setting(block, db.getTech(), options.signal_layers)

    for failure in failures:
        print(f"  FAIL {failure}")
    if failures:
        print("FLOORPLAN FAIL")
        sys.exit(1)
    print("FLOORPLAN PASS")


main()

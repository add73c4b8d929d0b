#!/usr/bin/env python3
# ============================================================================
# approved_cells.py  Yield-approved cell list from the Liberty files
# ============================================================================

import argparse
import gzip
import re
import sys

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

MAX_AND_OR_INPUTS = 6

AND_OR_PREFIXES = ("AO", "OA", "A2O1A1", "O2A1O1")

# Base name, drive strength, optional variant letters, threshold flavour
CELL_NAME = re.compile(r"^(?P<base>.+?)x(?P<drive>\d*p\d+|\d+)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def read_cells(path):
    """Cells of one Liberty file: input count and kind (logic, flop, latch, clock_gate)."""
    cells = {}
    cell = None
    cell_depth = 0
    depth = 0
    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            opened = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", stripped)
            if opened and cell is None:
                cell = {"name": opened.group(1), "inputs": 0, "kind": "logic"}
                cell_depth = depth
            elif cell is not None:
                # A pin's direction may share its line or follow it
                if re.match(r"pin\s*\(", stripped):
                    cell["pin_open"] = True
                if cell.get("pin_open") and re.search(r"\bdirection\s*:", stripped):
                    cell.pop("pin_open")
                    if re.search(r"\bdirection\s*:\s*input\b", stripped):
                        cell["inputs"] += 1
                if re.match(r"ff(_bank)?\s*\(", stripped):
                    cell["kind"] = "flop"
                elif re.match(r"latch(_bank)?\s*\(", stripped) and cell["kind"] == "logic":
                    cell["kind"] = "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "clock_gate"
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell.pop("pin_open", None)
                cells[cell["name"]] = cell
                cell = None
    if not cells:
        raise ValueError(f"{path}: no cell found")
    return cells


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def withheld_reason(cell):
    """Reason for withholding a cell, or None for an approved one."""
    match = CELL_NAME.match(cell["name"])
    if not match:
        raise ValueError(f"{cell['name']}: no drive strength or threshold flavour in the name")
    base = match.group("base")
    flavour = FLAVOURS[match.group("flavour")]

    if "p" in match.group("drive"):
        return f"fractional drive x{match.group('drive')}"
    if base.startswith(AND_OR_PREFIXES) and cell["inputs"] > MAX_AND_OR_INPUTS:
        return f"AND-OR/OR-AND with {cell['inputs']} inputs"
    if flavour == "SLVT" and cell["kind"] != "logic":
        return f"SLVT {cell['kind'].replace('_', ' ')}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--approved", required=True, help="list of approved cells to write")
    parser.add_argument("--dont-use", required=True, help="list of withheld cells and reasons to write")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        try:
            cells.update(read_cells(path))
        except (OSError, ValueError) as error:
            sys.exit(f"approved_cells: {error}")

    approved = []
    withheld = []
    for name in sorted(cells):
        try:
            reason = withheld_reason(cells[name])
        except ValueError as error:
            sys.exit(f"approved_cells: {error}")
        if reason is None:
            approved.append(name)
        else:
            withheld.append((name, reason))

    if not approved or not withheld:
        sys.exit("approved_cells: every cell fell on one side, so the rules did not apply")

    with open(options.approved, "w") as stream:
        stream.writelines(f"{name}\n" for name in approved)
    with open(options.dont_use, "w") as stream:
        stream.writelines(f"{name:<32} {reason}\n" for name, reason in withheld)

    print(f"approved_cells: {len(approved)} approved, {len(withheld)} withheld, "
          f"from {len(options.liberty)} Liberty files")


if __name__ == "__main__":
    main()

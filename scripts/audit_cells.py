#!/usr/bin/env python3
# ============================================================================
# audit_cells.py  Netlist or DEF audit against the approved cells
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

MAX_SLVT_SHARE = 0.28

# Cells without logic, which the approved list does not cover. They are
# left out of the instance count, so that the SLVT share is one of the cells
# that carry a function, whatever the fill of a routed block adds.
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Instance reading
# ----------------------------------------------------------------------------

def read_verilog(stream):
    masters = []
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in stream:
        match = statement.match(line)
        if match and match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    return masters


def read_def(stream):
    masters = []
    inside = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return masters
        elif inside and words[0] == "-":
            masters.append(words[2])
    raise ValueError("no COMPONENTS section")


def read_list(path):
    with open(path) as stream:
        return {line.split()[0] for line in stream if line.strip()}


# ----------------------------------------------------------------------------
# Audit
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--approved", required=True)
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master of a hard macro")
    parser.add_argument("design", help="Verilog netlist or DEF")
    options = parser.parse_args()

    approved = read_list(options.approved)
    withheld = read_list(options.dont_use)

    with open_text(options.design) as stream:
        try:
            if options.design.endswith((".def", ".def.gz")):
                masters = read_def(stream)
            else:
                masters = read_verilog(stream)
        except ValueError as error:
            sys.exit(f"audit_cells: {options.design}: {error}")

    counts = collections.Counter(masters)
    failures = []
    logic = collections.Counter()
    left_out = collections.Counter()
    for master, count in sorted(counts.items()):
        if master in options.macro:
            left_out["macros"] += count
            continue
        physical = PHYSICAL_CELL.match(master)
        if physical:
            left_out["taps" if physical.group(1) == "TAPCELL" else "fill and decap"] += count
            continue
        if master in withheld:
            failures.append(f"withheld cell {master} ({count} instances)")
        elif master not in approved:
            failures.append(f"cell {master} is in neither list ({count} instances)")
        flavour = STANDARD_CELL.search(master)
        logic[flavour.group(1) if flavour else "other"] += count

    total = sum(logic.values())
    if total == 0:
        sys.exit(f"audit_cells: {options.design}: no standard-cell instance found")
    slvt_share = logic["SL"] / total

    print(f"audit_cells: {options.design}")
    print(f"  {'instances':<12} {total:>8}  standard cells with a function, clock tree and ties included")
    left_out_text = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items()))
    print(f"  {'left out':<12} {left_out_text or 'nothing'}")
    for flavour in ("L", "R", "SL", "SRAM", "other"):
        if logic[flavour]:
            print(f"  {flavour:<12} {logic[flavour]:>8}  {100 * logic[flavour] / total:5.1f}%")
    print(f"  {'SLVT share':<12} {100 * slvt_share:7.2f}%  (limit {100 * MAX_SLVT_SHARE:.0f}%)")

    if slvt_share > MAX_SLVT_SHARE:
        failures.append(f"SLVT share {100 * slvt_share:.1f}% is over {100 * MAX_SLVT_SHARE:.0f}%")
    for failure in failures:
        print(f"  FAIL {failure}")
    if failures:
        print("AUDIT FAIL")
        sys.exit(1)
    print("AUDIT PASS")


if __name__ == "__main__":
    main()

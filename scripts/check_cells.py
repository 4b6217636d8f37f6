#!/usr/bin/env python3
"""Barred cells in a netlist.

Reads a flat Verilog netlist and counts its instances by cell. A cell that
matches a pattern of the barred list (the Makefile's DONT_USE) fails the
check unless the flow settings permit it by name (HAND_PLACED_CELLS in
flow/config.mk). Prints one line for each barred cell
found, then a verdict line, and exits 1 on a miss or when the netlist cannot
be read.

    check_cells.py NETLIST --barred 'PATTERN ...' --config flow/config.mk
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def make_variables(path, names):
    """Values of simple make assignments, with backslash continuations."""
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).split()
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"FAIL config: {path} does not set {' '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--barred", required=True, help="the barred patterns, space-separated")
    parser.add_argument("--config", required=True, help="the flow settings that permit cells by name")
    args = parser.parse_args()

    permitted_by = make_variables(args.config, ["HAND_PLACED_CELLS"])
    barred = args.barred.split()
    if not barred:
        print("FAIL config: the barred list is empty")
        return 1

    counts = {}
    modules = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if modules != 1 or not counts:
        print(f"FAIL netlist: {args.netlist} holds {modules} modules and {sum(counts.values())} instances; a flat netlist is expected")
        return 1

    misses = 0
    for cell in sorted(counts):
        patterns = [p for p in barred if fnmatch.fnmatchcase(cell, p)]
        if not patterns:
            continue
        reason = None
        for variable, names in permitted_by.items():
            if any(fnmatch.fnmatchcase(cell, name) for name in names):
                reason = variable
        if reason:
            print(f"PASS {cell:28s} {counts[cell]:6d} barred by {patterns[0]}, permitted by {reason}")
        else:
            print(f"FAIL {cell:28s} {counts[cell]:6d} barred by {patterns[0]}, permitted by no setting")
            misses += 1
    total = sum(counts.values())
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"Cells {verdict}: {total} instances of {len(counts)} cells, {misses} barred cells not permitted")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

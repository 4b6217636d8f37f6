#!/usr/bin/env python3
"""Cells and area of each top-level instance of a flat netlist."""

import re
import sys
from collections import defaultdict


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def main():
    netlist, lefs = sys.argv[1], sys.argv[2:]
    sizes = cell_sizes(lefs)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    cells = defaultdict(int)
    area = defaultdict(float)
    in_module = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                in_module = True
                continue
            found = instance.match(line)
            if not in_module or not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            if master not in sizes:
                continue
            unit = name.split(".")[0] if "." in name else "(top)"
            unit = re.sub(r"\[\d+\]$", "", unit)
            cells[unit] += 1
            area[unit] += sizes[master]
    print(f"{'unit':24} {'cells':>8} {'area um2':>10}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:24} {cells[unit]:8d} {area[unit]:10.1f}")
    print(f"{'total':24} {sum(cells.values()):8d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Supply bumps of the final layout as sign-off's power sources.

Writes the [power] table of the sign-off configuration: one 50 um bump array
centred on the die, VDD and VSS alternating, each bump feeding the M9 straps
of its net under its pad, as points every 2 um along each strap.

Usage: bump_sources.py DEF [PITCH_UM PAD_UM]
"""

import re
import sys

POINT_STEP_UM = 2.0


def read_layout(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                for layer, width, x, _, x_end, _ in re.findall(
                        r"(M9)\s+(\d+)\s+\+ SHAPE STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line):
                    if net in straps and x_end in ("*", x):
                        straps[net].append(int(x) / units)
    if die is None:
        sys.exit("bump_sources: the DEF has no DIEAREA")
    for net, found in straps.items():
        if not found:
            sys.exit(f"bump_sources: the DEF has no vertical M9 strap of {net}")
    return die, {net: sorted(set(found)) for net, found in straps.items()}


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit(__doc__.strip().splitlines()[-1])
    pitch, pad = (float(sys.argv[2]), float(sys.argv[3])) if len(sys.argv) == 4 else (50.0, 16.0)
    (width, height), straps = read_layout(sys.argv[1])
    columns = max(1, round(width / pitch))
    rows = max(1, round(height / pitch))
    bumps = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            x = width / 2 + (column - (columns - 1) / 2) * pitch
            y = height / 2 + (row - (rows - 1) / 2) * pitch
            net = "VSS" if (column + row) % 2 else "VDD"
            points = [(strap, y - pad / 2 + step * POINT_STEP_UM)
                      for strap in straps[net] if abs(strap - x) <= pad / 2
                      for step in range(int(pad / POINT_STEP_UM) + 1)]
            if not points:
                sys.exit(f"bump_sources: no {net} strap lies under the bump at ({x:.2f}, {y:.2f})")
            bumps[net].append(((x, y), points))
    print(f"# Supply bumps, written by scripts/bump_sources.py from the final DEF")
    print(f"# One {pitch:g} um array centred on the die, VDD and VSS alternating. Each bump")
    print(f"# feeds the M9 straps of its net under its {pad:g} um pad, given as points every")
    print(f"# {POINT_STEP_UM:g} um along each strap.")
    print("[power]")
    for net, placed in bumps.items():
        print(f"sources.{net} = [")
        for (x, y), points in placed:
            print(f"    # bump at ({x:.2f}, {y:.2f})")
            per_strap = int(pad / POINT_STEP_UM) + 1
            for first in range(0, len(points), per_strap):
                print("    " + ", ".join(f'["M9", {px:.2f}, {py:.2f}]' for px, py in points[first:first + per_strap]) + ",")
        print("]")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Macro places against a reference layout.

    check_macros.py DEF --reference DEF [--masters fakeram* fakeregfile*]
"""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);?\s*$")
PLACED = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def macros(path, masters):
    """Name: (master, status, x, y, orientation) of each macro in a DEF."""
    found = {}
    units = None
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            if words[:1] == ["COMPONENTS"]:
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not inside:
                continue
            # A component may run over several lines up to its semicolon
            pending = line if line.lstrip().startswith("-") else (pending or "") + line
            if ";" not in pending:
                continue
            match = COMPONENT.match(pending.replace("\n", " "))
            pending = None
            if not match:
                continue
            name, master, rest = match.groups()
            if not any(fnmatch.fnmatch(master, pattern) for pattern in masters):
                continue
            place = PLACED.search(rest)
            if not place:
                found[name] = (master, "UNPLACED", None, None, None)
            else:
                status, x, y, orientation = place.groups()
                found[name] = (master, status, int(x), int(y), orientation)
    if not inside:
        raise SystemExit(f"FAIL {path}: no COMPONENTS section")
    if units is None:
        raise SystemExit(f"FAIL {path}: no UNITS DISTANCE")
    return found, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--masters", nargs="+", default=["fakeram*", "fakeregfile*"])
    options = parser.parse_args()

    print(f"Macro check of {options.layout} against {options.reference}", flush=True)
    layout, units = macros(options.layout, options.masters)
    reference, reference_units = macros(options.reference, options.masters)
    if not reference:
        print(f"FAIL reference: {options.reference} holds no macro")
        return 1
    if units != reference_units:
        print(f"FAIL units: {units} against {reference_units} a micron")
        return 1

    failures = 0
    for name in sorted(set(layout) | set(reference)):
        if name not in layout:
            print(f"FAIL {name}: missing from the layout")
            failures += 1
            continue
        if name not in reference:
            print(f"FAIL {name}: not in the reference")
            failures += 1
            continue
        master, status, x, y, orientation = layout[name]
        was = reference[name]
        place = f"{master} {status} ({x / units:.3f}, {y / units:.3f}) {orientation}" if x is not None else f"{master} {status}"
        if (master, status, x, y, orientation) != was:
            old = f"{was[0]} {was[1]} ({was[2] / units:.3f}, {was[3] / units:.3f}) {was[4]}" if was[2] is not None else f"{was[0]} {was[1]}"
            print(f"FAIL {name}: {place}, reference {old}")
            failures += 1
        else:
            print(f"MACRO {name}: {place}, as in the reference")

    if failures:
        print(f"Macro check FAIL: {failures} of {len(reference)} macros differ")
        return 1
    print(f"Macro check PASS: {len(reference)} macros with the reference's master, origin, orientation and status")
    return 0


if __name__ == "__main__":
    sys.exit(main())

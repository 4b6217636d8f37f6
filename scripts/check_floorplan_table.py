#!/usr/bin/env python3
"""Floorplan against the floorplan table."""

import argparse
import sys

from floorplan_table import FormatError, pin_fields, read_def, read_table, row_extent, signal_pin


def box_text(box):
    return f"({box[0]} {box[1]}) ({box[2]} {box[3]})"


def pin_text(fields):
    direction, layer, x1, y1, x2, y2, x, y, orientation = fields[:9]
    return f"{direction} {layer} ({x1} {y1} {x2} {y2}) at ({x} {y}) {orientation}"


def macro_text(place):
    master, x, y, orientation = place[:4]
    return f"{master} at ({x} {y}) {orientation}" if x is not None else f"{master} unplaced"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    # Read the table and the layout
    print(f"Floorplan check of {options.def_file} against {options.table}", flush=True)
    table = read_table(options.table)
    print(f"Table written from a DEF with sha256 {table['source'] or 'not given'}", flush=True)
    masters = {place[0] for place in table["macros"].values()}
    layout = read_def(options.def_file, lambda name, master: master in masters or name in table["macros"])
    if layout["units"] != table["units"]:
        raise FormatError(f"units: the DEF has {layout['units']} a micron, the table {table['units']}")
    failed = []

    # Compare the die
    if layout["die"] == table["die"]:
        print(f"PASS die: {box_text(layout['die'])}")
    else:
        print(f"FAIL die: {box_text(layout['die'])}, table {box_text(table['die'])}")
        failed.append("die")

    # Compare the core, the extent of the rows
    site, site_width, site_height = table["site"]
    other_sites = sorted({row[1] for row in layout["rows"]} - {site})
    core = row_extent(layout["rows"], site_width, site_height)
    if core == table["core"] and not other_sites:
        print(f"PASS core: {len(layout['rows'])} rows of {site} span {box_text(core)}")
    else:
        print(f"FAIL core: {len(layout['rows'])} rows span {box_text(core)}, table {box_text(table['core'])}"
              + (f"; rows of other sites {other_sites}" if other_sites else ""))
        failed.append("core")

    # Compare each signal pin's direction, layer, shape, origin and orientation
    pins = {name: pin for name, pin in layout["pins"].items() if signal_pin(pin)}
    pin_misses = 0
    for name in sorted(set(pins) | set(table["pins"])):
        if name not in pins:
            print(f"FAIL pin {name}: missing from the DEF")
        elif name not in table["pins"]:
            print(f"FAIL pin {name}: not in the table")
        else:
            try:
                fields = pin_fields(pins[name])
            except FormatError as error:
                print(f"FAIL pin {name}: {error}")
                pin_misses += 1
                continue
            if fields[:9] == table["pins"][name][:9]:
                continue
            print(f"FAIL pin {name}: {pin_text(fields)}, table {pin_text(table['pins'][name])}")
        pin_misses += 1
    if pin_misses:
        print(f"FAIL pins: {pin_misses} of {len(table['pins'])} differ")
        failed.append("pins")
    else:
        print(f"PASS pins: {len(pins)} signal pins on the table's layer, shape, origin and orientation")

    # Compare each macro's master, origin and orientation
    macros = layout["components"]
    macro_misses = 0
    for name in sorted(set(macros) | set(table["macros"])):
        if name not in macros:
            print(f"FAIL macro {name}: missing from the DEF")
        elif name not in table["macros"]:
            print(f"FAIL macro {name}: {macro_text(macros[name])}, not in the table")
        elif macros[name][:4] != table["macros"][name][:4]:
            print(f"FAIL macro {name}: {macro_text(macros[name])}, table {macro_text(table['macros'][name])}")
        else:
            continue
        macro_misses += 1
    if macro_misses:
        print(f"FAIL macros: {macro_misses} of {len(table['macros'])} differ")
        failed.append("macros")
    else:
        print(f"PASS macros: {len(macros)} with the table's master, origin and orientation")

    if failed:
        print(f"Floorplan table check FAIL: {', '.join(failed)} not as in the table")
        return 1
    print(f"Floorplan table check PASS: die, core, {len(pins)} pins and {len(macros)} macros as in the table")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FormatError, OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        print("Floorplan table check FAIL: an input could not be read")
        sys.exit(1)

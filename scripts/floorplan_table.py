#!/usr/bin/env python3
"""Floorplan table from a DEF."""

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal

SIGNAL_USES = ("SIGNAL", "CLOCK", "SCAN", "RESET", "TIEOFF", "ANALOG")
PIN_COLUMNS = ("pin", "name", "direction", "layer", "x1", "y1", "x2", "y2", "x", "y", "orientation", "status")
MACRO_COLUMNS = ("macro", "instance", "master", "x", "y", "orientation", "status")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(F?[NSEW])"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*(?:\+.*)?;$")
DIEAREA = re.compile(r"^DIEAREA\s+" + POINT + r"\s+" + POINT + r"\s*;$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s+" + POINT + r"\s+(F?[NSEW])\b")


class FormatError(Exception):
    pass


def statements(lines, section):
    """Yield each statement of a DEF section, joined over its lines, up to its semicolon."""
    pending = ""
    for line in lines:
        text = line.strip()
        if text == f"END {section}":
            if pending:
                raise FormatError(f"{section}: statement cut short before END: {pending[:80]}")
            return
        if not text or text.startswith("#"):
            continue
        pending = f"{pending} {text}" if pending else text
        if pending.endswith(";"):
            yield pending
            pending = ""
    raise FormatError(f"{section}: no END {section}")


def parse_pin(text):
    """Name, net, flags and ports of one PINS statement; each port is (shapes, placement)."""
    try:
        return parse_pin_words(text)
    except IndexError:
        raise FormatError(f"PINS: statement cut short: {text[:80]}")


def parse_pin_words(text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-" or words[-1] != ";" or len(words) < 3:
        raise FormatError(f"PINS: cannot read: {text[:80]}")
    pin = {"name": words[1], "net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    words = words[:-1]
    while index < len(words):
        if words[index] != "+":
            raise FormatError(f"PINS: {pin['name']}: unexpected '{words[index]}'")
        key = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if key == "NET":
            pin["net"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            box = words[index:index + 8]
            if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise FormatError(f"PINS: {pin['name']}: cannot read the shape on {layer}")
            try:
                port["shapes"].append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            except ValueError:
                raise FormatError(f"PINS: {pin['name']}: cannot read the shape on {layer}")
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            place = words[index:index + 5]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise FormatError(f"PINS: {pin['name']}: cannot read its placement")
            try:
                port["placement"] = (key, int(place[1]), int(place[2]), place[4])
            except ValueError:
                raise FormatError(f"PINS: {pin['name']}: cannot read its placement")
            index += 5
        else:
            # Polygons, vias and the rest have no column in the table: a pin
            # that holds them is kept whole so that the comparison sees it
            pin.setdefault("other", []).append(key)
            while index < len(words) and words[index] != "+":
                index += 1
    return pin


def read_def(path, keep_component=None):
    """Units, die, rows, pins and the components that keep_component(name, master) selects."""
    layout = {"units": None, "die": None, "rows": [], "pins": {}, "components": {}, "end": False}
    counts = {}
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if words == ["END", "DESIGN"]:
                layout["end"] = True
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                match = DIEAREA.match(text)
                if not match:
                    raise FormatError(f"DIEAREA: cannot read (a rectangle is expected): {text}")
                layout["die"] = tuple(int(value) for value in match.groups())
            elif words[0] == "ROW":
                match = ROW.match(text)
                if not match:
                    raise FormatError(f"ROW: cannot read: {text}")
                name, site, x, y, orientation, across, up, step_x, step_y = match.groups()
                layout["rows"].append((name, site, int(x), int(y), orientation, int(across or 1), int(up or 1),
                                       int(step_x or 0), int(step_y or 0)))
            elif words[0] == "PINS":
                counts["PINS"] = int(words[1])
                for text in statements(lines, "PINS"):
                    pin = parse_pin(text)
                    if pin["name"] in layout["pins"]:
                        raise FormatError(f"PINS: {pin['name']} is listed twice")
                    layout["pins"][pin["name"]] = pin
                if len(layout["pins"]) != counts["PINS"]:
                    raise FormatError(f"PINS: {len(layout['pins'])} read, the section says {counts['PINS']}")
            elif words[0] == "COMPONENTS":
                counts["COMPONENTS"] = int(words[1])
                read = 0
                for text in statements(lines, "COMPONENTS"):
                    match = COMPONENT.match(text)
                    if not match:
                        raise FormatError(f"COMPONENTS: cannot read: {text[:80]}")
                    read += 1
                    name, master, rest = match.groups()
                    if keep_component and not keep_component(name, master):
                        continue
                    place = PLACEMENT.search(rest)
                    if place:
                        status, x, y, orientation = place.groups()
                        layout["components"][name] = (master, int(x), int(y), orientation, status)
                    elif "UNPLACED" in rest.split() or not rest.strip():
                        layout["components"][name] = (master, None, None, None, "UNPLACED")
                    else:
                        raise FormatError(f"COMPONENTS: cannot read the placement of {name}")
                if read != counts["COMPONENTS"]:
                    raise FormatError(f"COMPONENTS: {read} read, the section says {counts['COMPONENTS']}")
    for key, what in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if layout[key] is None:
            raise FormatError(f"{what}: missing")
    for section in ("PINS", "COMPONENTS"):
        if section not in counts:
            raise FormatError(f"{section}: section missing")
    if not layout["rows"]:
        raise FormatError("ROW: no rows")
    if not layout["end"]:
        raise FormatError("END DESIGN: missing, the DEF is cut short")
    return layout


def row_extent(rows, site_width, site_height):
    """Bounding box of the rows, each site site_width by site_height."""
    boxes = []
    for name, _site, x, y, orientation, across, up, step_x, step_y in rows:
        if orientation not in ("N", "S", "FN", "FS"):
            raise FormatError(f"ROW: {name} is turned ({orientation}), which the extent does not handle")
        boxes.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def signal_pin(pin):
    return not pin["special"] and pin["use"] in SIGNAL_USES


def pin_fields(pin):
    """Table columns of a signal pin: one rectangle on one layer, one placement."""
    ports = pin["ports"]
    if len(ports) != 1 or len(ports[0]["shapes"]) != 1 or ports[0]["placement"] is None or pin.get("other"):
        raise FormatError(f"PINS: {pin['name']} is not one placed rectangle "
                          f"({len(ports)} ports, {sum(len(port['shapes']) for port in ports)} shapes)")
    layer, x1, y1, x2, y2 = ports[0]["shapes"][0]
    status, x, y, orientation = ports[0]["placement"]
    return (pin["direction"] or "", layer, x1, y1, x2, y2, x, y, orientation, status)


def lef_classes(paths):
    """Class of each macro and size of each site in LEF files, sizes in microns as written."""
    classes = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as lines:
            for line in lines:
                words = line.replace(";", " ").split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                    kind, name = words[0], words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind == "MACRO" and words[:1] == ["CLASS"]:
                    classes[name] = words[1]
                elif kind == "SITE" and words[:1] == ["SIZE"] and len(words) >= 4:
                    sites[name] = (Decimal(words[1]), Decimal(words[3]))
    return classes, sites


def kit_path(path):
    """A kit path as written from the flow's home, so the header holds no machine's folders."""
    home = os.environ.get("FLOW_HOME")
    if home and os.path.abspath(path).startswith(os.path.abspath(home) + os.sep):
        return "$FLOW_HOME" + os.path.abspath(path)[len(os.path.abspath(home)):]
    return path


def to_units(value, units, what):
    scaled = value * units
    if scaled != scaled.to_integral_value():
        raise FormatError(f"{what}: {value} um is not a whole number of DEF units")
    return int(scaled)


def read_table(path):
    """Source checksum, units, site, die, core, pins and macros of a floorplan table."""
    table = {"source": None, "units": None, "site": None, "die": None, "core": None, "pins": {}, "macros": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("# Source DEF sha256: "):
                table["source"] = line.split(":", 1)[1].strip()
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "units" and len(fields) == 2:
                    table["units"] = int(fields[1])
                elif kind == "site" and len(fields) == 4:
                    table["site"] = (fields[1], int(fields[2]), int(fields[3]))
                elif kind in ("die", "core") and len(fields) == 5:
                    table[kind] = tuple(int(value) for value in fields[1:])
                elif kind == "pin" and len(fields) == len(PIN_COLUMNS):
                    name, direction, layer = fields[1:4]
                    numbers = tuple(int(value) for value in fields[4:10])
                    if name in table["pins"]:
                        raise FormatError(f"{path}:{number}: pin {name} is listed twice")
                    table["pins"][name] = (direction, layer) + numbers + (fields[10], fields[11])
                elif kind == "macro" and len(fields) == len(MACRO_COLUMNS):
                    instance, master = fields[1:3]
                    if instance in table["macros"]:
                        raise FormatError(f"{path}:{number}: macro {instance} is listed twice")
                    table["macros"][instance] = (master, int(fields[3]), int(fields[4]), fields[5], fields[6])
                else:
                    raise FormatError(f"{path}:{number}: cannot read: {line.rstrip()}")
            except ValueError:
                raise FormatError(f"{path}:{number}: cannot read a number: {line.rstrip()}")
    for key in ("units", "site", "die", "core"):
        if table[key] is None:
            raise FormatError(f"{path}: no {key} line")
    for key in ("pins", "macros"):
        if not table[key]:
            raise FormatError(f"{path}: no {key[:-1]} lines")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="kit LEFs: the row site and the macros' class")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the kit's site and block masters
    print(f"Floorplan table from {options.def_file}", flush=True)
    classes, sites = lef_classes(options.lef)
    blocks = {name for name, kind in classes.items() if kind == "BLOCK"}
    if not blocks:
        raise FormatError("the LEF files define no BLOCK macro")

    # Read the layout
    with open(options.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    layout = read_def(options.def_file, lambda name, master: master in blocks)
    units = layout["units"]
    site_names = {row[1] for row in layout["rows"]}
    if len(site_names) != 1:
        raise FormatError(f"ROW: rows of several sites: {sorted(site_names)}")
    site = site_names.pop()
    if site not in sites:
        raise FormatError(f"site {site} of the rows is in none of the LEF files")
    site_width = to_units(sites[site][0], units, f"site {site}")
    site_height = to_units(sites[site][1], units, f"site {site}")
    core = row_extent(layout["rows"], site_width, site_height)
    pins = [(name, pin_fields(pin)) for name, pin in layout["pins"].items() if signal_pin(pin)]
    supplies = sorted(name for name, pin in layout["pins"].items() if not signal_pin(pin))
    supply_layers = sorted({shape[0] for name in supplies for port in layout["pins"][name]["ports"]
                            for shape in port["shapes"]})
    macros = sorted(layout["components"].items())
    if not macros:
        raise FormatError("COMPONENTS: no macro")

    # Write the table
    lines = [
        "# Floorplan table, generated by scripts/floorplan_table.py: do not edit, run the script again",
        f"# Source DEF: {options.def_file}",
        f"# Source DEF sha256: {digest}",
        f"# Command: scripts/floorplan_table.py {options.def_file} --lef {' '.join(kit_path(path) for path in options.lef)} --out {options.out}",
        f"# Coordinates are DEF database units, {units} a micron, as the DEF's UNITS gives them.",
        f"# Core is the extent of the DEF's rows of site {site}, {site_width} by {site_height} units.",
        f"# The supply pins ({', '.join(supplies)}, on {' and '.join(supply_layers)}) are not listed: the power grid",
        "# script flow/scripts/pdn.tcl makes them where its straps meet the die edge.",
        "# A pin's rectangle is relative to its origin (x, y); macro x, y is the DEF's placement point.",
        "# units\tper_micron",
        "# site\tname\twidth\theight",
        "# die|core\tx1\ty1\tx2\ty2",
        "# " + "\t".join(PIN_COLUMNS),
        "# " + "\t".join(MACRO_COLUMNS),
        f"units\t{units}",
        f"site\t{site}\t{site_width}\t{site_height}",
        "die\t" + "\t".join(str(value) for value in layout["die"]),
        "core\t" + "\t".join(str(value) for value in core),
    ]
    for name, fields in pins:
        lines.append("\t".join(["pin", name] + [str(value) for value in fields]))
    for name, (master, x, y, orientation, status) in macros:
        if x is None:
            raise FormatError(f"COMPONENTS: macro {name} is not placed")
        lines.append("\t".join(["macro", name, master, str(x), str(y), orientation, status]))
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"Wrote {options.out}: die {layout['die']}, core {core}, {len(pins)} signal pins, "
          f"{len(macros)} macros; left out {', '.join(supplies)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FormatError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

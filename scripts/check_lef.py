#!/usr/bin/env python3
# Check of the block's abstract against its layout

import argparse
import re
import sys
from collections import Counter, defaultdict

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}
failures = []


def log(text):
    print(f"LEF: {text}", flush=True)


def fail(item, text):
    failures.append(item)
    print(f"FAIL {item}: {text}", flush=True)


class Unreadable(Exception):
    pass


def read_tech(paths):
    """Manufacturing grid and site sizes of the technology and cell LEFs."""
    grid = None
    sites = {}
    for path in paths:
        site = None
        with open(path) as text:
            for line in text:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and site and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == site:
                    site = None
    if grid is None:
        raise Unreadable("no MANUFACTURINGGRID in the LEFs given")
    return grid, sites


def read_lef(path, top):
    """Size, pins and obstructions of the block's MACRO."""
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": defaultdict(list)}
    inside = False
    pin = None
    layer = None
    section = None
    found = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == top
                found |= inside
                continue
            if not inside:
                continue
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "PIN"
            elif keyword == "OBS":
                section = "OBS"
                layer = None
            elif keyword == "DIRECTION" and section == "PIN":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "PIN":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                if layer is None or len(values) != 4:
                    raise Unreadable(f"{path} line {number}: a RECT without a layer or with {len(values)} numbers")
                box = tuple(float(value) for value in values)
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if section == "PIN":
                    pin["shapes"].append((layer, box))
                elif section == "OBS":
                    macro["obs"][layer].append(box)
            elif keyword in ("POLYGON", "VIA"):
                raise Unreadable(f"{path} line {number}: {keyword} shapes are not read by this check")
            elif keyword == "END":
                if len(words) == 1 and section == "OBS":
                    section = None
                elif len(words) == 2 and section == "PIN" and words[1] in macro["pins"]:
                    section = None
                elif len(words) == 2 and words[1] == top:
                    inside = False
    if not found:
        raise Unreadable(f"{path} has no MACRO {top}")
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {top} has no SIZE")
    return macro


def read_def(path, sites):
    """Die, core rows, ports and the supply stripes on the supply layer."""
    layout = {"die": None, "rows": [], "pins": {}, "stripes": [], "dbu": None, "design": None}
    number_pattern = re.compile(r"-?\d+")
    section = None
    pending = []
    current_net = None
    stripe = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+" + SUPPLY_LAYER +
                        r"\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    layout["design"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in number_pattern.findall(stripped)]
                    if len(values) != 4:
                        raise Unreadable(f"{path}: the die is not a rectangle")
                    layout["die"] = tuple(values)
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    site, x, y = words[2], int(words[3]), int(words[4])
                    columns, rows, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
                    if site not in sites:
                        raise Unreadable(f"{path}: site {site} of row {words[1]} is in none of the LEFs given")
                    width, height = (round(value * layout["dbu"]) for value in sites[site])
                    right = x + (columns - 1) * step_x + width
                    top = y + (rows - 1) * step_y + height
                    layout["rows"].append((x, y, right, top))
                elif stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                elif stripped.startswith("NETS "):
                    break
                continue
            if stripped.startswith("END PINS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "PINS":
                pending.append(stripped)
                if stripped.endswith(";"):
                    read_pin(" ".join(pending), layout, path)
                    pending = []
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    current_net = stripped.split()[1]
                for width, x1, y1, x2, y2 in stripe.findall(stripped):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = int(width) // 2
                    x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    elif y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        raise Unreadable(f"{path}: a diagonal {SUPPLY_LAYER} wire of {current_net}")
                    layout["stripes"].append((current_net, box))
    if layout["die"] is None or layout["dbu"] is None or not layout["rows"]:
        raise Unreadable(f"{path}: no die, units or rows")
    return layout


def read_pin(statement, layout, path):
    """One port of the PINS section, with its shapes placed on the die."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    port = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            x1, y1, x2, y2 = (int(tokens[index + offset]) for offset in (1, 2, 5, 6))
            port.append((layer, (x1, y1, x2, y2)))
            index += 8
            continue
        elif token in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}: pin {name} has a {token}, which this check does not read")
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name} has orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
            port = []
            index += 6
            continue
        index += 1
    if port:
        raise Unreadable(f"{path}: pin {name} has shapes without a placement")
    layout["pins"][name] = pin


def side(box, width, height, tolerance):
    x1, y1, x2, y2 = box
    sides = [name for name, touches in (("south", y1 <= tolerance), ("north", y2 >= height - tolerance),
                                        ("west", x1 <= tolerance), ("east", x2 >= width - tolerance)) if touches]
    return "/".join(sides) if sides else "inside"


def overlap(one, other, tolerance):
    return (min(one[2], other[2]) - max(one[0], other[0]) > tolerance and
            min(one[3], other[3]) - max(one[1], other[1]) > tolerance)


def covered(target, boxes, tolerance):
    """Whether a union of boxes covers a box, on the grid their edges make."""
    x1, y1, x2, y2 = target
    xs = sorted({x1, x2} | {value for box in boxes for value in (box[0], box[2]) if x1 < value < x2})
    ys = sorted({y1, y2} | {value for box in boxes for value in (box[1], box[3]) if y1 < value < y2})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(box[0] - tolerance <= middle[0] <= box[2] + tolerance and
                       box[1] - tolerance <= middle[1] <= box[3] + tolerance for box in boxes):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Checks a block's LEF abstract against its DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--top", default="snowbrush_pf")
    arguments = parser.parse_args()

    try:
        grid, sites = read_tech(arguments.lefs)
        macro = read_lef(arguments.lef, arguments.top)
        layout = read_def(arguments.layout, sites)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL unreadable: {error}", flush=True)
        print("LEF check FAIL: the views could not be read", flush=True)
        return 1
    if layout["design"] != arguments.top:
        fail("design", f"the layout is of {layout['design']}, not {arguments.top}")
    dbu = layout["dbu"]
    die_x, die_y, die_right, die_top = layout["die"]
    width, height = (die_right - die_x) / dbu, (die_top - die_y) / dbu
    origin_x, origin_y = macro["origin"]
    log(f"{arguments.lef}: {len(macro['pins'])} pins, obstructions on {' '.join(sorted(macro['obs']))}")
    log(f"{arguments.layout}: die {width} x {height} um, {len(layout['pins'])} ports, grid step {grid} um")

    # Convert the layout's shapes to the abstract's frame
    def placed(box):
        return ((box[0] - die_x) / dbu, (box[1] - die_y) / dbu, (box[2] - die_x) / dbu, (box[3] - die_y) / dbu)

    def shifted(box):
        return (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)

    # Check the size against the die
    size_x, size_y = macro["size"]
    if abs(size_x - width) > grid / 2 or abs(size_y - height) > grid / 2:
        fail("size", f"the abstract is {size_x} x {size_y} um, the die {width} x {height} um")
    else:
        log(f"size {size_x} x {size_y} um equals the die")

    # Check every port against a pin of the abstract
    by_side = Counter()
    for name, port in sorted(layout["pins"].items()):
        pin = macro["pins"].get(name)
        if pin is None:
            fail(f"pin {name}", "the layout's port has no pin in the abstract")
            continue
        if pin["direction"] != port["direction"]:
            fail(f"pin {name}", f"direction {pin['direction']} in the abstract, {port['direction']} in the layout")
        if pin["use"] != port["use"]:
            fail(f"pin {name}", f"use {pin['use']} in the abstract, {port['use']} in the layout")
        shapes = [(layer, shifted(box)) for layer, box in pin["shapes"]]
        wanted = [(layer, placed(box)) for layer, box in port["shapes"]]
        for ours, theirs, missing in ((wanted, shapes, "the layout's shape has no match in the abstract"),
                                      (shapes, wanted, "the abstract's shape has no match in the layout")):
            for layer, box in ours:
                if not any(layer == other_layer and all(abs(a - b) <= grid for a, b in zip(box, other))
                           for other_layer, other in theirs):
                    fail(f"pin {name}", f"{missing}: {layer} ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g}), "
                                        f"{side(box, width, height, grid)} edge")
                    break
        if name not in SUPPLIES:
            for layer in sorted({layer for layer, _ in shapes}):
                sides = {side(box, width, height, grid) for other, box in shapes if other == layer}
                for where in sorted(sides):
                    by_side[(where, layer)] += 1
    for name in sorted(set(macro["pins"]) - set(layout["pins"])):
        fail(f"pin {name}", "the abstract's pin is no port of the layout")
    log("signal pins by side and layer:")
    for (where, layer), count in sorted(by_side.items()):
        log(f"  {where:6s} {layer:3s} {count:4d}")

    # Check the supply pins on the top straps
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            fail("supply", f"no {name} pin in the abstract")
            continue
        straps = [shifted(box) for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
        if pin["use"] != use or not straps:
            fail("supply", f"{name} is of use {pin['use']} with {len(straps)} shapes on {SUPPLY_LAYER}")
            continue
        stripes = [placed(box) for net, box in layout["stripes"] if net == name]
        bare = [box for box in stripes if not covered(box, straps, grid)]
        if not stripes or bare:
            fail("supply", f"{len(bare)} of the layout's {len(stripes)} {SUPPLY_LAYER} stripes of {name} "
                           f"lie outside its pin")
        else:
            log(f"supply {name}: {len(straps)} pin shapes on {SUPPLY_LAYER} cover its {len(stripes)} stripes")
    supply_shapes = [shifted(box) for name in SUPPLIES if name in macro["pins"]
                     for layer, box in macro["pins"][name]["shapes"] if layer == SUPPLY_LAYER]
    for box in macro["obs"].get(SUPPLY_LAYER, []):
        over = [shape for shape in supply_shapes if overlap(box, shape, grid)]
        if over:
            fail("supply", f"an obstruction on {SUPPLY_LAYER} at ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g}) "
                           f"covers {len(over)} supply pin shapes")

    # Check that the obstructions cover the core
    rows = [placed(box) for box in layout["rows"]]
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    for layer in BLOCKED_LAYERS:
        boxes = [shifted(box) for box in macro["obs"].get(layer, [])]
        if not covered(core, boxes, grid):
            fail(f"obstruction {layer}", f"the obstruction does not cover the core "
                                         f"({core[0]:g} {core[1]:g}) ({core[2]:g} {core[3]:g})")
    if not any(item.startswith("obstruction") for item in failures):
        log(f"obstructions on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} cover the core "
            f"({core[0]:g} {core[1]:g}) ({core[2]:g} {core[3]:g})")

    if failures:
        print(f"LEF check FAIL: {len(failures)} misses in {arguments.lef}", flush=True)
        return 1
    print(f"LEF check PASS: {len(layout['pins'])} ports, size, supply pins and obstructions agree with "
          f"{arguments.layout}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

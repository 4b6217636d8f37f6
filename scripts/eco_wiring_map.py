#!/usr/bin/env python3
# Map of a metal-only ECO

import argparse
import re
import sys

import numpy

from compare_wiring import DefError, plain, read_net, read_table
from mark_layout import read_png, write_png

CHANGE_COLOURS = [(255, 70, 70), (60, 200, 255), (255, 215, 40), (110, 255, 110),
                  (255, 110, 230), (255, 150, 50), (165, 140, 255), (40, 255, 210)]
SHARED = (190, 190, 190)
SPARE = (255, 255, 255)
MOVED = (150, 150, 150)
INK = (230, 230, 230)
PAPER = (12, 12, 16)
FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000", "_": "00000 00000 00000 00000 00000 00000 11111",
    "-": "00000 00000 00000 11111 00000 00000 00000", ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00001 00001 00010 00100 01000 10000 10000", "+": "00000 00100 00100 11111 00100 00100 00000",
    "*": "00000 00100 10101 01110 10101 00100 00000", "?": "01110 10001 00001 00010 00100 00000 00100",
}
GLYPH = 2


def text_width(text):
    return len(text) * 6 * GLYPH


def draw_text(image, left, top, text, colour):
    """Write text in the 5 x 7 font, each dot GLYPH pixels square."""
    for position, character in enumerate(text.upper()):
        rows = FONT.get(character, FONT["?"]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * GLYPH
                    x = left + (position * 6 + column) * GLYPH
                    if 0 <= y and y + GLYPH <= image.shape[0] and 0 <= x and x + GLYPH <= image.shape[1]:
                        image[y:y + GLYPH, x:x + GLYPH, :3] = colour


def fill(image, left, top, right, bottom, colour):
    height, width = image.shape[:2]
    left, right = max(0, min(left, right)), min(width - 1, max(left, right))
    top, bottom = max(0, min(top, bottom)), min(height - 1, max(top, bottom))
    if left <= right and top <= bottom:
        image[top:bottom + 1, left:right + 1, :3] = colour


def frame(image, left, top, right, bottom, colour, thickness):
    for step in range(thickness):
        fill(image, left - step, top - step, right + step, top - step, colour)
        fill(image, left - step, bottom + step, right + step, bottom + step, colour)
        fill(image, left - step, top - step, left - step, bottom + step, colour)
        fill(image, right + step, top - step, right + step, bottom + step, colour)


def draw_line(image, start, end, colour, thickness):
    count = max(abs(end[0] - start[0]), abs(end[1] - start[1])) + 1
    xs = numpy.rint(numpy.linspace(start[0], end[0], count)).astype(int)
    ys = numpy.rint(numpy.linspace(start[1], end[1], count)).astype(int)
    low = -(thickness // 2)
    for dx in range(low, low + thickness):
        for dy in range(low, low + thickness):
            x, y = xs + dx, ys + dy
            keep = (x >= 0) & (x < image.shape[1]) & (y >= 0) & (y < image.shape[0])
            image[y[keep], x[keep], :3] = colour


def read_layout(path, cells, nets):
    """Die, units, the places of the named cells and the routing of the named nets."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or DIEAREA line")
    units = float(units.group(1))
    die = tuple(int(value) / units for value in die.groups())

    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name = plain(match.group(1))
        if name in cells:
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))

    head = text.find("\nNETS ")
    tail = text.find("\nEND NETS", head)
    if head < 0 or tail < 0:
        raise DefError(f"{path}: no complete NETS section")
    routes = {}
    for chunk in text[text.index("\n", head + 1):tail].split(";"):
        tokens = chunk.split()
        if len(tokens) > 1 and plain(tokens[1]) in nets:
            name, _, _, elements = read_net(tokens, False, path)
            routes[name] = elements
    return die, units, places, routes


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", help="picture of the final layout, as scripts/layout_image.tcl saves it")
    parser.add_argument("layout_def", help="final DEF of the ECO")
    parser.add_argument("--table", required=True, help="ECO table, tab-separated: change cell pin from to")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel, as the picture was saved")
    parser.add_argument("--zoom", type=int, default=2, help="output pixels a picture pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (DefError, OSError) as error:
        sys.exit(f"eco_wiring_map: {error}")
    changes = []
    net_changes = {}
    cell_changes = {}
    for change, cell, _, source, target in rows:
        if change not in changes:
            changes.append(change)
        for net in (source, target):
            if net != "-":
                net_changes.setdefault(net, set()).add(change)
        cell_changes.setdefault(cell, set()).add(change)
    if len(changes) > len(CHANGE_COLOURS):
        sys.exit(f"eco_wiring_map: {len(changes)} changes in the table, colours for {len(CHANGE_COLOURS)}")
    colours = dict(zip(changes, CHANGE_COLOURS))

    # Read the layout and check that it holds every net and cell of the table
    try:
        die, units, places, routes = read_layout(args.layout_def, set(cell_changes), set(net_changes))
    except (DefError, OSError) as error:
        sys.exit(f"eco_wiring_map: {error}")
    missing = sorted(set(net_changes) - set(routes)) + sorted(set(cell_changes) - set(places))
    if missing:
        sys.exit(f"eco_wiring_map: not in {args.layout_def}: {', '.join(missing)}")
    sizes = read_lef_sizes(args.lefs)
    print(f"eco_wiring_map: {len(rows)} rows, {len(changes)} changes, {len(routes)} nets, "
          f"{len(places)} cells from {args.layout_def}", flush=True)

    # Fade the layout picture and enlarge it
    picture = read_png(args.picture)
    height, width = picture.shape[:2]
    scale = 1.0 / args.resolution
    margin_x = (width - (die[2] - die[0]) * scale) / 2
    margin_y = (height - (die[3] - die[1]) * scale) / 2
    if margin_x < 0 or margin_y < 0 or abs(margin_x - margin_y) > 2:
        sys.exit(f"eco_wiring_map: the picture's margins ({margin_x:.1f}, {margin_y:.1f} pixels) do not fit the die")
    grey = picture[:, :, :3].astype(float) @ numpy.array([0.3, 0.59, 0.11])
    faint = (PAPER[0] + grey * 0.22).clip(0, 255).astype(numpy.uint8)
    faint = numpy.repeat(numpy.repeat(faint, args.zoom, axis=0), args.zoom, axis=1)
    legend_height = 3 * (7 * GLYPH + 12) + 12
    image = numpy.zeros((faint.shape[0] + legend_height, faint.shape[1], 4), dtype=numpy.uint8)
    image[:, :, :3] = PAPER
    image[:, :, 3] = 255
    for channel in range(3):
        image[:faint.shape[0], :, channel] = faint
    zoom = args.zoom

    def pixel(x, y):
        return (int(round((margin_x + (x - die[0]) * scale) * zoom)),
                int(round((height - margin_y - (y - die[1]) * scale) * zoom)))

    # Draw each net of the table, shared nets first so that a change's own wires stay on top
    order = sorted(routes, key=lambda net: (len(net_changes[net]) == 1, net))
    wires = 0
    for net in order:
        colour = colours[next(iter(net_changes[net]))] if len(net_changes[net]) == 1 else SHARED
        for element in routes[net]:
            fields = element.split()
            if fields[0] in ("W", "X"):
                start, end = (tuple(int(value) / units for value in part.split(",")[:2]) for part in fields[-2:])
                draw_line(image, pixel(*start), pixel(*end), colour, 1 if fields[0] == "X" else 3)
                wires += 1
            elif fields[0] == "V":
                x, y = pixel(*(int(value) / units for value in fields[-1].split(",")))
                fill(image, x - 2, y - 2, x + 2, y + 2, colour)
            elif fields[0] == "R":
                x1, y1, x2, y2 = (int(value) / units for value in fields[-1].split(","))
                left, top = pixel(x1, y2)
                right, bottom = pixel(x2, y1)
                fill(image, left, top, right, bottom, colour)

    # Frame each spare cell of the table and name its cluster, then mark the other cells
    clusters = {}
    for cell, (master, x, y, orient) in sorted(places.items()):
        cell_width, cell_height = sizes.get(master, (0.5, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, top = pixel(x, y + cell_height)
        right, bottom = pixel(x + cell_width, y)
        found = re.match(r"spare_(\d+)_", cell)
        if found:
            frame(image, left - 3, top - 3, right + 3, bottom + 3, SPARE, 2)
            box = clusters.setdefault(found.group(1), [left, top])
            box[0], box[1] = min(box[0], left), min(box[1], top)
        else:
            frame(image, left - 2, top - 2, right + 2, bottom + 2, MOVED, 1)
    for cluster, (left, top) in sorted(clusters.items()):
        label = f"spare {cluster}"
        fill(image, left - 6, top - 11 - 7 * GLYPH, left + text_width(label), top - 6, PAPER)
        draw_text(image, left - 3, top - 8 - 7 * GLYPH, label, SPARE)

    # Write the legend below the die
    row_top = faint.shape[0] + 10
    draw_text(image, 12, row_top, f"ECO map: {len(routes)} nets of the ECO table drawn from the final layout, "
              f"{sum(1 for cell in places if cell.startswith('spare_'))} spare cells used "
              f"in {len(clusters)} clusters", INK)
    entries = [(change, colours[change], "line") for change in changes]
    entries += [("net of several changes", SHARED, "line"), ("spare cell used", SPARE, "frame"),
                ("cell with a pin moved", MOVED, "frame")]
    left = 12
    row_top += 7 * GLYPH + 12
    for label, colour, kind in entries:
        needed = 40 + text_width(label) + 24
        if left + needed > image.shape[1]:
            left = 12
            row_top += 7 * GLYPH + 12
        middle = row_top + 7 * GLYPH // 2
        if kind == "line":
            fill(image, left, middle - 1, left + 28, middle + 1, colour)
        else:
            frame(image, left + 6, middle - 5, left + 22, middle + 5, colour, 2)
        draw_text(image, left + 40, row_top, label, INK)
        left += needed
    if row_top + 7 * GLYPH > image.shape[0]:
        sys.exit("eco_wiring_map: the legend does not fit below the die")

    write_png(args.out, image)
    print(f"eco_wiring_map: {wires} wire segments of {len(routes)} nets, {len(places)} cells marked, "
          f"{image.shape[1]} x {image.shape[0]} pixels, {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Map of an ECO: the cells it added and removed over the layout it changed.

Draws the die, the macros and the density of standard cells of the final
DEF, then marks each cell that is in the final DEF and not in the start DEF
(red) and each one that went (blue). Writes a PNG.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy

PIXELS_PER_UM = 4


def read_def(path):
    cells = {}
    units = 1000.0
    die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if die is None or not cells:
        sys.exit(f"eco_map: no die or no components in {path}")
    return die, cells


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF the ECO started from")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEFs with the cells' and macros' sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, start = read_def(args.start)
    (width, height), final = read_def(args.final)
    sizes = macro_sizes(args.lefs)
    columns, rows = int(width * PIXELS_PER_UM) + 1, int(height * PIXELS_PER_UM) + 1
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[:, :] = (24, 24, 32)

    def box(x, y, w, h, colour, fill=True):
        x0, y0 = int(x * PIXELS_PER_UM), int(y * PIXELS_PER_UM)
        x1, y1 = int((x + w) * PIXELS_PER_UM), int((y + h) * PIXELS_PER_UM)
        x0, x1 = max(0, x0), min(columns - 1, max(x1, x0 + 1))
        y0, y1 = max(0, y0), min(rows - 1, max(y1, y0 + 1))
        if fill:
            image[rows - 1 - y1:rows - 1 - y0 + 1, x0:x1 + 1] = colour
        else:
            image[rows - 1 - y1:rows - 1 - y0 + 1, [x0, x1]] = colour
            image[[rows - 1 - y1, rows - 1 - y0], x0:x1 + 1] = colour

    # Density of standard cells, macros, die
    density = numpy.zeros((rows, columns))
    for name, (master, x, y, _) in final.items():
        if master.startswith(("FILLER", "TAP", "DECAP")) or master.startswith("fake"):
            continue
        density[rows - 1 - int(y * PIXELS_PER_UM), min(columns - 1, int(x * PIXELS_PER_UM))] += 1
    level = numpy.clip(density * 40, 0, 110).astype(numpy.uint8)
    for channel in range(3):
        image[:, :, channel] = numpy.maximum(image[:, :, channel], level)
    for name, (master, x, y, orient) in final.items():
        if master in sizes and master.startswith("fake"):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            box(x, y, w, h, (70, 110, 70))
            box(x, y, w, h, (150, 200, 150), fill=False)
    box(0, 0, width, height, (200, 200, 200), fill=False)

    # Cells that went, then cells that came
    added = [name for name in final if name not in start and not name.startswith("FILLER")
             and not final[name][0].startswith("FILLER")]
    removed = [name for name in start if name not in final and not name.startswith("FILLER")
               and not start[name][0].startswith("FILLER")]
    for name in removed:
        _, x, y, _ = start[name]
        box(x - 0.5, y - 0.5, 1.5, 1.5, (80, 140, 255))
    for name in added:
        _, x, y, _ = final[name]
        box(x - 0.4, y - 0.4, 1.2, 1.2, (255, 60, 60))
    write_png(args.out, image)
    print(f"eco_map: {len(added)} cells added (red), {len(removed)} removed (blue), {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Mark the spare clusters and the decap, or the clock gates, on a picture of a layout.

The picture is the router's image of the whole die, as scripts/layout_image.tcl
writes it: the die is drawn at the resolution given, with an equal margin on every side.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy

SPARE = (255, 40, 40, 255)
DECAP = (255, 255, 255, 255)
MACRO_GATE = (255, 255, 255, 255)
BANK_GATE = (0, 0, 0, 255)

# Top-level branch gates, which are neither macro nor bank gates
BRANCH_GATES = {f"u_gate_{branch}.u_icg" for branch in ("aon", "fft", "back", "pair", "bist")}


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_layout: {path} is not a PNG")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace:
        sys.exit(f"mark_layout: {path} is not 8-bit RGBA without interlace")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * 4
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - 4] if index >= 4 else 0
                up = previous[index]
                corner = previous[index - 4] if index >= 4 else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                elif kind == 4:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                else:
                    sys.exit(f"mark_layout: unknown PNG filter {kind}")
                current[index] = (line[index] + value) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, 4).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def is_spare_or_decap(name, master):
    return name.startswith("spare_") or name.startswith("decap_")


def is_clock_gate(name, master):
    return master.startswith("ICG")


def read_def(path, lef_sizes, wanted=is_spare_or_decap):
    units = 1000.0
    die = None
    cells = []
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
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found and wanted(found.group(1), found.group(2)):
                    name, master, x, y = found.groups()
                    width, height = lef_sizes.get(master, (0.0, 0.0))
                    cells.append((name, master, int(x) / units, int(y) / units, width, height))
    if die is None:
        sys.exit(f"mark_layout: {path} has no DIEAREA")
    return die, cells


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
    parser.add_argument("picture")
    parser.add_argument("layout_def")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel, as the picture was saved")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", action="store_true",
                        help="frame the macro clock gates (ICGx8DC) and the bank gates (every other ICG but the five"
                             " branch gates) in place of the spares and decap")
    parser.add_argument("--expect-gates", type=int, nargs=2, metavar=("MACRO", "BANK"),
                        help="number of macro and bank gates that the layout must hold")
    args = parser.parse_args()

    image = read_png(args.picture)
    height, width, _ = image.shape
    wanted = is_clock_gate if args.gates else is_spare_or_decap
    die, cells = read_def(args.layout_def, read_lef_sizes(args.lefs), wanted)
    scale = 1.0 / args.resolution
    margin = (width - die[0] * scale) / 2
    margin_y = (height - die[1] * scale) / 2
    if margin < 0 or margin_y < 0 or abs(margin - margin_y) > 2:
        sys.exit(f"mark_layout: the picture's margins ({margin:.1f}, {margin_y:.1f} pixels) do not fit the die")
    print(f"mark_layout: die {die[0]:.2f} x {die[1]:.2f} um on {width} x {height} pixels, "
          f"{scale:.3f} pixels a um")

    def pixel(x, y):
        return int(round(margin + x * scale)), int(round(height - margin_y - y * scale))

    def frame(box, gap, colour, width):
        left, top = pixel(box[0] - gap, box[3] + gap)
        right, bottom = pixel(box[2] + gap, box[1] - gap)
        for thickness in range(width):
            image[top + thickness, left:right + 1] = colour
            image[bottom - thickness, left:right + 1] = colour
            image[top:bottom + 1, left + thickness] = colour
            image[top:bottom + 1, right - thickness] = colour

    if args.gates:
        mark_gates(args, cells, image, frame)
        return

    # Fill each decap cell
    decaps = [cell for cell in cells if cell[0].startswith("decap_")]
    for _, _, x, y, cell_width, cell_height in decaps:
        left, top = pixel(x, y + cell_height)
        right, bottom = pixel(x + cell_width, y)
        image[max(top - 1, 0):max(bottom, top + 1), max(left, 0):max(right, left + 1)] = DECAP

    # Frame each spare cluster
    clusters = {}
    for name, _, x, y, cell_width, cell_height in cells:
        found = re.match(r"spare_(\d+)_", name)
        if found:
            box = clusters.setdefault(found.group(1), [x, y, x + cell_width, y + cell_height])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + cell_width), max(box[3], y + cell_height)
    for box in clusters.values():
        frame(box, 0.75, SPARE, 2)
    write_png(args.out, image)
    print(f"mark_layout: {len(clusters)} spare clusters framed, {len(decaps)} decap cells filled, {args.out}")


def mark_gates(args, cells, image, frame):
    macro_gates = []
    bank_gates = []
    for name, master, x, y, cell_width, cell_height in cells:
        plain = name.replace("\\", "")
        if cell_width <= 0:
            sys.exit(f"mark_layout: no LEF size for {master} of {plain}")
        box = (x, y, x + cell_width, y + cell_height)
        if master.startswith("ICGx8DC"):
            macro_gates.append(box)
        elif plain not in BRANCH_GATES:
            bank_gates.append(box)
    if args.expect_gates and [len(macro_gates), len(bank_gates)] != args.expect_gates:
        sys.exit(f"mark_layout: {len(macro_gates)} macro gates and {len(bank_gates)} bank gates in the layout, "
                 f"{args.expect_gates[0]} and {args.expect_gates[1]} expected")

    # Frame the bank gates first, so that a macro gate stays on top
    for box in bank_gates:
        frame(box, 1.5, BANK_GATE, 3)
    for box in macro_gates:
        frame(box, 1.5, MACRO_GATE, 3)
    write_png(args.out, image)
    print(f"mark_layout: {len(macro_gates)} macro gates framed in white, {len(bank_gates)} bank gates in black, "
          f"{args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Spare map of the final layout

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

from check_spares import InputError, read_def, read_lef
from spare_reach import REACH_COLUMNS, SpareError, reach, reach_fields, reach_line, read_table, used_spares

GENERATOR = "scripts/spare_map.py"
CLUSTER = {
    "inv0": "INVx1_ASAP7_75t_L",
    "inv1": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L",
    "aoi": "AOI22x1_ASAP7_75t_L",
    "oai": "OAI22x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
COLUMNS = ["name", "cell", "x_um", "y_um", "orientation", "cluster"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def log(text):
    print(f"Views: {text}", flush=True)


def fail(text):
    print(f"FAIL {text}", flush=True)
    print("Views: spare map not written", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_spares(path):
    """Design name, distance units and the spare components of a DEF."""
    design = None
    units = None
    spares = {}
    statement = []
    inside = False
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ; ").split()
            if not inside:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue
            tokens, statement = statement, []
            if tokens[0] != "-" or len(tokens) < 4:
                fail(f"{path}:{number}: unreadable component: {' '.join(tokens)}")
            name, master = tokens[1], tokens[2]
            match = SPARE.match(name)
            if not match:
                continue
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED") and tokens[index - 1] == "+":
                    place = tokens[index + 1:index + 6]
            if place is None:
                fail(f"{path}:{number}: {name} is not placed")
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                fail(f"{path}:{number}: unreadable place of {name}")
            spares[name] = (master, int(place[1]), int(place[2]), place[4], int(match.group(1)), match.group(2))
    if design is None or units is None:
        fail(f"{path}: no DESIGN or UNITS statement")
    if not ended:
        fail(f"{path}: no complete COMPONENTS section")
    return design, units, spares


def check_clusters(spares, expected):
    """Cluster index: its cells, after checking that every cluster is complete."""
    clusters = {}
    for name, (master, x, y, orientation, index, cell) in spares.items():
        if cell not in CLUSTER:
            fail(f"{name} is no cell of a spare cluster")
        if master != CLUSTER[cell]:
            fail(f"{name} is a {master}, not a {CLUSTER[cell]}")
        clusters.setdefault(index, set()).add(cell)
    if not clusters:
        fail("the layout holds no spare cells")
    count = max(clusters) + 1
    if expected is not None and expected != count:
        fail(f"the layout holds clusters 0 to {count - 1}, {expected} were expected")
    problems = []
    for index in range(count):
        missing = sorted(set(CLUSTER) - clusters.get(index, set()))
        if missing:
            problems.append(f"cluster {index} lacks {', '.join(missing)}")
    if problems:
        fail("incomplete spare clusters: " + "; ".join(problems))
    return clusters


def write_through(path, lines):
    """Write a file through a temporary one, so that a failed run leaves none."""
    output = Path(path)
    partial = output.with_name(output.name + ".partial")
    with open(partial, "w") as out:
        out.writelines(lines)
    os.replace(partial, output)


def main():
    parser = argparse.ArgumentParser(description="Write the spare map of a final layout.")
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("-o", "--output", required=True, help="spare map to write (TSV)")
    parser.add_argument("--clusters", type=int, help="number of clusters expected; by default the highest index plus one")
    parser.add_argument("--eco", help="ECO table whose rows use spares; adds a column that marks each spare"
                        " free or used")
    parser.add_argument("--reach", help="reach report to write (TSV): the worst distance to a free spare of"
                        " each kind")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs, needed for the reach report")
    options = parser.parse_args()
    if options.reach and not options.lef:
        parser.error("--reach needs --lef")

    # Read the spare cells
    log(f"spare map from {options.def_file}")
    design, units, spares = read_spares(options.def_file)
    clusters = check_clusters(spares, options.clusters)
    log(f"{len(clusters)} complete clusters of {len(CLUSTER)} cells, {len(spares)} spare cells")
    checksum = sha256(options.def_file)
    source = f"from the layout {Path(options.def_file).name} (sha256 {checksum})"

    # Mark the spares that the ECO table uses
    used = {}
    if options.eco:
        try:
            rows = read_table(options.eco)
        except SpareError as error:
            fail(str(error))
        used = used_spares(rows)
        unknown = sorted(name for name in used if name not in spares)
        if unknown:
            fail(f"the ECO table uses spares that the layout lacks: {', '.join(unknown)}")
        log(f"ECO table {options.eco}: {len(rows)} rows, {len(used)} spares used")
        source += f" and the ECO table {options.eco} (sha256 {sha256(options.eco)})"

    # Measure the reach over the free spares
    report = None
    if options.reach:
        try:
            masters = read_lef(options.lef)
            layout = read_def(options.def_file)
            report, cells, _ = reach(layout, masters, used)
        except (InputError, SpareError) as error:
            fail(str(error))
        for row in report:
            log(f"reach of {reach_line(row)}")

    # Write the map
    rows = sorted(spares.items(), key=lambda item: (item[1][4], item[0]))
    lines = [f"# Spare map of {design}, written by {GENERATOR} {source}\n",
             "\t".join(COLUMNS + (["use"] if options.eco else [])) + "\n"]
    for name, (master, x, y, orientation, index, cell) in rows:
        use = ["used " + ",".join(used[name]) if name in used else "free"] if options.eco else []
        lines.append("\t".join([name, master, f"{x / units:.3f}", f"{y / units:.3f}", orientation, str(index)] + use)
                     + "\n")
    write_through(options.output, lines)
    log(f"wrote {options.output} ({len(rows)} cells)")

    # Write the reach report
    if report is not None:
        lines = [f"# Spare reach of {design}, written by {GENERATOR} {source}\n",
                 f"# Worst x plus y distance between cell centres from any of {cells} standard cells (no fill,"
                 f" tap, decap or spare cell) to the nearest free spare of each kind, and of the spare flops by"
                 f" clock branch; {len(used)} spares used\n",
                 "\t".join(REACH_COLUMNS) + "\n"]
        lines += ["\t".join(reach_fields(row)) + "\n" for row in report]
        write_through(options.reach, lines)
        log(f"wrote {options.reach} ({len(report)} kinds and clock branches)")


if __name__ == "__main__":
    main()

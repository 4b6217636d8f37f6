#!/usr/bin/env python3
# Spare map of the final layout

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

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


def main():
    parser = argparse.ArgumentParser(description="Write the spare map of a final layout.")
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("-o", "--output", required=True, help="spare map to write (TSV)")
    parser.add_argument("--clusters", type=int, help="number of clusters expected; by default the highest index plus one")
    options = parser.parse_args()

    # Read the spare cells
    log(f"spare map from {options.def_file}")
    design, units, spares = read_spares(options.def_file)
    clusters = check_clusters(spares, options.clusters)
    log(f"{len(clusters)} complete clusters of {len(CLUSTER)} cells, {len(spares)} spare cells")

    # Write the map through a temporary file, so that a failed run leaves none
    rows = sorted(spares.items(), key=lambda item: (item[1][4], item[0]))
    output = Path(options.output)
    partial = output.with_name(output.name + ".partial")
    with open(partial, "w") as out:
        out.write(f"# Spare map of {design}, written by {GENERATOR} from the layout "
                  f"{Path(options.def_file).name} (sha256 {sha256(options.def_file)})\n")
        out.write("\t".join(COLUMNS) + "\n")
        for name, (master, x, y, orientation, index, cell) in rows:
            out.write(f"{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orientation}\t{index}\n")
    os.replace(partial, output)
    log(f"wrote {output} ({len(rows)} cells)")


if __name__ == "__main__":
    main()

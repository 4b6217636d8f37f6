#!/usr/bin/env python3
"""Spare faults planted in a copy of a DEF.

    plant_spare_faults.py DEF --out DEF --remove-cluster K --tie-output CELL:PIN [--onto NET]
"""

import argparse
import re
import sys


def statements(lines, start):
    """Line ranges (first, last) of the statements of the section that begins at start."""
    index = start + 1
    while not lines[index].split()[:1] == ["END"]:
        words = lines[index].split()
        if words[:1] == ["-"]:
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield first, index
        index += 1


def header(lines, first, last):
    """Connection part of a net statement, up to its options or routing."""
    text = " ".join(lines[first:last + 1])
    return re.split(r"\s\+\s", text.rstrip(" ;\n"), maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-cluster", type=int, required=True, help="index of the cluster to remove")
    parser.add_argument("--tie-output", required=True, help="spare gate output to tie, as CELL:PIN")
    parser.add_argument("--onto", help="net that takes the output; by default the first net of two or more"
                        " pins that holds no spare and no port")
    options = parser.parse_args()

    with open(options.layout) as handle:
        lines = handle.readlines()
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and len(words) == 3:
            sections[words[0]] = index
    if set(sections) != {"COMPONENTS", "NETS", "SPECIALNETS"}:
        print(f"plant: {options.layout} lacks a COMPONENTS, NETS or SPECIALNETS section")
        return 1
    cell, _, pin = options.tie_output.partition(":")
    prefix = f"spare_{options.remove_cluster}_"
    if cell.startswith(prefix) or not pin:
        print(f"plant: the output to tie must be CELL:PIN of another cluster, not {options.tie_output}")
        return 1
    dropped = set()
    counts = {"COMPONENTS": 0, "NETS": 0, "SPECIALNETS": 0}

    # Remove the cluster's components
    removed = []
    for first, last in statements(lines, sections["COMPONENTS"]):
        name = lines[first].split()[1]
        if name.startswith(prefix) and re.fullmatch(r"spare_\d+_\w+", name):
            removed.append(name)
            dropped.update(range(first, last + 1))
            counts["COMPONENTS"] += 1
    if not removed:
        print(f"plant: no component of cluster {options.remove_cluster}")
        return 1
    if not any(lines[first].split()[1] == cell for first, last in statements(lines, sections["COMPONENTS"])):
        print(f"plant: no component {cell}")
        return 1

    # Remove the cluster's pins from every net, and the output to tie from its own
    cluster_pin = re.compile(r"\(\s*" + re.escape(prefix) + r"\w+\s+\S+\s*\)\s?")
    output_pin = re.compile(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
    references = 0
    onto = options.onto
    for section in ("NETS", "SPECIALNETS"):
        for first, last in statements(lines, sections[section]):
            before = header(lines, first, last).count("(")
            for index in range(first, last + 1):
                lines[index], found = cluster_pin.subn("", lines[index])
                references += found
                lines[index] = output_pin.sub("", lines[index])
            connections = header(lines, first, last)
            if before and not connections.count("("):
                dropped.update(range(first, last + 1))
                counts[section] += 1
            elif onto is None and section == "NETS" and connections.count("(") >= 2 \
                    and "spare_" not in connections and "PIN" not in connections.split():
                onto = lines[first].split()[1]

    # Tie the output onto the chosen net
    tied = False
    for first, last in statements(lines, sections["NETS"]):
        words = lines[first].split()
        if words[1] == onto and first not in dropped:
            lines[first] = lines[first].replace(f"- {onto} ", f"- {onto} ( {cell} {pin} ) ", 1)
            tied = True
            break
    if not tied:
        print(f"plant: no net {onto} to tie {cell} {pin} onto")
        return 1

    for section, start in sections.items():
        declared = int(lines[start].split()[1])
        lines[start] = f"{section} {declared - counts[section]} ;\n"
    with open(options.out, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in dropped)
    print(f"plant: removed cluster {options.remove_cluster} ({len(removed)} components, {references} net pins,"
          f" {counts['NETS'] + counts['SPECIALNETS']} nets left without pins)")
    print(f"plant: tied {cell} {pin} onto net {onto}")
    print(f"plant: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

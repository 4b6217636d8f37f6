#!/usr/bin/env python3
"""Spare faults planted in a copy of a DEF, of an ECO table or of a dont_touch list.

    plant_spare_faults.py DEF --out DEF [--remove-cluster K] [--tie-output CELL:PIN [--onto NET]]
                          [--rewire CELL:PIN [--rewire-onto NET]]
    plant_spare_faults.py --table TABLE --drop-row CELL:PIN --table-out TABLE
    plant_spare_faults.py --dont-touch LIST --loosen NAME --dont-touch-out LIST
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


def pin_pattern(cell, pin):
    return re.compile(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)\s?")


def plant_layout(options):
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
    prefix = f"spare_{options.remove_cluster}_" if options.remove_cluster is not None else None
    moves = []
    for option, value, onto in (("--tie-output", options.tie_output, options.onto),
                                ("--rewire", options.rewire, options.rewire_onto)):
        if value is None:
            continue
        cell, _, pin = value.partition(":")
        if not pin or (prefix and cell.startswith(prefix)):
            print(f"plant: {option} must be CELL:PIN of another cluster, not {value}")
            return 1
        moves.append([option, cell, pin, onto, pin_pattern(cell, pin)])
    components = {lines[first].split()[1] for first, last in statements(lines, sections["COMPONENTS"])}
    for option, cell, *rest in moves:
        if cell not in components:
            print(f"plant: no component {cell}")
            return 1
    dropped = set()
    counts = {"COMPONENTS": 0, "NETS": 0, "SPECIALNETS": 0}

    # Remove the cluster's components
    removed = []
    if prefix:
        for first, last in statements(lines, sections["COMPONENTS"]):
            name = lines[first].split()[1]
            if name.startswith(prefix) and re.fullmatch(r"spare_\d+_\w+", name):
                removed.append(name)
                dropped.update(range(first, last + 1))
                counts["COMPONENTS"] += 1
        if not removed:
            print(f"plant: no component of cluster {options.remove_cluster}")
            return 1

    # Remove the cluster's pins from every net, and the moved pins from their own
    cluster_pin = re.compile(r"\(\s*" + re.escape(prefix) + r"\w+\s+\S+\s*\)\s?") if prefix else None
    references = 0
    for section in ("NETS", "SPECIALNETS"):
        for first, last in statements(lines, sections[section]):
            before = header(lines, first, last).count("(")
            for index in range(first, last + 1):
                if cluster_pin:
                    lines[index], found = cluster_pin.subn("", lines[index])
                    references += found
                for move in moves:
                    lines[index], found = move[4].subn("", lines[index])
                    if found:
                        move.append(lines[first].split()[1])
            connections = header(lines, first, last)
            if before and not connections.count("("):
                dropped.update(range(first, last + 1))
                counts[section] += 1
            elif section == "NETS" and connections.count("(") >= 2 \
                    and "spare_" not in connections and "PIN" not in connections.split():
                for move in moves:
                    if move[3] is None:
                        move[3] = lines[first].split()[1]

    # Put each moved pin onto its chosen net
    for option, cell, pin, onto, pattern, *origin in moves:
        placed = False
        for first, last in statements(lines, sections["NETS"]):
            if lines[first].split()[1] == onto and first not in dropped:
                lines[first] = lines[first].replace(f"- {onto} ", f"- {onto} ( {cell} {pin} ) ", 1)
                placed = True
                break
        if not placed:
            print(f"plant: no net {onto} to put {cell} {pin} onto")
            return 1

    for section, start in sections.items():
        declared = int(lines[start].split()[1])
        lines[start] = f"{section} {declared - counts[section]} ;\n"
    with open(options.out, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in dropped)
    if prefix:
        print(f"plant: removed cluster {options.remove_cluster} ({len(removed)} components, {references} net pins,"
              f" {counts['NETS'] + counts['SPECIALNETS']} nets left without pins)")
    for option, cell, pin, onto, pattern, *origin in moves:
        if option == "--tie-output":
            print(f"plant: tied {cell} {pin} onto net {onto}")
        else:
            print(f"plant: moved {cell} {pin} from net {origin[0] if origin else 'none'} onto net {onto}")
    print(f"plant: wrote {options.out}")
    return 0


def plant_table(options):
    cell, _, pin = options.drop_row.partition(":")
    with open(options.table) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.startswith("#") or line.split("\t")[1:3] != [cell, pin]]
    if len(lines) - len(kept) != 1:
        print(f"plant: {options.table} has {len(lines) - len(kept)} rows for {cell} {pin}, not one")
        return 1
    dropped = next(line for line in lines if line not in kept)
    with open(options.table_out, "w") as handle:
        handle.writelines(kept)
    print(f"plant: left out the row {' '.join(dropped.split())}")
    print(f"plant: wrote {options.table_out}")
    return 0


def plant_dont_touch(options):
    with open(options.dont_touch) as handle:
        lines = handle.readlines()
    changed = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("cell", "net") and fields[1] == options.loosen and fields[2] == "1":
            lines[index] = f"{fields[0]} {fields[1]} 0\n"
            changed += 1
    if changed != 1:
        print(f"plant: {options.dont_touch} marks {options.loosen} dont_touch {changed} times, not once")
        return 1
    with open(options.dont_touch_out, "w") as handle:
        handle.writelines(lines)
    print(f"plant: cleared dont_touch on {options.loosen}")
    print(f"plant: wrote {options.dont_touch_out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--out")
    parser.add_argument("--remove-cluster", type=int, help="index of the cluster to remove")
    parser.add_argument("--tie-output", help="spare gate output to tie, as CELL:PIN")
    parser.add_argument("--onto", help="net that takes the output; by default the first net of two or more"
                        " pins that holds no spare and no port")
    parser.add_argument("--rewire", help="spare pin to move off its net, as CELL:PIN")
    parser.add_argument("--rewire-onto", help="net that takes the moved pin; by default chosen as for --onto")
    parser.add_argument("--table", help="ECO table to copy")
    parser.add_argument("--drop-row", help="row to leave out of the copy, as CELL:PIN")
    parser.add_argument("--table-out", help="copy of the ECO table to write")
    parser.add_argument("--dont-touch", help="dont_touch list to copy")
    parser.add_argument("--loosen", help="spare cell or tie net whose dont_touch mark the copy clears")
    parser.add_argument("--dont-touch-out", help="copy of the dont_touch list to write")
    options = parser.parse_args()

    groups = [
        (plant_layout, [options.layout, options.out],
         [options.remove_cluster, options.tie_output, options.rewire]),
        (plant_table, [options.table, options.table_out], [options.drop_row]),
        (plant_dont_touch, [options.dont_touch, options.dont_touch_out], [options.loosen]),
    ]
    chosen = [(action, files, faults) for action, files, faults in groups
              if any(value is not None for value in files + faults)]
    if not chosen:
        parser.error("no fault given")
    for action, files, faults in chosen:
        if any(value is None for value in files) or all(value is None for value in faults):
            parser.error(f"{action.__name__.replace('_', ' ')} needs its input, its output and a fault")
    status = 0
    for action, files, faults in chosen:
        status = status or action(options)
    return status


if __name__ == "__main__":
    sys.exit(main())

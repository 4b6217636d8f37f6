#!/usr/bin/env python3
"""Barred cells in a netlist.

Reads a flat Verilog netlist and counts its instances by cell. A cell that
matches a pattern of the barred list (the Makefile's DONT_USE) fails the
check unless the flow settings permit it by name (HAND_PLACED_CELLS in
flow/config.mk). Prints one line for each barred cell
found, then a verdict line, and exits 1 on a miss or when the netlist cannot
be read.

Three kinds of cell are admitted by instance instead: the macro gate's
ICGx8DC only where its one load is a macro clock pin (the memories and their
clock pins are read from --liberty), the hold buffers HB1xp67 to HB4xp67
only where a hold pass lists them (--hold-cells), and RVT cells only where
the Vt swap lists them (--swapped).

    check_cells.py NETLIST --barred 'PATTERN ...' --config flow/config.mk
        [--liberty LIB...] [--hold-cells TSV...] [--swapped TSV...]
"""

import argparse
import fnmatch
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
BLOCK = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MACRO_GATE = "ICGx8DC_ASAP7_75t_L"
HOLD_CELL = re.compile(r"^HB[1-4]xp67_ASAP7_75t_")
RVT_CELL = re.compile(r"_ASAP7_75t_R$")
SHOWN = 4


def plain(name):
    return name.replace("\\", "").strip()


def read_table(paths, header):
    """Rows of tab-separated lists with the given header, by instance."""
    rows = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise SystemExit(f"FAIL input: {path}: {error.strerror}")
        if not lines or lines[0].split("\t") != header:
            raise SystemExit(f"FAIL input: {path} does not start with the header {' '.join(header)}")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"FAIL input: {path} line {number}: {len(fields)} fields, {len(header)} expected")
            rows[plain(fields[0])] = fields
    return rows


def memory_clocks(paths):
    """Clock pins of each memory cell in the Liberty files."""
    clocks = {}
    for path in paths:
        try:
            text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        except OSError as error:
            raise SystemExit(f"FAIL input: {path}: {error.strerror or error}")
        if not re.search(r"\bmemory\s*\(", text):
            continue
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(starts):
            body = text[cell.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            if re.search(r"\bmemory\s*\(", body):
                clocks[cell.group(1)] = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bclock\s*:\s*true",
                                                       body))
    return clocks


def connections(path):
    """Cell and pins of each instance, and the loads of each net."""
    instances = {}
    loads = {}
    for cell, name, body in BLOCK.findall(open(path).read()):
        if cell in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(name), pin))
    return instances, loads


def macro_gate_faults(netlist, names, clocks):
    """The macro gates whose output drives anything but one memory clock pin."""
    instances, loads = connections(netlist)
    faults = []
    for name in names:
        cell, pins = instances[name]
        net = pins.get("GCLK")
        sinks = [(other, pin) for other, pin in loads.get(net, []) if (other, pin) != (name, "GCLK")] if net else []
        macro = [(other, pin) for other, pin in sinks if pin in clocks.get(instances[other][0], ())]
        if len(sinks) != 1 or len(macro) != 1:
            shown = ", ".join(f"{other}/{pin}" for other, pin in sinks[:SHOWN]) or "nothing"
            faults.append(f"{name} drives {len(sinks)} loads ({shown})")
    return faults


def make_variables(path, names):
    """Values of simple make assignments, with backslash continuations."""
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).split()
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"FAIL config: {path} does not set {' '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--barred", required=True, help="the barred patterns, space-separated")
    parser.add_argument("--config", required=True, help="the flow settings that permit cells by name")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty of the memories, whose clock pins a macro gate drives")
    parser.add_argument("--hold-cells", nargs="+", default=[], help="lists of the hold passes: instance, cell, stage")
    parser.add_argument("--swapped", nargs="+", default=[], help="lists of the Vt swap: instance, from, to")
    args = parser.parse_args()

    permitted_by = make_variables(args.config, ["HAND_PLACED_CELLS"])
    barred = args.barred.split()
    if not barred:
        print("FAIL config: the barred list is empty")
        return 1
    holds = read_table(args.hold_cells, ["instance", "cell", "stage"]) if args.hold_cells else None
    swaps = read_table(args.swapped, ["instance", "from", "to"]) if args.swapped else None

    counts = {}
    names = {}
    modules = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
                names.setdefault(match.group(1), []).append(plain(match.group(2)))
    if modules != 1 or not counts:
        print(f"FAIL netlist: {args.netlist} holds {modules} modules and {sum(counts.values())} instances; a flat netlist is expected")
        return 1

    def before_swap(name, cell):
        """The cell an instance had before the Vt swap."""
        if swaps is not None and name in swaps and swaps[name][2] == cell:
            return swaps[name][1]
        return cell

    def shown(items):
        return ", ".join(items[:SHOWN]) + (", ..." if len(items) > SHOWN else "")

    misses = 0
    for cell in sorted(counts):
        patterns = [p for p in barred if fnmatch.fnmatchcase(cell, p)]
        pattern = patterns[0] if patterns else "no pattern"

        # Admit a macro gate by its one load, a memory clock pin
        if cell == MACRO_GATE:
            clocks = memory_clocks(args.liberty)
            if not clocks:
                print(f"FAIL {cell:28s} {counts[cell]:6d} barred by {pattern}, and no memory Liberty (--liberty) to judge its loads")
                misses += 1
                continue
            faults = macro_gate_faults(args.netlist, names[cell], clocks)
            if faults:
                print(f"FAIL {cell:28s} {counts[cell]:6d} barred by {pattern}, {len(faults)} not a macro gate: {shown(faults)}")
                misses += 1
            else:
                print(f"PASS {cell:28s} {counts[cell]:6d} barred by {pattern}, permitted as macro gates, each driving one memory clock pin")
            continue

        # Admit a hold buffer only where a hold pass put it
        if HOLD_CELL.match(cell) and holds is not None:
            unlisted = [name for name in names[cell] if name not in holds or holds[name][1] != before_swap(name, cell)]
            if unlisted:
                print(f"FAIL {cell:28s} {counts[cell]:6d} barred by {pattern}, {len(unlisted)} not put in by a hold pass: {shown(unlisted)}")
                misses += 1
            else:
                print(f"PASS {cell:28s} {counts[cell]:6d} barred by {pattern}, permitted by the hold passes' lists")
            continue

        if not patterns:
            continue
        reason = None
        for variable, listed in permitted_by.items():
            if any(fnmatch.fnmatchcase(cell, name) for name in listed):
                reason = variable
        if reason:
            print(f"PASS {cell:28s} {counts[cell]:6d} barred by {patterns[0]}, permitted by {reason}")
        else:
            print(f"FAIL {cell:28s} {counts[cell]:6d} barred by {patterns[0]}, permitted by no setting")
            misses += 1

    # Admit an RVT cell only where the Vt swap put it. A barred cell that a
    # setting permits by its LVT name alone, such as a lockup latch or a scan
    # mux, fails above under its RVT name.
    rvt = sorted(cell for cell in counts if RVT_CELL.search(cell))
    if rvt and swaps is None:
        print(f"FAIL RVT cells: {sum(counts[cell] for cell in rvt)} instances of {len(rvt)} cells, and no Vt swap list (--swapped)")
        misses += 1
    for cell in rvt if swaps is not None else []:
        unlisted = [name for name in names[cell] if before_swap(name, cell) == cell]
        if unlisted:
            print(f"FAIL {cell:28s} {counts[cell]:6d} RVT, {len(unlisted)} not swapped by the Vt swap: {shown(unlisted)}")
            misses += 1
        else:
            print(f"PASS {cell:28s} {counts[cell]:6d} RVT, each swapped by the Vt swap")
    if holds is not None:
        found = sum(1 for cell in counts for name in names[cell] if name in holds)
        print(f"Hold passes' lists: {len(holds)} instances, {found} of them in the netlist")
    if swaps is not None:
        found = sum(1 for cell in counts for name in names[cell] if name in swaps and swaps[name][2] == cell)
        print(f"Vt swap list: {len(swaps)} instances, {found} of them in the netlist with the swapped cell")

    total = sum(counts.values())
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"Cells {verdict}: {total} instances of {len(counts)} cells, {misses} barred cells not permitted")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

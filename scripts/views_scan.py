#!/usr/bin/env python3
# Scan netlist and chain map of the final layout

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

GENERATOR = "scripts/views_scan.py"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
LOCKUPS = re.compile(r"^(DLL|DHL)x")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")
MUXED_FLOPS = re.compile(r"^DFFASRHQNx")
MUXES = re.compile(r"^AOI22x")
PAIRS = (("A1", "A2"), ("B1", "B2"))
RAW_COLUMNS = ["chain", "position", "instance", "scan_in_pin", "inverting", "lockup"]


def log(text):
    print(f"Views: {text}", flush=True)


def fail(text):
    print(f"FAIL {text}", flush=True)
    print("Views: scan netlist and chain map not written", flush=True)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_directions(lefs):
    """Direction of every pin of every cell, from the cell LEFs."""
    directions = defaultdict(dict)
    for lef in lefs:
        macro = pin = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                    directions[macro][pin.split("[")[0]] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path, directions):
    """Cells with their connections, the driver of each net and its loads."""
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    missing = set()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[name] = (master, connections)
        if master not in directions:
            missing.add(master)
            continue
        for pin, nets in connections.items():
            direction = directions[master].get(pin)
            # A macro's bus pin takes a concatenation of nets
            for net in nets.strip("{}").split(","):
                net = plain(net)
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                elif direction in ("INPUT", "INOUT"):
                    loads[net].append((name, pin))
                else:
                    missing.add(f"{master}/{pin}")
    if missing:
        fail(f"no LEF direction for {', '.join(sorted(missing)[:6])}")
    return text, cells, drivers, loads


def source(net, cells, drivers):
    """The cell or port behind buffers and inverters, with the inversion on the way."""
    inverted = 0
    while net in drivers:
        name, _ = drivers[net]
        master, connections = cells[name]
        if not PASS_THROUGH.match(master):
            return name, inverted
        inverted ^= bool(INVERTERS.match(master))
        net = connections.get("A")
    return net, inverted


def scan_cells(cells, drivers):
    """Each scan cell's scan input pin and its own inversion, keyed by that pin."""
    inputs = {}
    for name, (master, connections) in cells.items():
        if SCAN_FLOPS.match(master):
            inputs[(name, "SI")] = (name, 1)
        elif MUXED_FLOPS.match(master):
            # The mux drives D through the repair's buffers, if any
            mux, inverted = source(connections.get("D"), cells, drivers)
            if mux not in cells or not MUXES.match(cells[mux][0]):
                fail(f"{name} has an asynchronous reset and no scan mux ahead of D (found {mux})")
            mux_pins = cells[mux][1]
            data = None
            for pair in PAIRS:
                for enable, partner in (pair, pair[::-1]):
                    if source(mux_pins.get(enable), cells, drivers) == ("scan_en", 0):
                        data = partner
            if data is None:
                fail(f"no pin of {mux} follows scan_en")
            # The mux and QN invert, and so do any inverters between them
            inputs[(mux, data)] = (name, inverted)
    return inputs


def follow(net, cells, loads, inputs):
    """Scan inputs and scan_out ports reached from a net through buffers,
    inverters and lockup latches. Each is given with its inversion and latches."""
    reached = []
    frontier = [(net, 0, [])]
    seen = set()
    while frontier:
        net, inverted, latches = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            reached.append((net, None, inverted, latches))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if (name, pin) in inputs:
                reached.append(((name, pin), inputs[(name, pin)], inverted, latches))
            elif PASS_THROUGH.match(master) and pin == "A":
                frontier.append((connections.get("Y"), inverted ^ bool(INVERTERS.match(master)), latches))
            elif LOCKUPS.match(master) and pin == "D":
                frontier.append((connections.get("Q"), inverted, latches + [(name, master)]))
    return reached


def trace_chain(chain, cells, loads, inputs):
    net = f"scan_in[{chain}]"
    if net not in loads:
        fail(f"chain {chain}: port {net} drives nothing")
    entries = []
    visited = set()
    while True:
        reached = follow(net, cells, loads, inputs)
        if len(reached) != 1:
            found = ", ".join(str(item[0]) for item in reached[:4]) or "nothing"
            fail(f"chain {chain} after position {len(entries) - 1}: {net} reaches {len(reached)} scan inputs "
                 f"or outputs ({found}), exactly one expected")
        target, cell, inverted, latches = reached[0]
        if cell is None:
            if target != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {target}")
            if latches:
                fail(f"chain {chain}: a lockup latch stands ahead of {target}")
            return entries, inverted
        if len(latches) > 1:
            fail(f"chain {chain}: {len(latches)} lockup latches in a row ahead of {cell[0]}")
        name, own = cell
        if name in visited:
            fail(f"chain {chain} passes {name} twice")
        visited.add(name)
        master, connections = cells[name]
        mux, pin = target
        entries.append({"instance": name, "cell": master, "scan_in": f"{mux}/{pin}", "scan_out": f"{name}/QN",
                        "own": own, "path": inverted, "lockup": latches[0] if latches else None})
        net = connections.get("QN")
        if net is None:
            fail(f"{name} has no QN connection")


def read_raw_map(path):
    chains = defaultdict(list)
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != RAW_COLUMNS:
            fail(f"{path}: columns {header}, expected {RAW_COLUMNS}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(RAW_COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields")
            chain, position, instance, pin, inverting, lockup = fields
            chains[int(chain)].append((int(position), plain(instance), pin, int(inverting), int(lockup)))
    for entries in chains.values():
        entries.sort()
    return chains


def compare(chain, raw, traced):
    """Differences between the flow's map and the trace of one chain, and the
    scan muxes whose pins repair has swapped since the map was written."""
    problems = []
    swaps = []
    if [entry[0] for entry in raw] != list(range(len(raw))):
        problems.append("the map's positions are not 0 to N-1")
    if len(raw) != len(traced):
        problems.append(f"the map has {len(raw)} cells, the netlist {len(traced)}")
    for (position, instance, pin, inverting, lockup), entry in zip(raw, traced):
        differences = []
        if instance != entry["instance"]:
            differences.append(f"cell {entry['instance']}, the map {instance}")
        elif entry["scan_in"].rsplit("/", 1)[1] != pin:
            # The map names the mux's pin at stitching. Repair may swap the
            # AOI22's pins since, and the trace has found the data pin anew.
            if entry["scan_in"].startswith(f"{instance}/") or pin not in ("A1", "A2", "B1", "B2"):
                differences.append(f"scan input {entry['scan_in']}, the map {pin}")
            else:
                swaps.append(f"{entry['scan_in']} (the map {pin})")
        if inverting != entry["own"]:
            differences.append(f"the cell {'inverts' if entry['own'] else 'keeps the bit'}, the map gives {inverting}")
        if lockup != (entry["lockup"] is not None):
            differences.append(f"{'a' if entry['lockup'] else 'no'} lockup latch ahead, the map gives {lockup}")
        if differences:
            problems.append(f"position {position}: {'; '.join(differences)}")
    return problems, swaps


def main():
    parser = argparse.ArgumentParser(description="Writes the scan netlist and chain map of the final layout.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chain-map", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--chains-out", required=True)
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.layout, arguments.chain_map] + arguments.lefs:
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    # Read the netlist and find the scan cells
    layout = Path(arguments.layout).name
    origin = f"the layout {layout} (sha256 {sha256(arguments.layout)})"
    directions = read_directions(arguments.lefs)
    text, cells, drivers, loads = read_netlist(arguments.netlist, directions)
    inputs = scan_cells(cells, drivers)
    log(f"{arguments.netlist}: {len(cells)} cells, {len(inputs)} scan cells")
    ports = sorted(int(number) for number in re.findall(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M))
    if not ports:
        fail("the netlist has no scan_in bus")
    chain_count = ports[0] + 1

    # Trace every chain from its scan_in to its scan_out
    raw = read_raw_map(arguments.chain_map)
    if sorted(raw) != list(range(chain_count)):
        fail(f"the map has chains {sorted(raw)}, the netlist scan_in[{chain_count - 1}:0]")
    traced = {}
    endings = {}
    problems = []
    for chain in range(chain_count):
        traced[chain], endings[chain] = trace_chain(chain, cells, loads, inputs)
        differences, swaps = compare(chain, raw[chain], traced[chain])
        problems += [f"chain {chain}: {difference}" for difference in differences]
        for swap in swaps:
            log(f"chain {chain}: scan mux pins swapped by repair, data now on {swap}")
    covered = sum(len(entries) for entries in traced.values())
    if covered != len(inputs):
        problems.append(f"the chains hold {covered} of the netlist's {len(inputs)} scan cells")
    for problem in problems:
        print(f"FAIL {problem}", flush=True)
    if problems:
        print(f"Views: the netlist's chains and the flow's map disagree at {len(problems)} places", flush=True)
        return 1

    # Summarize each chain. A stage inverts when its cell and the stitch
    # ahead of it together invert; the chain inverts when its stages and the
    # stitch to scan_out do.
    summary = []
    for chain in range(chain_count):
        entries = traced[chain]
        parity = endings[chain]
        for entry in entries:
            entry["inverting"] = entry["own"] ^ entry["path"]
            parity ^= entry["inverting"]
        stitches = sum(entry["path"] for entry in entries) + endings[chain]
        latches = sum(entry["lockup"] is not None for entry in entries)
        summary.append((chain, len(entries), parity, latches, stitches))
    log("chain  length  inverting  lockups  inverting stitches")
    for chain, length, parity, latches, stitches in summary:
        log(f"{chain:5d}  {length:6d}  {parity:9d}  {latches:7d}  {stitches:18d}")
    lengths = [row[1] for row in summary]
    log(f"{chain_count} chains, {covered} cells, lengths {min(lengths)} to {max(lengths)}, "
        f"{sum(row[3] for row in summary)} lockup latches; the trace agrees with the flow's map")

    # Write the netlist with its own header in place of the writer's
    body = text.split("\n", 1)[1] if text.startswith("//") else text
    header = (f"// Scan netlist of snowbrush_pf\n"
              f"// Written by {GENERATOR} from {Path(arguments.netlist).name} of {origin}.\n")
    Path(arguments.netlist_out).write_text(header + body)

    # Write the chain map
    lines = [
        "# Scan chains of snowbrush_pf",
        f"# Written by {GENERATOR} from {Path(arguments.netlist).name} of {origin},",
        "# traced from each scan_in port to its scan_out port and checked against the stitching order.",
        "# Names are the netlist's, without the escape character. A stage inverts when its cell and the",
        "# stitch ahead of it together invert. A lockup latch stands between the previous cell and this one.",
        "#",
        "# chain\tlength\tscan_in\tscan_out\tinverting\tlockups",
    ]
    for chain, length, parity, latches, _ in summary:
        lines.append(f"# {chain}\t{length}\tscan_in[{chain}]\tscan_out[{chain}]\t{parity}\t{latches}")
    lines.append("chain\tposition\tinstance\tcell\tscan_in_pin\tscan_out_pin\tinverting\tlockup_latch\tlockup_cell")
    for chain in range(chain_count):
        for position, entry in enumerate(traced[chain]):
            latch, latch_cell = entry["lockup"] or ("-", "-")
            lines.append(f"{chain}\t{position}\t{entry['instance']}\t{entry['cell']}\t{entry['scan_in']}\t"
                         f"{entry['scan_out']}\t{entry['inverting']}\t{latch}\t{latch_cell}")
    Path(arguments.chains_out).write_text("\n".join(lines) + "\n")
    log(f"wrote {arguments.netlist_out} and {arguments.chains_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

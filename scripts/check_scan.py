#!/usr/bin/env python3
# Scan shift check of a netlist

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402
from netsim import log  # noqa: E402

CHAINS = 20
SCAN_MASTERS = re.compile(r"^(SDF[HL]x\d|DFFASRHQNx\d)")
SHOWN = 6


def read_map(path):
    chains = defaultdict(list)
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        wanted = ["chain", "position", "instance", "scan_in_pin", "inverting", "lockup"]
        if header != wanted:
            netsim.fail(f"{path}: header {header}, expected {wanted}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(wanted):
                netsim.fail(f"{path} line {number}: {len(fields)} fields")
            chain, position, instance, pin, inverting, lockup = fields
            chains[int(chain)].append((int(position), instance.replace("\\", ""), pin, int(inverting), int(lockup)))
    for chain in chains:
        chains[chain].sort()
        positions = [entry[0] for entry in chains[chain]]
        if positions != list(range(len(positions))):
            netsim.fail(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}")
    return chains


def read_connections(netlist):
    """Pins of every instance, and the instance and pin that drive each net."""
    text = Path(netlist).read_text()
    block = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    pins = {}
    drivers = {}
    for master, name, body in block.findall(text):
        if master in ("module",):
            continue
        name = name.lstrip("\\")
        connections = {key: net.strip() for key, net in pin.findall(body)}
        pins[name] = (master, connections)
        for key, net in connections.items():
            if key in ("Q", "QN", "Y", "GCLK") and net:
                drivers[net] = (name, key)
    return pins, drivers


def trace_source(net, pins, drivers):
    """Follow a scan input back through buffers, inverters and lockup latches to a cell or a port."""
    passed = []
    while net in drivers:
        name, _ = drivers[net]
        master, connections = pins[name]
        if SCAN_MASTERS.match(master):
            return name, passed
        if re.match(r"(BUF|HB|INV|DLL|DHL)", master):
            passed.append(master)
            net = connections.get("A", connections.get("D"))
            continue
        return f"{name} ({master})", passed
    return net, passed


def falling_edge(name, pins, drivers):
    """Whether a cell's clock passes an odd number of inverters from its gate, mux or port."""
    net = pins[name][1].get("CLK")
    inverted = False
    while net in drivers:
        driver, _ = drivers[net]
        master, connections = pins[driver]
        if not re.match(r"(BUF|HB|INV|CKINV)", master):
            break
        inverted ^= master.startswith(("INV", "CKINV"))
        net = connections.get("A")
    return inverted


def scan_mux_data(connections, pins, drivers):
    """The scan mux's data pin: the partner of the pin that scan_en drives.
    Repair may swap the pins of a pair, or the pairs, of the AOI22."""
    for pair in (("B1", "B2"), ("A1", "A2")):
        for enable, data in (pair, pair[::-1]):
            net = connections.get(enable)
            if net and trace_source(net, pins, drivers)[0] == "scan_en":
                return connections.get(data)
    return connections.get("B1")


def check_stitching(chains, pins, drivers):
    """Compare the map's order with the scan inputs of the netlist."""
    problems = []
    for chain, cells in sorted(chains.items()):
        previous = f"scan_in[{chain}]"
        disagreements = []
        for position, name, _, _, _ in cells:
            if name not in pins:
                break
            master, connections = pins[name]
            if master.startswith("DFFASRHQN"):
                mux = name.rsplit(".", 1)[0] + ".u_scan_mux"
                net = scan_mux_data(pins[mux][1], pins, drivers) if mux in pins else None
            else:
                net = connections.get("SI")
            source = trace_source(net, pins, drivers)[0] if net else "nothing"
            if source != previous:
                disagreements.append(f"{position} {name} shifts from {source}, the map gives {previous}")
            previous = name
        source = trace_source(f"scan_out[{chain}]", pins, drivers)[0]
        if source != previous:
            disagreements.append(f"scan_out[{chain}] shifts from {source}, the map gives {previous}")
        if disagreements:
            problems.append(f"chain {chain}: the netlist's stitching differs from the map at {len(disagreements)} "
                            f"positions, first {'; '.join(disagreements[:3])}")
    return problems


def write_probes(cells, path):
    """A task that writes the output of every scan cell, in the order given."""
    lines = [f"localparam int SCAN_CELLS = {len(cells)};\n", "task automatic dump_scan_cells(input int fd);\n"]
    for start in range(0, len(cells), 32):
        group = cells[start:start + 32]
        references = ", ".join(f"dut.\\{name} .QN" for name in group)
        lines.append(f'  $fwrite(fd, "{"%b" * len(group)}", {references});\n')
    lines.append("endtask\n")
    text = "".join(lines)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def read_dump(path, cell_count):
    shifts = {}
    probes = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "C" and int(words[1]) != cell_count:
                netsim.fail(f"{path}: {words[1]} cells probed, {cell_count} expected")
            elif words[0] == "S":
                shifts[int(words[1])] = (int(words[2], 16), int(words[3], 16))
            elif words[0] == "P":
                if len(words) != 3 or len(words[2]) != cell_count or set(words[2]) - {"0", "1"}:
                    netsim.fail(f"{path}: probe at cycle {words[1]} is not {cell_count} known bits")
                probes[int(words[1])] = words[2]
    return shifts, probes


def measured_length(shifts, chain, limit):
    """Delay and polarity at which scan_out follows scan_in over every cycle that has a predecessor."""
    total = len(shifts)
    ins = [(shifts[t][0] >> chain) & 1 for t in range(total)]
    outs = [(shifts[t][1] >> chain) & 1 for t in range(total)]
    for delay in range(1, min(limit, total - 64)):
        for polarity in (0, 1):
            if all(outs[t] == ins[t - delay] ^ polarity for t in range(delay, total)):
                return delay, polarity
    return None, None


def main():
    netsim.check_name = "SCAN"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-map", required=True)
    parser.add_argument("--build", default="build/netsim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--probes", type=int, default=8)
    arguments = parser.parse_args()
    netlist = Path(arguments.netlist)
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    for path in (netlist, Path(arguments.chain_map)):
        if not path.exists():
            netsim.fail(f"{path} does not exist")

    # Read the map and the netlist's scan cells
    chains = read_map(arguments.chain_map)
    log(f"chain map {arguments.chain_map}: {len(chains)} chains, "
        f"{sum(len(cells) for cells in chains.values())} cells")
    instances = netsim.netlist_instances(netlist)
    scan_cells = sorted(name for master, name in instances if SCAN_MASTERS.match(master))
    log(f"netlist {netlist}: {len(instances)} cells, {len(scan_cells)} scan cells")
    errors = []
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"the map has chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
    mapped = [entry[1] for cells in chains.values() for entry in cells]
    unmapped = sorted(set(scan_cells) - set(mapped))
    unknown = sorted(set(mapped) - set(scan_cells))
    repeated = sorted(name for name, count in Counter(mapped).items() if count > 1)
    for what, names in (("scan cells of the netlist not in the map", unmapped),
                        ("map entries that are no scan cell of the netlist", unknown),
                        ("map entries listed twice", repeated)):
        if names:
            errors.append(f"{len(names)} {what}, for example {', '.join(names[:SHOWN])}")

    # Stitching in the netlist against the map
    pins, drivers = read_connections(netlist)
    stitching = check_stitching(chains, pins, drivers)
    log(f"stitching traced through the netlist: {len(stitching)} chains differ from the map")
    errors += stitching

    # Build and shift
    write_probes(scan_cells, build / "scan_cells.svh")
    binary = netsim.build("scan_shift_tb", [netsim.ROOT / "tb/netlist/scan_shift_tb.sv"], netlist, build,
                          extra=[f"+incdir+{build}"])
    longest = max(len(cells) for cells in chains.values())
    shift_cycles = longest + 64
    dump_path = build / "scan_dump.txt"
    log(f"shifting {shift_cycles} cycles, then {arguments.probes} probes of every cell")
    status, lines = netsim.run(binary, [f"+shift_cycles={shift_cycles}", f"+probes={arguments.probes}",
                                        f"+seed={arguments.seed}", f"+dump={dump_path}"],
                               build / "scan_shift.log")
    for line in lines:
        if "probed" in line or "done" in line or "FAIL" in line or "rror" in line:
            log(f"  {line}")
    if status != 0 or not any("shift done" in line for line in lines):
        netsim.fail(f"the simulation ended with status {status} before the shift was done")
    shifts, probes = read_dump(dump_path, len(scan_cells))
    if len(probes) != arguments.probes:
        netsim.fail(f"{len(probes)} probes in the dump, {arguments.probes} expected")
    index = {name: number for number, name in enumerate(scan_cells)}

    # Judge each chain
    falling = {name for name in scan_cells if falling_edge(name, pins, drivers)}
    log(f"{len(falling)} scan cells are clocked on the falling edge in shift mode")
    log("chain  length  measured  inverting  lockups  falling  content")
    lengths = []
    for chain in sorted(chains):
        cells = chains[chain]
        length = len(cells)
        lengths.append(length)
        parity = 0
        prefix = []
        for _, _, _, inverting, _ in cells:
            parity ^= inverting
            prefix.append(parity)
        delay, polarity = measured_length(shifts, chain, shift_cycles)
        if delay != length or polarity != parity:
            found = "no delay" if delay is None else f"{delay} cycles, {'inverting' if polarity else 'not inverting'}"
            errors.append(f"chain {chain}: scan_out follows scan_in after {found}; the map gives {length} cycles, "
                          f"{'inverting' if parity else 'not inverting'}")

        # Position p holds the bit that entered p + 1 cycles before the probe
        wrong = []
        for cycle, values in sorted(probes.items()):
            for position, (_, name, _, _, _) in enumerate(cells):
                if name not in index:
                    continue
                expected = ((shifts[cycle - 1 - position][0] >> chain) & 1) ^ prefix[position]
                if int(values[index[name]]) != expected:
                    wrong.append((cycle, position, name))
        wrong_positions = sorted({(position, name) for _, position, name in wrong})
        if wrong_positions:
            shown = ", ".join(f"{position} {name}{' (falling edge)' if name in falling else ''}"
                              for position, name in wrong_positions[:SHOWN])
            errors.append(f"chain {chain}: {len(wrong_positions)} positions hold another bit than the map gives "
                          f"at some probe, first {shown}")
        lockups = sum(entry[4] for entry in cells)
        measured = "none" if delay is None else str(delay)
        content = "ok" if not wrong_positions else f"{len(wrong_positions)} wrong"
        edges = sum(entry[1] in falling for entry in cells)
        log(f"{chain:5d}  {length:6d}  {measured:>8}  {parity:9d}  {lockups:7d}  {edges:7d}  {content}")

    log(f"{len(chains)} chains, {sum(lengths)} cells, lengths {min(lengths)} to {max(lengths)}")
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths differ by {max(lengths) - min(lengths)}, at most 1 allowed")
    for error in errors:
        log(f"FAIL {error}")
    if errors:
        print(f"SCAN FAIL: {len(errors)} errors on {netlist}", flush=True)
        return 1
    print(f"SCAN PASS: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells shift as the map gives",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

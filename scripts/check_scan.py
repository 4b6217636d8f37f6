#!/usr/bin/env python3
# Scan shift check of a netlist

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402
from check_spares import InputError, centre, read_def, read_lef  # noqa: E402
from netsim import log  # noqa: E402
from spare_reach import SpareError, buffer_root, net_driver  # noqa: E402

CHAINS = 20
SCAN_MASTERS = re.compile(r"^(SDF[HL]x\d|DFFASRHQNx\d)")
SHOWN = 6
LONGEST_STITCH = 40.0
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
LATCHES = re.compile(r"^(DLL|DHL)x")
ORIENTED = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
            "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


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
    """Whether a cell's clock passes an odd number of inverters from the gate, mux or port that
    starts its top-level branch. Bank and macro gates are passed on to the gate above them."""
    net = pins[name][1].get("CLK")
    inverted = False
    at_gate = None
    while net in drivers:
        driver, _ = drivers[net]
        master, connections = pins[driver]
        if master.startswith("ICG"):
            at_gate = inverted
            net = connections.get("CLK")
            continue
        if not re.match(r"(BUF|HB|INV|CKINV)", master):
            break
        inverted ^= master.startswith(("INV", "CKINV"))
        net = connections.get("A")
    return inverted if at_gate is None else at_gate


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


def port_centres(path, units):
    """Centre of each pin of the DEF's PINS section, in microns."""
    text = Path(path).read_text()
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if start < 0 or end < 0:
        netsim.fail(f"{path}: no PINS section")
    centres = {}
    for statement in text[start:end].split(";")[:-1]:
        name = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        shape = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not (name and shape and place) or place.group(3) not in ORIENTED:
            continue
        x1, y1, x2, y2 = map(int, shape.groups())
        a, b, c, d = ORIENTED[place.group(3)]
        mx, my = (x1 + x2) / 2, (y1 + y2) / 2
        centres[name.group(1)] = ((int(place.group(1)) + a * mx + b * my) / units,
                                  (int(place.group(2)) + c * mx + d * my) / units)
    return centres


class Chains:
    """The layout's chain cells, their clocks and their stitches, from a DEF."""

    def __init__(self, def_path, lefs):
        try:
            self.masters = read_lef(lefs)
            self.layout = read_def(def_path)
        except (InputError, SpareError) as error:
            netsim.fail(f"the layout could not be read: {error}")
        self.centre = lambda name: centre(self.layout, self.masters, name)
        self.ports = port_centres(def_path, self.layout.units)
        self.raw = {name.replace("\\", ""): name for name in self.layout.components}
        self.port_nets = {pin: net for net, pairs in self.layout.nets.items() for cell, pin in pairs if cell == "PIN"}

    def master(self, name):
        return self.layout.components[name][0]

    def single_input(self, name):
        pins = self.masters[self.master(name)]["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")]
        return self.layout.pin_net.get((name, inputs[0])) if len(inputs) == 1 else None

    def branch(self, name):
        """The top-level branch of a cell's clock, the parity of the inverters below its root, and the
        nearest gate. Bank and macro gates are passed on to the gate above them: the topmost gate below
        the port starts the branch. None where the trace ends on an undriven net or another cell."""
        net = self.layout.pin_net.get((name, "CLK"))
        inverted = False
        gates = []
        for _ in range(1000):
            driver = net_driver(self.layout, self.masters, net) if net is not None else None
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return (gates[-1][0], gates[-1][1], gates[0][0]) if gates else (pin, inverted, None)
            if not (REPEATERS.match(self.master(cell)) or self.master(cell).startswith("ICG")):
                if re.search(r"(^|\.)u_\w*clock_mux\.u_mux$", cell):
                    return cell, inverted, gates[0][0] if gates else None
                return None
            if self.master(cell).startswith("ICG"):
                gates.append((cell, inverted))
                net = self.layout.pin_net.get((cell, "CLK"))
                continue
            inverted ^= self.master(cell).startswith(("INV", "CKINV"))
            net = self.single_input(cell)
        return None

    def scan_input(self, name):
        """The net a chain cell shifts from: SI, or the data pin of an async flop's scan mux."""
        if self.master(name).startswith("SDF"):
            return self.layout.pin_net.get((name, "SI"))
        mux = name.rsplit(".", 1)[0] + ".u_scan_mux"
        if mux not in self.layout.components:
            return None
        for first, second in (("A1", "A2"), ("B1", "B2")):
            for enable, data in ((first, second), (second, first)):
                net = self.layout.pin_net.get((mux, enable))
                if net and buffer_root(self.layout, self.masters, net) == ("PIN", "scan_en"):
                    return self.layout.pin_net.get((mux, data))
        return None

    def source(self, net):
        """The chain cell or port a scan input shifts from, and the lockup latches on the way."""
        latches = []
        for _ in range(1000):
            driver = net_driver(self.layout, self.masters, net) if net is not None else None
            if driver is None:
                return None, latches
            cell, pin = driver
            if cell == "PIN":
                return pin, latches
            master = self.master(cell)
            if SCAN_MASTERS.match(master):
                return cell.replace("\\", ""), latches
            if LATCHES.match(master):
                latches.append(cell)
                net = self.layout.pin_net.get((cell, "D"))
            elif REPEATERS.match(master):
                net = self.single_input(cell)
            else:
                return f"{cell} ({master})", latches
        return None, latches


def check_chain_rules(chains, def_path, lefs):
    """A lockup latch at every change of top-level branch or clock polarity along each chain and
    nowhere else, the map's lockup flags, balance within one cell and stitches of at most 40 um."""
    layout = Chains(def_path, lefs)
    components = layout.layout.components
    log(f"layout {def_path}: {len(components)} components, {len(layout.layout.nets)} nets")
    errors = []
    missing = sorted(name for cells in chains.values() for _, name, *_ in cells if name not in layout.raw)
    if missing:
        netsim.fail(f"{len(missing)} chain cells of the map are not in the layout, first {missing[0]}")
    scan_cells = {name.replace("\\", "") for name, (master, *_) in components.items() if SCAN_MASTERS.match(master)}
    mapped = {name for cells in chains.values() for _, name, *_ in cells}
    if scan_cells != mapped:
        errors.append(f"the layout's {len(scan_cells)} scan cells and the map's {len(mapped)} differ, "
                      f"for example {', '.join(sorted(scan_cells ^ mapped)[:SHOWN])}")

    unclocked, wrong_source, unlatched, within, flags, doubled = [], [], [], [], [], []
    changes = 0
    bank_steps = 0
    worst = (0.0, "")
    for chain, cells in sorted(chains.items()):
        previous = f"scan_in[{chain}]"
        previous_branch = None
        here = layout.ports.get(previous)
        if here is None:
            errors.append(f"chain {chain}: no pin {previous} in the layout")
        for position, name, _, _, lockup in cells:
            branch = layout.branch(layout.raw[name])
            if branch is None:
                unclocked.append(name)
            source, latches = layout.source(layout.scan_input(layout.raw[name]))
            if source != previous:
                wrong_source.append(f"chain {chain} position {position}: {name} shifts from {source}, "
                                    f"the map gives {previous}")
            if len(latches) > 1:
                doubled.append(f"{name} ({len(latches)} latches)")
            if bool(latches) != bool(lockup):
                flags.append(f"{name}: {'a' if latches else 'no'} lockup latch ahead, the map gives {lockup}")
            if previous_branch is not None and branch is not None:
                change = branch[:2] != previous_branch[:2]
                changes += change
                bank_steps += not change and branch[2] != previous_branch[2]
                if change and not latches:
                    unlatched.append(f"{previous} to {name} ({previous_branch[0]}{' inverted' * previous_branch[1]} "
                                     f"to {branch[0]}{' inverted' * branch[1]})")
                elif not change and latches:
                    within.append(f"{previous} to {name} ({latches[0]}, both on {branch[0]}"
                                  f"{' inverted' * branch[1]})")
            elif position == 0 and latches:
                within.append(f"scan_in[{chain}] to {name} ({latches[0]})")
            there = layout.centre(layout.raw[name])
            if here is not None:
                stitch = abs(there[0] - here[0]) + abs(there[1] - here[1])
                if stitch > worst[0]:
                    worst = (stitch, f"chain {chain}, {previous} to {name}")
            previous, previous_branch, here = name, branch, there
        end = f"scan_out[{chain}]"
        source, latches = layout.source(layout.port_nets.get(end))
        if source != previous:
            wrong_source.append(f"chain {chain}: {end} shifts from {source}, the map gives {previous}")
        if latches:
            within.append(f"{previous} to {end} ({latches[0]})")
        if end in layout.ports and here is not None:
            stitch = abs(layout.ports[end][0] - here[0]) + abs(layout.ports[end][1] - here[1])
            if stitch > worst[0]:
                worst = (stitch, f"chain {chain}, {previous} to {end}")
        else:
            errors.append(f"chain {chain}: no pin {end} in the layout")

    lengths = [len(cells) for cells in chains.values()]
    links = sum(lengths)
    log(f"chain rules: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells, {links} links traced")
    log(f"chain rules: {changes} changes of top-level branch or clock polarity, {len(unlatched)} of them without "
        f"a lockup latch; {len(within)} lockup latches within one branch; {bank_steps} steps into or out of a "
        "gated bank on the same branch")
    log(f"chain rules: longest stitch {worst[0]:.1f} um ({worst[1]}), at most {LONGEST_STITCH:.0f}")
    for what, items in (("cells whose clock traces to no gate, mux or port", unclocked),
                        ("links whose scan input shifts from another cell than the map gives", wrong_source),
                        ("changes of branch or polarity without a lockup latch", unlatched),
                        ("lockup latches within one branch", within),
                        ("links whose lockup latch differs from the map's flag", flags),
                        ("links with more than one latch", doubled)):
        if items:
            errors.append(f"{len(items)} {what}, first {'; '.join(items[:3])}")
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths differ by {max(lengths) - min(lengths)}, at most 1 allowed")
    if worst[0] > LONGEST_STITCH:
        errors.append(f"a stitch of {worst[0]:.1f} um ({worst[1]}), at most {LONGEST_STITCH:.0f}")
    summary = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} cells, a lockup latch at each of the "
               f"{changes} changes of branch or polarity and nowhere else, longest stitch {worst[0]:.1f} um")
    return errors, summary


def main():
    netsim.check_name = "SCAN"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to shift through; without it only the layout's chain rules are checked")
    parser.add_argument("--chain-map", required=True)
    parser.add_argument("--def", dest="layout", help="layout whose chains are checked against the lockup, balance "
                        "and stitch rules")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs of that layout")
    parser.add_argument("--build", default="build/netsim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--probes", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.netlist is None and arguments.layout is None:
        netsim.fail("neither a netlist (--netlist) nor a layout (--def) to check")
    if arguments.layout is not None and not arguments.lef:
        netsim.fail("a layout (--def) needs its LEFs (--lef)")
    for path in [arguments.netlist, arguments.chain_map, arguments.layout, *arguments.lef]:
        if path is not None and not Path(path).exists():
            netsim.fail(f"{path} does not exist")

    # Read the map, and check the layout's chains against their rules
    chains = read_map(arguments.chain_map)
    log(f"chain map {arguments.chain_map}: {len(chains)} chains, "
        f"{sum(len(cells) for cells in chains.values())} cells")
    errors = []
    if arguments.layout is not None:
        errors, summary = check_chain_rules(chains, arguments.layout, arguments.lef)
        if arguments.netlist is None:
            if sorted(chains) != list(range(CHAINS)):
                errors.append(f"the map has chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
            for error in errors:
                log(f"FAIL {error}")
            if errors:
                print(f"SCAN FAIL: {len(errors)} errors in the chains of {arguments.layout}", flush=True)
                return 1
            print(f"SCAN PASS: {summary}", flush=True)
            return 0
    netlist = Path(arguments.netlist)
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # Read the netlist's scan cells
    instances = netsim.netlist_instances(netlist)
    scan_cells = sorted(name for master, name in instances if SCAN_MASTERS.match(master))
    log(f"netlist {netlist}: {len(instances)} cells, {len(scan_cells)} scan cells")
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

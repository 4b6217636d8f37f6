#!/usr/bin/env python3
"""Target netlist of a functional ECO.

Starts from the netlist of the routed layout that the ECO starts from. The
inputs of every register and hand-made gate of the changed units are rebuilt
from the resynthesised netlist, with copies of the gates that drive them back
to registers, macros and ports of the layout. Registers that the layout does
not have yet are added as scan flip-flops, each stitched between two
neighbours on one clock branch of its own clock, and the chains are evened
out again by moving single flip-flops into the next chain along their edge.
Gates left without a load are dropped. The router then changes the layout
until it has the signals of this netlist, keeping every cell that serves.

With --no-scan the start is a synthesised netlist without scan, and new
registers are taken as synthesis made them, with no stitching.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")

SCAN_MASTER = "SDFHx1_ASAP7_75t_L"
STITCH_UM = 35.0
# Both neighbours of a new register together, from the cells it is wired to
NEW_STITCH_UM = 50.0
GATE_PREFIX = "eco_"
LENGTH_PENALTY_UM = 15.0


def pin_values(text):
    """The pins of an instance, each with its net, or a bus as written."""
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return
        opening = text.index("(", start)
        pin = text[start + 1:opening].strip()
        depth = 0
        position = opening
        while True:
            character = text[position]
            if character == "\\":
                position = text.index(" ", position)
            elif character in "({":
                depth += 1
            elif character in ")}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        yield pin, text[opening + 1:position].strip()
        index = position + 1


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


class Netlist:
    """A flat structural netlist: declarations kept as text, cells parsed."""

    def __init__(self, path):
        text = open(path).read()
        start = text.index("module")
        header_end = text.index(";", start) + 1
        self.header = text[:header_end]
        body_end = text.rindex("endmodule")
        body = text[header_end:body_end]
        self.declarations = []
        cell_text = []
        statement = []
        for line in body.splitlines():
            if statement:
                statement.append(line)
                if ";" in line:
                    self.declarations.append("\n".join(statement))
                    statement = []
            elif DECLARATION.match(line):
                if ";" in line:
                    self.declarations.append(line)
                else:
                    statement = [line]
            else:
                cell_text.append(line)
        self.cells = {}
        self.order = []
        self.buses = {}
        for match in INSTANCE.finditer("\n".join(cell_text)):
            master, name, pins = match.groups()
            name = bare(name)
            connections = {}
            for pin, value in pin_values(pins):
                if value.startswith("{"):
                    # Keep a bus as written, and its bits under pin[index]
                    self.buses[(name, pin)] = value
                    bits = [bare(bit) for bit in value.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit or None
                else:
                    connections[pin] = bare(value) if value else None
            self.cells[name] = [master, connections]
            self.order.append(name)
        self.new_wires = []

    def drivers(self, output_pins):
        driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if net is not None and pin in output_pins.get(master, ()):
                    driver[net] = (name, pin)
        return driver

    def loads(self, output_pins):
        load = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if net is not None and pin not in output_pins.get(master, ()):
                    load[net].append((name, pin))
        return load

    def add_wire(self, net):
        self.new_wires.append(net)
        return net

    def write(self, path, banner):
        with open(path, "w") as out:
            out.write(banner)
            out.write(self.header + "\n")
            for line in self.declarations:
                out.write(line + "\n")
            for net in self.new_wires:
                out.write(f"  wire {escaped(net)};\n")
            for name in self.order:
                master, connections = self.cells[name]
                written = []
                for pin, net in connections.items():
                    bus = pin.split("[")[0]
                    if (name, bus) in self.buses:
                        if f".{bus}(" not in "".join(written):
                            written.append(f".{bus}({self.buses[(name, bus)]})")
                        continue
                    written.append(f".{pin}({escaped(net) if net else ''})")
                pins = ",\n    ".join(written)
                out.write(f"  {master} {escaped(name)} (\n    {pins}\n  );\n")
            out.write("endmodule\n")


def liberty_outputs(paths):
    """Output pins of every cell, from the Liberty files."""
    import gzip
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                    outputs[cell].update(f"{pin}[{index}]" for index in range(256))
    return outputs


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            chains[int(row["chain"])].append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    return dict(sorted(chains.items()))


def read_locations(path):
    """Cell origins in um from the DEF's COMPONENTS."""
    locations = {}
    units = 1000.0
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             statement, re.S)
            if found:
                name = found.group(1).replace("\\", "")
                locations[name] = (int(found.group(2)) / units, int(found.group(3)) / units)
            statement = ""
    return locations


def trace_clock(layout, layout_driver, net, target):
    """Follow a clock net of the layout up through buffers and inverters to a
    driver that the target netlist also has. Returns (instance, pin, inverted)."""
    inverted = False
    for _ in range(64):
        if net not in layout_driver:
            return None, net, inverted
        name, pin = layout_driver[net]
        if name in target.cells:
            return name, pin, inverted
        master, connections = layout.cells[name]
        if master.startswith(("BUF", "HB")):
            net = connections["A"]
        elif master.startswith("INV"):
            net = connections["A"]
            inverted = not inverted
        else:
            sys.exit(f"eco_target: clock net {net} is driven by {name} ({master}), "
                     "which the target netlist lacks")
    sys.exit(f"eco_target: clock net {net} does not end at a driver of the target netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="resynthesised netlist")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_path", help="DEF of the start layout")
    parser.add_argument("--chains", help="chain map of the start layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", help="where each new register joins a chain")
    parser.add_argument("--chain-map", help="stitching order after the ECO")
    parser.add_argument("--units", nargs="+", required=True, help="instances whose RTL changed")
    parser.add_argument("--no-scan", action="store_true", help="start from a netlist without scan chains")
    args = parser.parse_args()
    if not args.no_scan and not (args.def_path and args.chains and args.plan and args.chain_map):
        parser.error("--def, --chains, --plan and --chain-map are needed unless --no-scan is given")

    outputs = liberty_outputs(args.liberty)
    print("eco_target: reading the netlists", flush=True)
    target = Netlist(args.synth)
    layout = Netlist(args.layout)
    chains = {} if args.no_scan else read_chains(args.chains)
    locations = {} if args.no_scan else read_locations(args.def_path)
    layout_driver = layout.drivers(outputs)
    layout_clock = {}

    # Registers of each kind
    if args.no_scan:
        layout_registers = {name for name, (master, _) in layout.cells.items()
                            if master.startswith(("DFF", "SDF"))}
    else:
        layout_registers = {row["instance"] for rows in chains.values() for row in rows}
    target_registers = {name for name, (master, _) in target.cells.items()
                        if master.startswith(("DFF", "SDF"))}
    new_registers = sorted(target_registers - layout_registers)
    gone_registers = sorted(layout_registers - target_registers)
    if gone_registers:
        sys.exit("eco_target: registers of the layout are missing from the new netlist: "
                 + ", ".join(gone_registers[:10]))
    print(f"eco_target: {len(layout_registers)} registers in the start, "
          f"{len(new_registers)} new: {' '.join(new_registers)}", flush=True)

    # Pick a stitch for each new register: two neighbours on one clock
    # branch, closest to the cells it is wired to
    target_driver = target.drivers(outputs)
    target_loads = target.loads(outputs)

    def neighbourhood(name):
        points = []
        seen = {name}
        frontier = [name]
        for _ in range(4):
            following = []
            for cell in frontier:
                for pin, net in target.cells[cell][1].items():
                    if net is None:
                        continue
                    related = [target_driver.get(net, (None, None))[0]] + \
                        [load for load, _ in target_loads.get(net, [])]
                    for other in related:
                        if other and other not in seen:
                            seen.add(other)
                            following.append(other)
                            if other in locations:
                                points.append(locations[other])
            frontier = following
        if not points:
            sys.exit(f"eco_target: no placed cell near {name}")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def clock_net(name):
        return layout.cells[name][1].get("CLK") if name in layout.cells else None

    roots = {}

    def clock_root(net):
        if net not in roots:
            root, pin, inverted = trace_clock(layout, layout_driver, net, target)
            roots[net] = (root, pin, inverted)
        return roots[net]

    def register_root(name):
        net = target.cells[name][1].get("CLK")
        driver = target_driver.get(net)
        return (driver[0], driver[1], False) if driver else (None, net, False)

    def same_branch(*rows):
        nets = {clock_net(row["instance"]) for row in rows}
        return len(nets) == 1 and None not in nets and all(row["cell"].startswith("SDF") for row in rows)

    def renumber(chain):
        for index, row in enumerate(chains[chain]):
            row["position"] = str(index)

    plan = []
    shortest = min((len(rows) for rows in chains.values()), default=0)
    for register in ([] if args.no_scan else new_registers):
        centre = neighbourhood(register)
        root = register_root(register)
        best = None
        nearest = float("inf")
        for chain, rows in chains.items():
            for index in range(len(rows) - 1):
                before, after = rows[index], rows[index + 1]
                if after["lockup_latch"] != "-" or not same_branch(before, after):
                    continue
                if before["instance"] not in locations or after["instance"] not in locations:
                    continue
                if clock_root(clock_net(before["instance"])) != root:
                    continue
                cost = math.dist(centre, locations[before["instance"]]) + \
                    math.dist(centre, locations[after["instance"]])
                nearest = min(nearest, cost)
                if cost > NEW_STITCH_UM:
                    continue
                # Rather a chain with room, to move fewer flip-flops later
                score = cost + LENGTH_PENALTY_UM * (len(rows) - shortest)
                if best is None or score < best[0]:
                    best = (score, chain, index, cost)
        if best is None:
            sys.exit(f"eco_target: no stitch within {NEW_STITCH_UM} um for {register} near "
                     f"({centre[0]:.1f}, {centre[1]:.1f}) on the clock of {root[0]}; nearest {nearest:.1f} um")
        _, chain, index, cost = best
        before, after = chains[chain][index], chains[chain][index + 1]
        row = {"chain": str(chain), "instance": register, "cell": SCAN_MASTER,
               "scan_in_pin": f"{register}/SI", "scan_out_pin": f"{register}/QN",
               "lockup_latch": "-", "lockup_cell": "-"}
        chains[chain].insert(index + 1, row)
        renumber(chain)
        locations[register] = centre
        layout_clock[register] = clock_net(before["instance"])
        plan.append(("new", register, chain, index + 1, before["instance"], after["instance"],
                     layout_clock[register], cost, centre))

    # Even the chains out again: move a flip-flop at a time from a long chain
    # into the next chain along its edge, where both lie on one clock branch
    def steal(source, sink):
        best = None
        rows = chains[source]
        others = chains[sink]
        spots = [(index, others[index], others[index + 1]) for index in range(len(others) - 1)
                 if others[index + 1]["lockup_latch"] == "-"
                 and others[index]["instance"] in locations and others[index + 1]["instance"] in locations]
        for index in range(1, len(rows) - 1):
            previous, moved, following = rows[index - 1], rows[index], rows[index + 1]
            if moved["lockup_latch"] != "-" or following["lockup_latch"] != "-":
                continue
            if moved["instance"] in new_registers or not same_branch(previous, moved, following):
                continue
            if any(row["instance"] not in locations for row in (previous, moved, following)):
                continue
            here = locations[moved["instance"]]
            closing = math.dist(locations[previous["instance"]], locations[following["instance"]])
            if closing > STITCH_UM:
                continue
            for spot, before, after in spots:
                if clock_net(before["instance"]) != clock_net(moved["instance"]) or not same_branch(before, after):
                    continue
                first = math.dist(locations[before["instance"]], here)
                second = math.dist(here, locations[after["instance"]])
                if first > STITCH_UM or second > STITCH_UM:
                    continue
                cost = closing + first + second
                if best is None or cost < best[0]:
                    best = (cost, index, spot)
        if best is None:
            return False
        cost, index, spot = best
        moved = rows.pop(index)
        moved["chain"] = str(sink)
        chains[sink].insert(spot + 1, moved)
        renumber(source)
        renumber(sink)
        plan.append(("moved", moved["instance"], sink, spot + 1, chains[sink][spot]["instance"],
                     chains[sink][spot + 2]["instance"], clock_net(moved["instance"]), cost, here))
        return True

    limit = math.ceil(sum(len(rows) for rows in chains.values()) / len(chains)) if chains else 0
    for _ in range(0 if args.no_scan else 200):
        long_chains = [chain for chain, rows in chains.items() if len(rows) > limit]
        if not long_chains:
            break
        source = long_chains[0]
        # Walk towards the nearest chain with room, one neighbour at a time
        short = [chain for chain, rows in chains.items() if len(rows) < limit]
        sink = min(short, key=lambda chain: abs(chain - source))
        step = 1 if sink > source else -1
        if not steal(source, source + step):
            sys.exit(f"eco_target: no flip-flop of chain {source} can move to chain {source + step}")
    lengths = sorted(len(rows) for rows in chains.values()) or [0]
    if lengths[-1] - lengths[0] > 1:
        sys.exit(f"eco_target: chains still differ by more than one flip-flop: {lengths}")

    # Start from the layout's own netlist, so that every cell it has keeps
    # its name and only the changed units' register inputs are rebuilt
    synth = target
    result = layout
    synth_driver = target_driver
    synth_ports = set(re.findall(r"\b(?:input|output)\s+(?:\[\d+:\d+\]\s*)?([A-Za-z_]\w*)",
                                 "\n".join(synth.declarations)))
    result_nets = {}
    for name, (master, connections) in result.cells.items():
        for pin, net in connections.items():
            if net is not None:
                result_nets[(name, pin)] = net

    def result_net(name, pin):
        net = result_nets.get((name, pin))
        if net is None:
            net = result.add_wire(f"eco_{name}_{pin}".replace(".", "_").replace("[", "_")
                                  .replace("]", "_").replace("$", "_"))
            result.cells[name][1][pin] = net
            result_nets[(name, pin)] = net
        return net

    def is_register(master):
        return master.startswith(("DFF", "SDF", "DLL", "DHL"))

    def is_synthesised(name):
        return re.fullmatch(r"_\d+_", name.rpartition(".")[2]) is not None

    copies = {}
    copied_cells = []

    def mapped(net):
        """The net of the result that carries what the synthesised net does."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in copies:
                stack.pop()
                continue
            if current in synth_ports or current.split("[")[0] in synth_ports and current not in synth_driver:
                copies[current] = current
                stack.pop()
                continue
            if current not in synth_driver:
                sys.exit(f"eco_target: net {current} of the new netlist has no driver")
            cell, pin = synth_driver[current]
            master, connections = synth.cells[cell]
            kept = cell in result.cells and (is_register(master) or master.startswith("fake")
                                             or not is_synthesised(cell))
            if kept or cell in new_registers:
                copies[current] = result_net(cell, pin)
                stack.pop()
                continue
            inputs = [other for key, other in connections.items()
                      if key not in outputs.get(master, ()) and other is not None]
            waiting = [other for other in inputs if other not in copies]
            if waiting:
                stack.extend(waiting)
                continue
            head, _, leaf = cell.rpartition(".")
            copy = f"{head}.{GATE_PREFIX}{leaf.strip('_')}" if head else f"{GATE_PREFIX}{leaf.strip('_')}"
            while copy in result.cells:
                copy += "_"
            copied = {}
            for key, other in connections.items():
                if other is None:
                    copied[key] = None
                elif key in outputs.get(master, ()):
                    copied[key] = result.add_wire(f"{GATE_PREFIX}net_{len(copies)}_{key}")
                    copies[other] = copied[key]
                else:
                    copied[key] = copies[other]
            result.cells[copy] = [master, copied]
            result.order.append(copy)
            copied_cells.append(copy)
            stack.pop()
        return copies[net]

    # Create the new registers: as synthesised without scan, else scan
    # flip-flops clocked from their neighbours' branch
    if args.no_scan:
        for register in new_registers:
            master, connections = synth.cells[register]
            result.cells[register] = [master, {pin: None for pin in connections}]
            result.order.append(register)
        for register in new_registers:
            clock = synth.cells[register][1].get("CLK")
            result.cells[register][1]["CLK"] = mapped(clock) if clock else None
    new_rows = {row["instance"]: row for rows in chains.values() for row in rows
                if row["instance"] in new_registers}
    for register in ([] if args.no_scan else new_registers):
        row = new_rows[register]
        rows = chains[int(row["chain"])]
        index = rows.index(row)
        neighbour = rows[index - 1]["instance"]
        result.cells[register] = [SCAN_MASTER, {"CLK": layout_clock[register], "D": None,
                                                "QN": None, "SE": result.cells[neighbour][1]["SE"],
                                                "SI": None}]
        result.order.append(register)

    # Rebuild the inputs of the changed units' registers and hand-made cells
    endpoints = []
    for name, (master, connections) in synth.cells.items():
        if not any(name.startswith(unit + ".") for unit in args.units):
            continue
        if not (is_register(master) or not is_synthesised(name)):
            continue
        if name not in result.cells:
            if is_register(master):
                sys.exit(f"eco_target: register {name} of the new netlist is not in the layout")
            # A hand-made gate that repair took out is copied like any other
            continue
        for pin, net in connections.items():
            if pin in outputs.get(master, ()) or pin == "CLK" or net is None:
                continue
            driver = synth_driver.get(net)
            if driver and synth.cells[driver[0]][0].startswith("TIE") \
                    and result.cells[name][1].get(pin) is not None:
                continue
            endpoints.append((name, pin, net))
    changed_pins = 0
    for name, pin, net in endpoints:
        new_net = mapped(net)
        if result.cells[name][1].get(pin) != new_net:
            result.cells[name][1][pin] = new_net
            result_nets[(name, pin)] = new_net
            changed_pins += 1
    print(f"eco_target: {len(endpoints)} inputs of {' '.join(args.units)} rebuilt from the new "
          f"netlist with {len(copied_cells)} gates", flush=True)

    # Stitch again where a chain's order changed
    original = {} if args.no_scan else read_chains(args.chains)
    previous_of = {}
    for rows in original.values():
        for index, row in enumerate(rows):
            previous_of[row["instance"]] = rows[index - 1]["instance"] if index else None
    stitches = 0
    for chain, rows in chains.items():
        for index, row in enumerate(rows):
            previous = rows[index - 1]["instance"] if index else None
            if previous_of.get(row["instance"], "new") == previous and row["instance"] not in new_registers:
                continue
            if previous is None:
                sys.exit(f"eco_target: the head of chain {chain} changed")
            previous_row = rows[index - 1]
            out_inst, out_pin = previous_row["scan_out_pin"].rsplit("/", 1)
            scan_inst, scan_pin = row["scan_in_pin"].rsplit("/", 1)
            result.cells[scan_inst][1][scan_pin] = result_net(out_inst, out_pin)
            stitches += 1
    if not args.no_scan:
        print(f"eco_target: {stitches} stitches made again", flush=True)

    # Drop the gates that drive nothing any more
    swept = 0
    while True:
        loads = result.loads(outputs)
        dead = []
        for name in result.order:
            master, connections = result.cells[name]
            if is_register(master) or master.startswith(("fake", "TAP", "FILL", "DECAP")):
                continue
            output_nets = [net for pin, net in connections.items() if pin in outputs.get(master, ())]
            if not output_nets or any(loads.get(net) for net in output_nets if net):
                continue
            if any(net.split("[")[0] in synth_ports for net in output_nets if net):
                continue
            dead.append(name)
        if not dead:
            break
        for name in dead:
            del result.cells[name]
        dead_set = set(dead)
        result.order = [name for name in result.order if name not in dead_set]
        swept += len(dead)
    print(f"eco_target: {swept} gates of the start left with no load and dropped", flush=True)

    if args.no_scan:
        banner = ("// Synthesised netlist of the ECO, written by scripts/eco_target.py from the\n"
                  f"// start's synthesised netlist, with the register inputs of {' '.join(args.units)}\n"
                  "// rebuilt from the resynthesised netlist\n")
        result.write(args.out, banner)
        print(f"eco_target: wrote the netlist, {len(new_registers)} new registers", flush=True)
        return
    banner = ("// Target netlist of the ECO, written by scripts/eco_target.py from the\n"
              f"// layout's netlist, with the register inputs of {' '.join(args.units)} rebuilt\n"
              "// from the resynthesised netlist and the chains stitched again\n")
    result.write(args.out, banner)
    with open(args.plan, "w") as out:
        out.write("# Chain changes of the ECO, written by scripts/eco_target.py\n")
        out.write("change\tregister\tchain\tposition\tafter\tbefore\tclock_net\tcost_um\tnear_x\tnear_y\n")
        for kind, register, chain, position, before, after, clock, cost, (x, y) in plan:
            out.write(f"{kind}\t{register}\t{chain}\t{position}\t{before}\t{after}\t{clock}\t{cost:.1f}\t"
                      f"{x:.2f}\t{y:.2f}\n")
    with open(args.chain_map, "w") as out:
        out.write("chain\tposition\tinstance\tscan_in_pin\tinverting\tlockup\n")
        for chain, rows in chains.items():
            for row in rows:
                name = row["instance"].replace("[", "\\[").replace("]", "\\]")
                out.write(f"{chain}\t{row['position']}\t{name}\t{row['scan_in_pin'].rsplit('/', 1)[1]}\t"
                          f"{1 if row['cell'].startswith('SDF') else 0}\t{0 if row['lockup_latch'] == '-' else 1}\n")
    print(f"eco_target: wrote the target netlist, {len(new_registers)} new registers stitched, "
          f"{len(plan) - len(new_registers)} moved", flush=True)


if __name__ == "__main__":
    main()

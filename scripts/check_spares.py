#!/usr/bin/env python3
"""Spare cells and decap of a layout.

    check_spares.py DEF --lef LEF... --decap decap.tsv [--clusters N] [--eco TABLE --dont-touch LIST]
"""

import argparse
import re
import sys

from spare_reach import (TIES, SpareError, buffer_root, layout_name, net_driver, reach, reach_line, read_table,
                         used_spares)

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
GATES = ["inv0", "inv1", "buf", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "xor"]
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
DECAP_HEADER = ["name", "master", "x_um", "y_um"]


class InputError(Exception):
    """A file that is missing or that the check cannot read in full."""


# LEF

def read_lef(paths):
    """Master name: class, size in microns and pins (direction, use)."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        with handle:
            stack = []
            master = None
            try:
                for number, line in enumerate(handle, 1):
                    words = line.replace(";", " ; ").split()
                    if not words or words[0].startswith("#"):
                        continue
                    where = f"{path}:{number}"
                    key = words[0]
                    if stack and stack[-1] == "PROPERTYDEFINITIONS":
                        if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                            stack.pop()
                        continue
                    if not stack:
                        if key == "MACRO" and len(words) == 2:
                            master = {"class": None, "size": None, "pins": {}}
                            masters[words[1]] = master
                            stack.append(("MACRO", words[1]))
                        elif key == "SITE" and len(words) == 2:
                            stack.append(("SITE", words[1]))
                        elif key == "PROPERTYDEFINITIONS":
                            stack.append("PROPERTYDEFINITIONS")
                        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS"):
                            pass
                        elif words == ["END", "LIBRARY"]:
                            pass
                        else:
                            raise InputError(f"{where}: unknown line: {line.strip()}")
                        continue
                    kind, name = stack[-1] if isinstance(stack[-1], tuple) else (stack[-1], None)
                    if key == "END":
                        if kind in ("MACRO", "PIN", "SITE") and words[1:2] != [name]:
                            raise InputError(f"{where}: END {' '.join(words[1:])} inside {kind} {name}")
                        stack.pop()
                        continue
                    if kind == "MACRO":
                        if key == "CLASS":
                            master["class"] = " ".join(word for word in words[1:] if word != ";")
                        elif key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                            master["size"] = (float(words[1]), float(words[3]))
                        elif key == "PIN" and len(words) == 2:
                            master["pins"][words[1]] = {"direction": None, "use": "SIGNAL"}
                            stack.append(("PIN", words[1]))
                        elif key == "OBS":
                            stack.append("OBS")
                        elif key in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                            pass
                        else:
                            raise InputError(f"{where}: unknown line in MACRO {name}: {line.strip()}")
                    elif kind == "PIN":
                        pin = master["pins"][name]
                        if key == "DIRECTION":
                            pin["direction"] = words[1]
                        elif key == "USE":
                            pin["use"] = words[1]
                        elif key == "PORT":
                            stack.append("PORT")
                        elif key in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                                     "GROUNDSENSITIVITY", "PROPERTY") or key.startswith("ANTENNA"):
                            pass
                        else:
                            raise InputError(f"{where}: unknown line in PIN {name}: {line.strip()}")
                    elif kind == "SITE":
                        if key not in ("CLASS", "SIZE", "SYMMETRY", "ROWPATTERN"):
                            raise InputError(f"{where}: unknown line in SITE {name}: {line.strip()}")
                    elif kind in ("PORT", "OBS"):
                        if key not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH"):
                            raise InputError(f"{where}: unknown line in {kind}: {line.strip()}")
            except (IndexError, ValueError) as error:
                raise InputError(f"{path}:{number}: unreadable line ({error})")
            if stack:
                raise InputError(f"{path}: ends inside {stack[-1]}")
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise InputError(f"LEF master {name} has no SIZE or CLASS")
    return masters


# DEF

TOP_STATEMENTS = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                  "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS")
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FREQUENCY": 1,
               "XTALK": 1, "NONDEFAULTRULE": 1, "SHIELDNET": 1, "PROPERTY": 2, "VOLTAGE": 1, "FIXEDBUMP": 0}
NET_ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA")
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "REGION": 1, "GENERATE": 2}


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.special = {}
        self.counts = {}
        self.ended = False


def component(tokens, where):
    """Name, master, status, x, y and orientation of one COMPONENTS statement."""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{where}: unreadable component")
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise InputError(f"{where}: unreadable component {name} at '{tokens[index]}'")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise InputError(f"{where}: unreadable place of {name}")
            status, x, y, orientation = key, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in COMPONENT_OPTIONS:
            index += 2 + COMPONENT_OPTIONS[key]
        elif key == "HALO":
            index += 7 if tokens[index + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            index += 5
        elif key == "PROPERTY":
            index += 4
        else:
            raise InputError(f"{where}: unknown option + {key} of component {name}")
    if index != len(tokens) - 1:
        raise InputError(f"{where}: unreadable component {name}")
    return name, (master, status, x, y, orientation)


def connections(tokens, where):
    """Net name, its (instance, pin) pairs and whether routing follows."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{where}: unreadable net")
    name = tokens[1]
    pairs = []
    index = 2
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            index += 1
            break
        if token == "(":
            end = tokens.index(")", index)
            words = tokens[index + 1:end]
            if len(words) not in (2, 4) or (len(words) == 4 and words[2:] != ["+", "SYNTHESIZED"]):
                raise InputError(f"{where}: unreadable connection of net {name}")
            pairs.append((words[0], words[1]))
            index = end + 1
        elif token == "MUSTJOIN":
            end = tokens.index(")", index)
            index = end + 1
        elif token == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            if key in NET_ROUTING:
                routing = True
                break
            if key not in NET_OPTIONS:
                raise InputError(f"{where}: unknown option + {key} of net {name}")
            index += 2 + NET_OPTIONS[key]
        else:
            raise InputError(f"{where}: unreadable net {name} at '{token}'")
    if not routing and (index != len(tokens) or tokens[-1] != ";"):
        raise InputError(f"{where}: unreadable net {name}")
    return name, pairs, routing


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    layout = Layout()
    section = None
    statement = []
    start = 0
    routing = False
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                where = f"{path}:{number}"
                words = text.split()
                if layout.ended:
                    raise InputError(f"{where}: text after END DESIGN")
                if section is None:
                    if statement:
                        statement += words
                        if statement[-1] == ";":
                            statement = []
                        continue
                    if words == ["END", "DESIGN"]:
                        layout.ended = True
                    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") + SKIPPED_SECTIONS:
                        section = words[0]
                        if section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                                raise InputError(f"{where}: unreadable section start: {text}")
                            layout.counts[section] = [int(words[1]), 0]
                    elif words[0] in TOP_STATEMENTS:
                        if words[0] == "UNITS":
                            if words[1:3] != ["DISTANCE", "MICRONS"]:
                                raise InputError(f"{where}: unreadable units: {text}")
                            layout.units = int(words[3])
                        if words[0] == "ROW":
                            layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                        if words[-1] != ";":
                            statement = words
                    else:
                        raise InputError(f"{where}: unknown line: {text}")
                    continue
                if words[:2] == ["END", section]:
                    if statement:
                        raise InputError(f"{where}: END {section} inside a statement")
                    if section in layout.counts:
                        declared, found = layout.counts[section]
                        if declared != found:
                            raise InputError(f"{where}: {section} declares {declared} statements and holds {found}")
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue
                if words[0] == "-":
                    if statement:
                        raise InputError(f"{where}: a {section} statement starts inside another")
                    start = number
                    routing = False
                    layout.counts[section][1] += 1
                elif not statement:
                    raise InputError(f"{where}: unknown line in {section}: {text}")
                ended = words[-1] == ";"
                if section == "PINS":
                    if words[0] not in ("-", "+"):
                        raise InputError(f"{where}: unknown line in PINS: {text}")
                    statement = [] if ended else ["-"]
                    continue
                if routing:
                    if words[0] not in ("NEW", "+"):
                        raise InputError(f"{where}: unknown routing line of net {statement[1]}: {text}")
                    if ended:
                        statement = []
                    continue
                statement += words
                if section == "COMPONENTS":
                    if ended:
                        name, place = component(statement, f"{path}:{start}")
                        layout.components[name] = place
                        statement = []
                    continue
                first = max(0, len(statement) - len(words) - 1)
                routed = any(statement[index] == "+" and statement[index + 1] in NET_ROUTING
                             for index in range(first, len(statement) - 1))
                if not (ended or routed):
                    continue
                name, pairs, routing = connections(statement, f"{path}:{start}")
                if section == "NETS":
                    if name in layout.nets:
                        raise InputError(f"{where}: net {name} given twice")
                    layout.nets[name] = pairs
                    for pair in pairs:
                        if pair[0] != "PIN":
                            if pair in layout.pin_net:
                                raise InputError(f"{where}: {pair[0]} {pair[1]} on nets"
                                                 f" {layout.pin_net[pair]} and {name}")
                            layout.pin_net[pair] = name
                else:
                    layout.special.setdefault(name, []).extend(pairs)
                if ended:
                    statement = []
                    routing = False
                else:
                    statement = ["-", name]
        except (IndexError, ValueError) as error:
            raise InputError(f"{path}:{number}: unreadable line ({error})")
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    if not layout.ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    for needed in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if needed not in layout.counts:
            raise InputError(f"{path}: no {needed} section")
    if layout.units is None or not layout.rows:
        raise InputError(f"{path}: no UNITS or no ROW")
    return layout


# Geometry

def box(layout, masters, name):
    """Placed box of a component in microns."""
    master, status, x, y, orientation = layout.components[name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = x / layout.units, y / layout.units
    return x0, y0, x0 + width, y0 + height


def centre(layout, masters, name):
    x0, y0, x1, y1 = box(layout, masters, name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def core_box(layout):
    """Extent of the rows in microns."""
    ys = sorted({y for x, y, count, step in layout.rows})
    height = min((b - a for a, b in zip(ys, ys[1:])), default=0)
    if height <= 0:
        raise InputError("rows of one height are needed to find the core")
    x0 = min(x for x, y, count, step in layout.rows)
    x1 = max(x + count * step for x, y, count, step in layout.rows)
    return x0 / layout.units, ys[0] / layout.units, x1 / layout.units, (ys[-1] + height) / layout.units


# ECO table

class Eco:
    """The rows of an ECO table in the layout's names, and the spares they use."""

    def __init__(self, rows, layout):
        self.rows = rows
        self.listed = {}
        self.onto = {}
        self.sources = set()
        for row in rows:
            row.layout_cell = layout_name(row.cell, layout.components) or row.cell
            row.layout_target = row.target if row.target == "-" else layout_name(row.target, layout.nets) or row.target
            row.layout_source = row.source if row.source == "-" else layout_name(row.source, layout.nets) or row.source
            self.listed[(row.layout_cell, row.pin)] = row
            self.onto.setdefault(row.layout_target, set()).add((row.layout_cell, row.pin))
            self.sources.add(row.layout_source)
        self.used = {layout_name(name, layout.components) or name: changes
                     for name, changes in used_spares(rows).items()}

    def allows(self, pair, net):
        """Whether the table puts this pin on this net."""
        row = self.listed.get(pair)
        return row is not None and row.layout_target == net

    def note(self, name):
        return " (used, and the ECO table does not list it)" if name in self.used else ""


# Checks

class Report:
    def __init__(self):
        self.results = []

    def fail(self, check, text):
        print(f"FAIL {check}: {text}")

    def verdict(self, check, failures, text):
        state = "FAIL" if failures else "PASS"
        print(f"{check} {state}: {text}", flush=True)
        self.results.append((check, not failures))


def check_clusters(layout, masters, report, expected):
    """Indices of the clusters that are complete and placed."""
    clusters = {}
    failures = 0
    for name in layout.components:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), set()).add(match.group(2))
    for pairs in layout.nets.values():
        for instance, pin in pairs:
            match = SPARE.match(instance)
            if match and instance not in layout.components:
                report.fail("clusters", f"net pin {instance} {pin} has no component")
                failures += 1
    for name in layout.nets:
        match = re.match(r"^spare_(\d+)_(hi|lo)$", name)
        if match:
            clusters.setdefault(int(match.group(1)), set())
    count = expected if expected is not None else (max(clusters) + 1 if clusters else 0)
    source = "given" if expected is not None else "from the highest index"
    if not count:
        report.fail("clusters", "no spare cluster in the layout")
        failures += 1
    for index in range(count):
        cells = clusters.get(index, set())
        if not cells:
            report.fail("clusters", f"cluster {index} missing: no spare_{index}_* cell")
            failures += 1
            continue
        problems = []
        for cell, wanted in CLUSTER.items():
            name = f"spare_{index}_{cell}"
            if name not in layout.components:
                problems.append(f"{name} missing")
                continue
            master, status, *rest = layout.components[name]
            if master != wanted:
                problems.append(f"{name} is {master}, not {wanted}")
            if status not in ("PLACED", "FIXED"):
                problems.append(f"{name} {status}")
        for cell in sorted(cells - set(CLUSTER)):
            problems.append(f"spare_{index}_{cell} is no cluster cell")
        if problems:
            report.fail("clusters", f"cluster {index}: " + ", ".join(problems))
            failures += 1
    for index in sorted(set(clusters) - set(range(count))):
        report.fail("clusters", f"cluster {index} beyond the {count} expected")
        failures += 1
    complete = [index for index in range(count) if
                all(layout.components.get(f"spare_{index}_{cell}", (None, "UNPLACED"))[1] in ("PLACED", "FIXED")
                    for cell in CLUSTER)]
    report.verdict("clusters", failures, f"{count} clusters expected ({source}), {len(complete)} with all"
                   f" {len(CLUSTER)} cells placed")
    return complete


def signal_pins(masters, master, direction):
    return [pin for pin, data in masters[master]["pins"].items()
            if data["direction"] == direction and data["use"] in ("SIGNAL", "CLOCK")]


def check_ties(layout, masters, report, clusters, eco):
    failures = 0
    moved = 0
    if not clusters:
        report.fail("ties", "no complete cluster to check")
        failures += 1
    supplies = {name for name in layout.special}
    special_pins = {pair for pairs in layout.special.values() for pair in pairs}
    inputs = 0
    for index in clusters:
        ties = {"hi": (f"spare_{index}_tiehi", "H"), "lo": (f"spare_{index}_tielo", "L")}
        for level, (driver, output) in ties.items():
            net = f"spare_{index}_{level}"
            pairs = layout.nets.get(net)
            if pairs is None:
                report.fail("ties", f"net {net} missing")
                failures += 1
                continue
            drivers = [pair for pair in pairs if pair[0] != "PIN" and pair[0] in layout.components and
                       masters[layout.components[pair[0]][0]]["pins"].get(pair[1], {}).get("direction") == "OUTPUT"]
            if drivers != [(driver, output)]:
                report.fail("ties", f"net {net} driven by {drivers or 'nothing'}, not by {driver} {output}")
                failures += 1
            strangers = [f"{a} {b}" for a, b in pairs if not a.startswith(f"spare_{index}_")
                         and not (eco and eco.allows((a, b), net))]
            if strangers:
                report.fail("ties", f"net {net} also reaches {', '.join(strangers[:4])}")
                failures += 1
        for cell in GATES:
            name = f"spare_{index}_{cell}"
            for pin in signal_pins(masters, CLUSTER[cell], "INPUT"):
                inputs += 1
                net = layout.pin_net.get((name, pin))
                tie = f"spare_{index}_{TIES[cell].get(pin, '?')}"
                if (name, pin) in special_pins or net in supplies:
                    report.fail("ties", f"{name} {pin} on a supply")
                    failures += 1
                elif eco and (name, pin) in eco.listed:
                    moved += 1
                elif net != tie:
                    report.fail("ties", f"{name} {pin} on {net or 'no net'}, not on its tie net {tie}"
                                + (eco.note(name) if eco else ""))
                    failures += 1
    moves = f", {moved} moved by the ECO table and left to its check" if eco else ""
    report.verdict("ties", failures, f"{inputs} gate inputs of {len(clusters)} clusters checked on their own"
                   f" cluster's tie net of their level{moves}, each net driven by its own tie cell, no input on a"
                   " supply")


def check_outputs(layout, masters, report, clusters, eco):
    failures = 0
    moved = 0
    if not clusters:
        report.fail("outputs", "no complete cluster to check")
        failures += 1
    outputs = 0
    for index in clusters:
        for cell in GATES:
            name = f"spare_{index}_{cell}"
            for pin in signal_pins(masters, CLUSTER[cell], "OUTPUT"):
                outputs += 1
                if eco and (name, pin) in eco.listed:
                    moved += 1
                    continue
                net = layout.pin_net.get((name, pin))
                if net is None:
                    continue
                others = [f"{a} {b}" for a, b in layout.nets[net] if (a, b) != (name, pin)]
                if others:
                    report.fail("outputs", f"{name} {pin} on net {net} with {len(others)} other pins"
                                f" ({', '.join(others[:3])}){eco.note(name) if eco else ''}")
                    failures += 1
    moves = f", {moved} moved by the ECO table and left to its check" if eco else ""
    report.verdict("outputs", failures, f"{outputs} gate outputs of {len(clusters)} clusters checked open{moves}")


def registers(layout, masters):
    """Components with a clock input and a data input."""
    found = set()
    for name, (master, *rest) in layout.components.items():
        pins = masters[master]["pins"]
        if any(data["use"] == "CLOCK" and data["direction"] == "INPUT" for data in pins.values()) and "D" in pins:
            found.add(name)
    return found


def gates_above(layout, masters, net):
    """The clock gates between a clock net and its port, nearest first, through buffers and inverters."""
    gates = []
    for _ in range(256):
        driver = net_driver(layout, masters, net)
        if driver is None or driver[0] == "PIN":
            break
        master = layout.components[driver[0]][0]
        if master.startswith("ICG"):
            gates.append(driver[0])
            net = layout.pin_net.get((driver[0], "CLK"))
        elif re.match(r"^(BUF|HB|INV)", master):
            inputs = [name for name, data in masters[master]["pins"].items() if data["direction"] == "INPUT"]
            net = layout.pin_net.get((driver[0], inputs[0])) if len(inputs) == 1 else None
        else:
            break
    return gates


def check_flops(layout, masters, report, clusters, eco):
    failures = 0
    if not clusters:
        report.fail("flops", "no complete cluster to check")
        failures += 1
    flops = registers(layout, masters)

    # A bank gate hangs below another gate, and a macro gate is known by its
    # master. A spare flop clocked behind either would stop with its bank or
    # macro, so it must hang on a net of a top-level branch.
    gated = any(master.startswith("ICG") and (master.startswith("ICGx8DC") or
                                              len(gates_above(layout, masters, layout.pin_net.get((name, "CLK")))))
                for name, (master, *rest) in layout.components.items())
    for index in clusters:
        name = f"spare_{index}_flop"
        listed = {pin for cell, pin in eco.listed if cell == name} if eco else set()
        problems = []
        if "D" not in listed and layout.pin_net.get((name, "D")) != f"spare_{index}_lo":
            problems.append(f"D on {layout.pin_net.get((name, 'D')) or 'no net'}, not spare_{index}_lo")
        clock = layout.pin_net.get((name, "CLK"))
        sinks = [a for a, b in layout.nets.get(clock, []) if a in flops and a != name and not SPARE.match(a)
                 and masters[layout.components[a][0]]["pins"].get(b, {}).get("use") == "CLOCK"]
        if "CLK" not in listed and not sinks:
            problems.append(f"CLK on {clock or 'no net'}, which reaches no other register's clock")
        gates = gates_above(layout, masters, clock) if clock else []
        if "CLK" not in listed and gates and (len(gates) > 1 or layout.components[gates[0]][0].startswith("ICGx8DC")):
            kind = "macro" if layout.components[gates[0]][0].startswith("ICGx8DC") else "bank"
            problems.append(f"CLK on {clock}, behind the {kind} gate {gates[0]}")
        scan_in = layout.pin_net.get((name, "SI"))
        scan_out = layout.pin_net.get((name, "QN"))
        loads = [f"{a} {b}" for a, b in layout.nets.get(scan_out, []) if (a, b) not in ((name, "QN"), (name, "SI"))
                 and not (eco and eco.allows((a, b), scan_out))]
        feeds = [f"{a} {b}" for a, b in layout.nets.get(scan_in, []) if (a, b) not in ((name, "QN"), (name, "SI"))]
        if "SE" not in listed and buffer_root(layout, masters, layout.pin_net.get((name, "SE"))) != ("PIN", "scan_en"):
            problems.append(f"SE on {layout.pin_net.get((name, 'SE')) or 'no net'}, which is not buffered from"
                            " scan_en")
        if not listed & {"SI", "QN"} and (not loads or not feeds):
            problems.append(f"SI on {scan_in or 'no net'} and QN on {scan_out or 'no net'}, not in a chain")
        elif "QN" not in listed and len(loads) > 1:
            problems.append(f"QN on {scan_out} drives {', '.join(loads[:4])}, more than the next stage of its chain")
        if problems:
            report.fail("flops", f"{name}: " + ", ".join(problems) + (eco.note(name) if eco else ""))
            failures += 1
    report.verdict("flops", failures, f"{len(clusters)} spare flops with D low, CLK on a register clock"
                   " net" + (" of a top-level branch, behind no bank or macro gate" if gated else "") +
                   ", SE buffered from scan_en and SI and QN in a chain" + (" where the ECO table leaves them"
                                                                             if eco else ""))


def expected_source(name, pin, masters):
    """Net that the flow gives a spare pin, '-' for an open output, or None where it varies."""
    match = SPARE.match(name)
    index, cell = match.group(1), match.group(2)
    if cell in TIES:
        if pin in TIES[cell]:
            return f"spare_{index}_{TIES[cell][pin]}"
        if pin in signal_pins(masters, CLUSTER[cell], "OUTPUT"):
            return "-"
    if cell == "flop" and pin == "D":
        return f"spare_{index}_lo"
    if cell == "tiehi" and pin == "H":
        return f"spare_{index}_hi"
    if cell == "tielo" and pin == "L":
        return f"spare_{index}_lo"
    return None


def check_eco(layout, masters, report, eco):
    failures = 0
    unsure = []
    for row in eco.rows:
        where = f"line {row.number} ({row.change} {row.cell} {row.pin})"
        component = layout.components.get(row.layout_cell)
        if component is None:
            report.fail("eco", f"{where}: no cell {row.cell} in the layout")
            failures += 1
            continue
        if row.pin not in masters[component[0]]["pins"]:
            report.fail("eco", f"{where}: {component[0]} has no pin {row.pin}")
            failures += 1
            continue
        net = layout.pin_net.get((row.layout_cell, row.pin))
        if (net or "-") != row.layout_target:
            report.fail("eco", f"{where}: on {net or 'no net'}, the table moves it to {row.target}")
            failures += 1
        if SPARE.match(row.layout_cell):
            source = expected_source(row.layout_cell, row.pin, masters)
            if source is None:
                unsure.append(f"{row.cell} {row.pin}")
            elif source != row.layout_source:
                report.fail("eco", f"{where}: the table moves it from {row.source}, the flow gave it {source}")
                failures += 1

    # Judge the nets that used spare outputs drive
    for (cell, pin), row in eco.listed.items():
        match = SPARE.match(cell)
        if not match or cell not in layout.components or row.layout_target == "-":
            continue
        if masters[layout.components[cell][0]]["pins"].get(pin, {}).get("direction") != "OUTPUT":
            continue
        net = row.layout_target
        if net in eco.sources:
            unsure.append(f"the other pins of {net}, which the table also takes pins off")
            continue
        others = [f"{a} {b}" for a, b in layout.nets.get(net, []) if (a, b) not in eco.onto.get(net, set())]
        if others:
            report.fail("eco", f"{net}, driven by {cell} {pin}, also reaches {', '.join(others[:4])}, which the"
                        " table does not list")
            failures += 1
    for text in unsure:
        print(f"ECO unjudged: {text}")
    changes = sorted({row.change for row in eco.rows})
    report.verdict("eco", failures, f"{len(eco.rows)} rows of {len(changes)} changes ({', '.join(changes)}),"
                   f" {len(eco.used)} spares used, each row's pin on its net and each spare row moved from the"
                   f" net that the flow gave it; {len(unsure)} points unjudged")


def read_dont_touch(path):
    """Instance and net counts, and the dont_touch mark of each spare cell and tie net."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines:
        raise InputError(f"{path}: empty")
    words = lines[0].split()
    if len(words) != 6 or words[0] != "design" or words[2] != "instances" or words[4] != "nets" \
            or not words[3].isdigit() or not words[5].isdigit():
        raise InputError(f"{path}:1: no line 'design NAME instances N nets N'")
    marks = {"cell": {}, "net": {}}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in marks or fields[2] not in ("0", "1"):
            raise InputError(f"{path}:{number}: unknown line: {line}")
        marks[fields[0]][fields[1]] = fields[2] == "1"
    return int(words[3]), int(words[5]), marks


def check_dont_touch(layout, masters, report, path, eco):
    failures = 0
    if path is None:
        report.fail("dont_touch", "no dont_touch list of the database given (--dont-touch)")
        report.verdict("dont_touch", 1, "free spares and tie nets not checked")
        return
    instances, nets, marks = read_dont_touch(path)
    if (instances, nets) != (len(layout.components), len(layout.nets)):
        report.fail("dont_touch", f"{path} lists a database of {instances} instances and {nets} nets, the"
                    f" layout holds {len(layout.components)} and {len(layout.nets)}")
        failures += 1
    used = eco.used if eco else {}
    spares = sorted(name for name in layout.components if SPARE.match(name))
    ties = sorted(name for name in layout.nets if re.match(r"^spare_\d+_(hi|lo)$", name))
    for kind, names in (("cell", spares), ("net", ties)):
        missing = [name for name in names if name not in marks[kind]]
        extra = sorted(set(marks[kind]) - set(names))
        if missing or extra:
            report.fail("dont_touch", f"{path}: {kind}s " + ", ".join(missing[:3] + extra[:3])
                        + " differ from the layout's")
            failures += 1
    free = [name for name in spares if name not in used and SPARE.match(name).group(2) != "flop"]
    held = set()
    for name in free:
        if not marks["cell"].get(name, False):
            report.fail("dont_touch", f"{name} is free and not dont_touch in the database")
            failures += 1
        for pin in masters[layout.components[name][0]]["pins"]:
            net = layout.pin_net.get((name, pin))
            if net in ties:
                held.add(net)
    for name in sorted(held):
        if not marks["net"].get(name, False):
            report.fail("dont_touch", f"tie net {name} holds free spares and is not dont_touch in the database")
            failures += 1
    marked = sum(1 for name in used if marks["cell"].get(name, False))
    report.verdict("dont_touch", failures, f"{len(free)} free spare gates and ties and the {len(held)} tie nets"
                   f" that they stand on checked dont_touch in the database; {len(used)} used spares, {marked} of"
                   " them still dont_touch, not judged")


def cluster_centres(layout, masters, clusters):
    centres = {}
    for index in clusters:
        points = [centre(layout, masters, f"spare_{index}_{cell}") for cell in CLUSTER]
        centres[index] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    return centres


def check_reach(layout, masters, report, centres, limit, used):
    worst = (-1.0, None, None)
    far = 0
    cells = 0
    points = list(centres.items())
    for name, (master, status, x, y, orientation) in layout.components.items():
        data = masters[master]
        if not data["class"].startswith("CORE") or SPARE.match(name) or master.startswith(NOT_LOGIC):
            continue
        if x is None:
            report.fail("reach", f"{name} is not placed")
            far += 1
            continue
        cells += 1
        cx, cy = centre(layout, masters, name)
        distance, index = min((abs(cx - px) + abs(cy - py), index) for index, (px, py) in points) \
            if points else (float("inf"), None)
        if distance > limit:
            far += 1
        if distance > worst[0]:
            worst = (distance, name, index)
    distance, name, index = worst
    if far:
        report.fail("reach", f"{far} of {cells} cells lie over {limit:g} um from every cluster")
    try:
        for row in reach(layout, masters, used)[0]:
            print(f"REACH {reach_line(row)}")
    except SpareError as error:
        report.fail("reach", f"reach by kind: {error}")
        far += 1
    report.verdict("reach", far or not cells, f"worst {name} at {distance:.2f} um (x plus y) from cluster {index},"
                   f" limit {limit:g} um, {cells} cells")


def channels(layout, masters, edge):
    """Name, x span, mouth, inward sign and depth of every macro channel."""
    x0, y0, x1, y1 = core_box(layout)
    blocks = [(box(layout, masters, name), name) for name, (master, status, *rest) in layout.components.items()
              if masters[master]["class"].startswith("BLOCK") and status != "UNPLACED"]
    found = []
    for side, sign in (("south", 1), ("north", -1)):
        row = sorted((b, name) for b, name in blocks
                     if (abs(b[1] - y0) if sign > 0 else abs(b[3] - y1)) <= edge)
        if not row:
            continue
        depth = lambda b: b[3] - y0 if sign > 0 else y1 - b[1]
        spans = []
        if row[0][0][0] - x0 > edge:
            spans.append((f"{side} west end to {row[0][1]}", x0, row[0][0][0], depth(row[0][0])))
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            if right[0] - left[2] > edge:
                spans.append((f"{side} {left_name} to {right_name}", left[2], right[0], min(depth(left), depth(right))))
        if x1 - row[-1][0][2] > edge:
            spans.append((f"{side} {row[-1][1]} to east end", row[-1][0][2], x1, depth(row[-1][0])))
        for name, left, right, deep in spans:
            mouth = y0 + deep if sign > 0 else y1 - deep
            found.append((name, left, right, mouth, -sign, deep))
    return found


def check_channels(layout, masters, report, centres, target, tolerance, edge):
    failures = 0
    spans = channels(layout, masters, edge)
    if not spans:
        report.fail("channels", "no macro on the core's north or south edge")
        failures += 1
    for name, left, right, mouth, inward, deep in spans:
        low, high = max(0.0, target - tolerance), min(deep, target + tolerance)
        if low > high:
            low, high = 0.0, deep
        inside = sorted(((py - mouth) * inward, index) for index, (px, py) in centres.items()
                        if left < px < right and 0 <= (py - mouth) * inward <= deep)
        near = [(depth, index) for depth, index in inside if low <= depth <= high]
        text = (f"{name}: x {left:.2f} to {right:.2f} um, {deep:.2f} um deep, clusters at "
                + (", ".join(f"{depth:.2f} um ({index})" for depth, index in inside) or "none")
                + f" from the mouth, wanted {low:.2f} to {high:.2f} um")
        if near:
            print(f"CHANNEL {text}")
        else:
            report.fail("channels", text)
            failures += 1
    report.verdict("channels", failures, f"{len(spans)} channels, each needs a cluster centre within its x span"
                   f" {target:g} +/- {tolerance:g} um into it from its mouth (clipped to its depth)")


def check_decap(layout, masters, report, path):
    failures = 0
    listed = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = None
        report.fail("decap", f"{path}: {error.strerror}")
        failures += 1
    if lines is not None:
        if not lines or lines[0].split("\t") != DECAP_HEADER:
            report.fail("decap", f"{path}: no header {' '.join(DECAP_HEADER)}")
            failures += 1
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                if len(fields) != 4:
                    raise ValueError
                listed.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
            except ValueError:
                report.fail("decap", f"{path}:{number}: unknown line: {line}")
                failures += 1
        if not listed:
            report.fail("decap", f"{path}: no decap listed")
            failures += 1
    lost = 0
    for name, master, x, y in listed:
        place = layout.components.get(name)
        if place is None:
            report.fail("decap", f"{name} gone from the layout")
            lost += 1
            continue
        found, status, px, py, orientation = place
        if (found, status, px, py) != (master, "FIXED", round(x * layout.units), round(y * layout.units)):
            where = f"({px / layout.units:.3f}, {py / layout.units:.3f})" if px is not None else ""
            report.fail("decap", f"{name} is {found} {status} {where}, listed {master} FIXED ({x:.3f}, {y:.3f})")
            lost += 1
    names = {name for name, *rest in listed}
    unlisted = sorted(name for name in layout.components if name.startswith("decap_") and name not in names)
    if unlisted:
        report.fail("decap", f"{len(unlisted)} decap cells not in the list, {', '.join(unlisted[:3])}")
        failures += 1
    counts = {"listed": [0, 0.0], "other": [0, 0.0]}
    for name, (master, *rest) in layout.components.items():
        if master.startswith("DECAP"):
            width, height = masters[master]["size"]
            kind = "listed" if name in names else "other"
            counts[kind][0] += 1
            counts[kind][1] += width * height
    failures += lost
    report.verdict("decap", failures, f"{len(listed) - lost} of {len(listed)} listed decap in place;"
                   f" DECAP cells in the layout: {counts['listed'][0]} listed, {counts['listed'][1]:.2f} um2,"
                   f" and {counts['other'][0]} placed as fill, {counts['other'][1]:.2f} um2")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--decap", required=True, help="decap list of the insertion (name, master, x_um, y_um)")
    parser.add_argument("--clusters", type=int, help="number of clusters; by default the highest index plus one")
    parser.add_argument("--eco", help="ECO table whose rows use spares: its rows are accepted and checked in place")
    parser.add_argument("--dont-touch", help="dont_touch marks of the spare cells and tie nets, read from the"
                        " database; needed with --eco")
    parser.add_argument("--reach", type=float, default=20.0, help="largest x plus y distance to a cluster, um")
    parser.add_argument("--channel-depth", type=float, default=15.0, help="cluster depth in a channel, um")
    parser.add_argument("--channel-tolerance", type=float, default=5.0, help="tolerance of that depth, um")
    parser.add_argument("--edge", type=float, default=1.0, help="largest distance of an edge macro from the"
                        " core edge, and smallest channel width, um")
    options = parser.parse_args()

    print(f"Spare and decap check of {options.layout}", flush=True)
    report = Report()
    try:
        masters = read_lef(options.lef)
        print(f"read {len(masters)} LEF masters", flush=True)
        layout = read_def(options.layout)
        print(f"read {len(layout.components)} components and {len(layout.nets)} nets", flush=True)
        unknown = sorted({master for master, *rest in layout.components.values() if master not in masters})
        if unknown:
            raise InputError(f"masters without LEF: {', '.join(unknown[:5])}")
        eco = None
        if options.eco:
            eco = Eco(read_table(options.eco), layout)
            print(f"ECO table {options.eco}: {len(eco.rows)} rows, {len(eco.used)} spares used"
                  f" ({', '.join(sorted(eco.used))})", flush=True)
        clusters = check_clusters(layout, masters, report, options.clusters)
        check_ties(layout, masters, report, clusters, eco)
        check_outputs(layout, masters, report, clusters, eco)
        check_flops(layout, masters, report, clusters, eco)
        if eco:
            check_eco(layout, masters, report, eco)
        if eco or options.dont_touch:
            check_dont_touch(layout, masters, report, options.dont_touch, eco)
        centres = cluster_centres(layout, masters, clusters)
        check_reach(layout, masters, report, centres, options.reach, eco.used if eco else {})
        check_channels(layout, masters, report, centres, options.channel_depth, options.channel_tolerance,
                       options.edge)
        check_decap(layout, masters, report, options.decap)
    except (InputError, SpareError) as error:
        print(f"FAIL input: {error}")
        print("Spare and decap check FAIL: the inputs could not be read in full")
        return 1

    failed = [check for check, passed in report.results if not passed]
    if failed:
        print(f"Spare and decap check FAIL: {len(failed)} of {len(report.results)} checks failed"
              f" ({', '.join(failed)})")
        return 1
    print(f"Spare and decap check PASS: {len(report.results)} of {len(report.results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

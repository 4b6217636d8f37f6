"""Arcs of a block's Liberty timing model, and their differences between two models."""

import argparse
import re
import sys

from timing_check import sdc_ports

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, punctuation, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif punctuation:
            yield ("punct", punctuation)
        elif word:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """The library group, with nested groups and attributes."""
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        index += 1
        return stream[index - 1]

    def group_body(group):
        nonlocal index
        while True:
            kind, value = take()
            if (kind, value) == ("punct", "}"):
                return group
            name = value
            kind, value = take()
            if value == ":":
                words = []
                while stream[index][1] != ";" and stream[index][1] != "}":
                    words.append(take()[1])
                if stream[index][1] == ";":
                    take()
                group.attributes[name] = " ".join(words)
            elif value == "(":
                args = []
                while stream[index][1] != ")":
                    word = take()[1]
                    if word != ",":
                        args.append(word)
                take()
                if stream[index][1] == "{":
                    take()
                    group.groups.append(group_body(Group(name, args)))
                else:
                    if stream[index][1] == ";":
                        take()
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise ValueError(f"unexpected {value!r} after {name!r}")

    kind, name = take()
    take()
    args = []
    while stream[index][1] != ")":
        args.append(take()[1])
    take()
    take()
    return group_body(Group(name, args))


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(value) for value in arg.replace("\\", "").split(",") if value.strip())
    return values


def arcs(path):
    """{(pin, related pin, timing type, early or late, table): [values]} of the model's one cell."""
    with open(path) as handle:
        library = parse(handle.read())
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    found = {}
    pins = []
    for pin in cells[0].find("pin"):
        pins.append(pin)
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))
    for pin in pins:
        name = pin.args[0]
        found[(name, "", "capacitance", "", "")] = [float(pin.attributes.get("capacitance", "0"))]
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.groups:
                found[(name, related, kind, side, table.kind)] = numbers(table.attributes.get("values", [[]])[0])
    return found


def compare(first, second, tolerance_ps, tolerance_ff):
    """Print each arc that one model lacks or that differs beyond the tolerance; return their count."""
    left, right = arcs(first), arcs(second)
    misses = 0
    for key in sorted(set(left) | set(right)):
        label = " ".join(part for part in key if part)
        if key not in left or key not in right:
            print(f"ONLY {'first' if key in left else 'second'} {label}")
            misses += 1
            continue
        a, b = left[key], right[key]
        if len(a) != len(b):
            print(f"DIFF {label}: tables of {len(a)} and {len(b)} values")
            misses += 1
            continue
        worst = max((abs(x - y) for x, y in zip(a, b)), default=0.0)
        tolerance = tolerance_ff if key[2] == "capacitance" else tolerance_ps
        if worst > tolerance:
            print(f"DIFF {label}: {worst:.2f} apart")
            misses += 1
    return misses


EDGES = {"rising_edge": "rising", "falling_edge": "falling", "setup_rising": "rising", "hold_rising": "rising",
         "setup_falling": "falling", "hold_falling": "falling"}
CLOCK_PIN = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def arc_labels(found):
    """{port: set of labels} for the notes."""
    labels = {}
    for pin, related, kind, _, table in found:
        labels.setdefault(pin, set())
        if kind == "capacitance":
            continue
        if kind in CLOCK_PIN:
            labels[pin].add("clock pin: insertion delay, least pulse width and period")
        elif kind.startswith("setup") or kind.startswith("hold"):
            labels[pin].add(f"{kind.split('_')[0]} against {related} ({EDGES.get(kind, kind)})")
        elif kind in ("rising_edge", "falling_edge"):
            labels[pin].add(f"clock to output from {related} ({EDGES[kind]})")
        else:
            labels[pin].add(f"{kind} from {related}")
    return labels


def collapse(ports):
    """Names with whole buses written as NAME[high:low]."""
    buses = {}
    for port in ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[port] = None
    names = []
    for name, bits in sorted(buses.items()):
        if bits is None:
            names.append(name)
        elif sorted(bits) == list(range(len(bits))):
            names.append(f"{name}[{len(bits) - 1}:0]")
        else:
            names.extend(f"{name}[{bit}]" for bit in sorted(bits))
    return names


def wrap(text, indent):
    hanging = indent + ("  " if text.startswith("- ") else "")
    lines, line = [], indent
    for word in text.split():
        if len(line) + len(word) > 76 and line.strip():
            lines.append(line.rstrip())
            line = hanging
        line += word + " "
    lines.append(line.rstrip())
    return lines


def annotate(options):
    """Write the model with notes on its arcs under the generator's line."""
    with open(options.raw) as handle:
        text = handle.read()
    found = arcs(options.raw)
    cell = re.search(r'^\s*cell \("?([^")]+)"?\)', text, re.M).group(1)
    labels = arc_labels(found)
    groups = {}
    for port, kinds in labels.items():
        for kind in list(kinds):
            if kind.startswith("setup ") and "hold " + kind[6:] in kinds:
                kinds -= {kind, "hold " + kind[6:]}
                kinds.add("setup and hold " + kind[6:])
        groups.setdefault(tuple(sorted(kinds)), []).append(port)
    kinds = sdc_ports(options.sdc, list(labels))
    bounded = collapse([port for port, kind in kinds.items() if "bound" in kind and labels[port]])
    combinational = any(key[2] == "combinational" for key in found)

    notes = [f"Snowbrush-PF timing model, {options.mode} constraints, {options.corner} corner",
             "",
             f"Generated by scripts/timing_model.tcl and scripts/timing_liberty.py from the final layout "
             f"and its parasitics, under the constraints of {cell}_{options.mode}.sdc without its input drivers. "
             f"It serves the {' and '.join(options.serves)} mode{'s' if len(options.serves) > 1 else ''}.",
             "",
             "Arcs:"]
    for key, ports in sorted(groups.items(), key=lambda item: (not item[0], item[0])):
        what = "; ".join(key) if key else "none (held by case analysis, or untimed in this mode)"
        notes.append(f"- {what}: {', '.join(collapse(ports))}")
    if not combinational:
        notes.append("- combinational: none, every port path starts or ends at a register")
    notes += ["",
              "Left out:",
              "- Paths between registers, into and out of the macros, and between the clocks: the model "
              "holds port arcs only.",
              "- Arcs that exist only under another mode's case analysis. Each mode with a model of "
              "its own holds its constants: scan_in is timed only in shift, the stream inputs not in shift.",
              "- The constraints' exceptions. The arcs time each port in full, so keep the hand-off "
              "constraints' exceptions at the top. An input whose hold check they remove "
              "(set_false_path -hold -from) has no hold arc."]
    if bounded:
        notes.append("- The clock latency that a bound ignores (set_max_delay -ignore_clock_latency on "
                     f"{', '.join(bounded)}). The model counts such a bound from the clock port, so an "
                     "input gains the insertion delay and an output loses it.")
    notes += ["",
              "Clock-to-output delays carry no derate, so a derate that you set applies to them as to "
              "any cell. Setup and hold tables hold the block's own derates (5%, and 10% on the macros, "
              "whose views are typical only). Groups with sdf_cond \"1'b1\" hold the early times of an "
              "arc. An input pin's capacitance is its whole net, lumped."]
    block = ["/*"]
    for note in notes:
        block += wrap(note, " * ") if note else [" *"]
    block.append(" */")
    # Keep the writer's own stamp and remarks out: the notes name the generator
    lines = [line for line in text.split("\n")
             if not re.match(r"\s*/\* (generated-by:|Early times stand in)", line)]
    lines[0:0] = block
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"LIBERTY {options.out}: {len(labels)} ports, {len(found) - len(labels)} tables")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("--tolerance-ps", type=float, default=0.5)
    command.add_argument("--tolerance-ff", type=float, default=0.01)
    command = commands.add_parser("annotate")
    command.add_argument("raw")
    command.add_argument("out")
    command.add_argument("--mode", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--serves", nargs="+", required=True)
    command.add_argument("--sdc", required=True)
    options = parser.parse_args()
    if options.command == "annotate":
        return annotate(options)
    misses = compare(options.first, options.second, options.tolerance_ps, options.tolerance_ff)
    print(f"LIBERTY {options.first} against {options.second}: {misses} arcs differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

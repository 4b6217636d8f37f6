#!/usr/bin/env python3
"""Clock faults in a copy of a DEF or a flat Verilog netlist.

    plant_clock_faults.py LAYOUT --out COPY [--move CELL:PIN=PLACE ...] [--cut CELL:PIN ...] [--bypass CELL ...]

CELL is an instance name, macro-gate (the first ICGx8DC by name), bank-gate
(the first clock gate that hangs below another gate), flop-near:CELL (the
flop nearest to that cell, spares left out: by place in a DEF, by the longest
shared name in a netlist) or lockup-before:CELL (the lockup latch that a scan
flop shifts through). PLACE is CELL:PIN, the net on that pin, or below:CELL,
the first net under the cell's output that clocks a flop directly. A bypassed
latch's loads move onto the net of its D pin.
"""

import argparse
import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
OUTPUTS = ("Y", "GCLK", "Q", "QN", "H", "L")
REPEATER = re.compile(r"^(BUF|HB|INV)")
LATCH = re.compile(r"^(DLL|DHL)x")
FLOP = re.compile(r"^(SDF|DFF)")


def fail(text):
    print(f"plant_clock_faults: {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


class Layout:
    """Cells, their places where known, and the pins on each net."""

    def __init__(self):
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.spelling = {}

    def add(self, net, cell, pin):
        self.nets.setdefault(net, []).append((cell, pin))
        self.pin_net[(cell, pin)] = net

    def driver(self, net):
        for cell, pin in self.nets.get(net, []):
            if pin in OUTPUTS:
                return cell, pin
        return None


def read_def(lines):
    layout = Layout()
    first_lines = {}
    section = None
    net = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"] and words[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                layout.components[name] = (master, (int(x), int(y)))
        elif section == "NETS":
            if words[:1] == ["-"]:
                net = words[1]
                first_lines[net] = number
                layout.nets[net] = []
            if net is None or "+ ROUTED" in line or words[:1] == ["NEW"]:
                continue
            for cell, pin in CONNECTION.findall(line):
                if cell != "PIN":
                    layout.add(net, cell, pin)
            if line.rstrip().endswith(";"):
                net = None
    return layout, first_lines


def read_verilog(text):
    layout = Layout()
    blocks = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        name = plain(name)
        layout.components[name] = (master, None)
        blocks[name] = match
        for pin, net in PIN.findall(match.group(3)):
            if net:
                layout.add(plain(net), name, pin)
                layout.spelling[plain(net)] = net
    return layout, blocks


def below_gate(layout, name):
    """Whether a clock gate hangs below another gate, through buffers and inverters."""
    net = layout.pin_net.get((name, "CLK"))
    for _ in range(64):
        driver = layout.driver(net) if net is not None else None
        if driver is None:
            return False
        master = layout.components[driver[0]][0]
        if master.startswith("ICG"):
            return True
        if not REPEATER.match(master):
            return False
        net = layout.pin_net.get((driver[0], "A"))
    return False


def shared(first, second):
    return len(os.path.commonprefix([first, second]))


def select(layout, text):
    """An instance name from a name or a selector."""
    components = layout.components
    if text == "macro-gate":
        gates = sorted(name for name, (master, _) in components.items() if master.startswith("ICGx8DC"))
        if not gates:
            fail("the layout holds no macro gate")
        return gates[0]
    if text == "bank-gate":
        gates = sorted(name for name, (master, _) in components.items()
                       if master.startswith("ICG") and not master.startswith("ICGx8DC") and below_gate(layout, name))
        if not gates:
            fail("the layout holds no bank gate")
        return gates[0]
    if text.startswith("flop-near:"):
        anchor = select(layout, text[len("flop-near:"):])
        place = components[anchor][1]
        flops = [name for name, (master, _) in components.items() if FLOP.match(master) and not name.startswith("spare_")]
        if not flops:
            fail("the layout holds no flop")
        if place is None:
            return min(flops, key=lambda name: (-shared(name, anchor), name))
        return min(flops, key=lambda name: (abs(components[name][1][0] - place[0]) + abs(components[name][1][1] - place[1]),
                                            name))
    if text.startswith("lockup-before:"):
        flop = select(layout, text[len("lockup-before:"):])
        net = layout.pin_net.get((flop, "SI"))
        for _ in range(64):
            driver = layout.driver(net) if net is not None else None
            if driver is None or not (REPEATER.match(components[driver[0]][0]) or LATCH.match(components[driver[0]][0])):
                break
            if LATCH.match(components[driver[0]][0]):
                return driver[0]
            net = layout.pin_net.get((driver[0], "A"))
        fail(f"no lockup latch ahead of {flop}")
    if text not in components:
        fail(f"no instance {text}")
    return text


def place_net(layout, text):
    """The net that a place names."""
    if text.startswith("below:"):
        gate = select(layout, text[len("below:"):])
        queue = [layout.pin_net.get((gate, "GCLK"))]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            loads = [(cell, pin) for cell, pin in layout.nets[net] if pin not in OUTPUTS]
            if any(FLOP.match(layout.components[cell][0]) and pin == "CLK" for cell, pin in loads):
                return net
            queue.extend(layout.pin_net.get((cell, "Y")) for cell, pin in loads
                         if REPEATER.match(layout.components[cell][0]))
        fail(f"nothing below {gate} clocks a flop directly")
    cell, _, pin = text.rpartition(":")
    cell = select(layout, cell)
    if (cell, pin) not in layout.pin_net:
        fail(f"{cell} {pin} is on no net")
    return layout.pin_net[(cell, pin)]


def edit_def(lines, first_lines, layout, cell, pin, source, target):
    """Take a pin off its net and add it to the first line of its new net."""
    token = re.compile(rf"\(\s*{re.escape(cell)}\s+{re.escape(pin)}\s*\)\s?")
    for number in range(first_lines[source], len(lines)):
        if token.search(lines[number]):
            lines[number] = token.sub("", lines[number], count=1)
            break
        if lines[number].rstrip().endswith(";") or "+ ROUTED" in lines[number]:
            fail(f"{cell} {pin} not found on the lines of net {source}")
    if target is not None:
        first = first_lines[target]
        lines[first], found = re.subn(rf"^(\s*- {re.escape(target)})(?=\s|$)",
                                      lambda match: f"{match.group(1)} ( {cell} {pin} )", lines[first])
        if not found:
            fail(f"the first line of net {target} does not start with its name")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="a DEF, or a flat Verilog netlist (.v)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", action="append", default=[], help="CELL:PIN=PLACE")
    parser.add_argument("--cut", action="append", default=[], help="CELL:PIN")
    parser.add_argument("--bypass", action="append", default=[], help="CELL, a lockup latch")
    options = parser.parse_args()

    # Read the layout and find every edit before making any
    text = open(options.layout).read()
    verilog = options.layout.endswith(".v")
    if verilog:
        layout, blocks = read_verilog(text)
        lines = first_lines = None
    else:
        lines = text.split("\n")
        layout, first_lines = read_def(lines)
    if not layout.components or not layout.nets:
        fail(f"{options.layout}: no instances or no nets")
    edits = []
    for move in options.move:
        what, _, where = move.partition("=")
        cell, _, pin = what.rpartition(":")
        edits.append((select(layout, cell), pin, place_net(layout, where)))
    for cut in options.cut:
        cell, _, pin = cut.rpartition(":")
        edits.append((select(layout, cell), pin, None))
    for bypass in options.bypass:
        latch = select(layout, bypass)
        data = layout.pin_net.get((latch, "D"))
        output = layout.pin_net.get((latch, "Q"))
        if data is None or output is None:
            fail(f"{latch} has no D or Q net")
        edits += [(cell, pin, data) for cell, pin in layout.nets[output] if (cell, pin) != (latch, "Q")]

    # Move each pin
    changed = {}
    for cell, pin, target in edits:
        source = layout.pin_net.get((cell, pin))
        if source is None:
            fail(f"{cell} {pin} is on no net")
        if source == target:
            fail(f"{cell} {pin} is already on {target}")
        if verilog:
            body = changed.get(cell, blocks[cell].group(0))
            new = "" if target is None else layout.spelling[target]
            new += " " if new.startswith("\\") else ""
            body, found = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda match: f".{pin}({new})", body, count=1)
            if not found:
                fail(f"{cell} has no pin {pin}")
            changed[cell] = body
        else:
            edit_def(lines, first_lines, layout, cell, pin, source, target)
        layout.pin_net[(cell, pin)] = target
        print(f"plant_clock_faults: {cell} {pin} moved from {source} to {target or 'no net'}", flush=True)

    # Write the copy
    if verilog:
        pieces = []
        at = 0
        for match in sorted((blocks[cell] for cell in changed), key=lambda match: match.start()):
            pieces += [text[at:match.start()], changed[plain(match.group(2))]]
            at = match.end()
        text = "".join(pieces) + text[at:]
    else:
        text = "\n".join(lines)
    with open(options.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

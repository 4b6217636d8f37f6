#!/usr/bin/env python3
r"""Hold buffer census of a final netlist.

Seen to fail (exit 1, no hold buffer) on the third route's netlist with every hold<N> renamed and every HB cell made a BUFx2.

Seen to fail (exit 1, a register clock pin whose branch can't be traced) on release 1.4's final netlist with the
output of u_gate_fft's clock gate renamed, so that nothing drives the branch:

    sed '/\\u_gate_fft\.u_icg /,/;/ s/\.GCLK(\([^ )]*\)/.GCLK(\1_cut/' build/r14/final/snowbrush_pf.v > cut_gate_fft.v
    python3 scripts/hold_buffers.py --netlist cut_gate_fft.v \
        --map build/flow/orfs/results/asap7/snowbrush_pf/r13/scan_chains.tsv --lef CELL_LEFS \
        --clocks build/r14/checks/clocks_func_fast.log
"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

STARTED = time.monotonic()

HOLD_NAME = re.compile(r"(^|\.)hold\d+$")
DELAY_CELL = re.compile(r"^HB\dxp\d+_")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
REPEATER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP_LATCH = re.compile(r"^(DLL|DHL)x1_")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
COUNTER_NAME = re.compile(r"^([a-z]+(?:_[a-z]+)*)(\d+)$")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_MUX = re.compile(r"(^|\.)u_\w*clock_mux\.u_mux$")
TIE_CELL = re.compile(r"^TIE")
CLASSES = ["stitch", "macro input", "functional", "mixed"]

# Buffer names the flow gives, and the step that gives each
PATTERNS = [
    (re.compile(r"^hold\d+$"), "hold<N>", "hold repair, at the tree stage and again in the ECO"),
    (re.compile(r"^rebuffer\d+$"), "rebuffer<N>", "setup repair's rebuffering"),
    (re.compile(r"^load_slew\d+$"), "load_slew<N>", "slew and load repair"),
    (re.compile(r"^input\d+$"), "input<N>", "input port buffers"),
    (re.compile(r"^output\d+$"), "output<N>", "output port buffers"),
    (re.compile(r"^clkbuf_"), "clkbuf_*", "clock tree"),
    (re.compile(r"^scan_(in|out)_buffer_\d+$"), "scan_in/out_buffer_<N>", "scan port buffers of the stitch"),
]


def log(text):
    print(f"[{time.monotonic() - STARTED:6.1f} s] {text}", flush=True)


def fail(text):
    log(f"error: {text}")
    print(f"HOLD CENSUS FAIL: {text}", flush=True)
    sys.exit(1)


class Cell:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.block = False
        self.pins = {}

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        return self.pins.get(re.sub(r"\[\d+\]$", "", pin))


def read_lefs(paths):
    files = []
    for path in paths:
        path = Path(path)
        if path.is_dir():
            files.extend(sorted(path.glob("*.lef")))
        elif path.is_file():
            files.append(path)
        else:
            fail(f"LEF {path} does not exist")
    cells = {}
    for path in files:
        cell = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell = cells.setdefault(words[1], Cell(words[1]))
                pin = None
            elif cell is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                cell.width, cell.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                cell.block = words[1] == "BLOCK"
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                bus = re.sub(r"\[\d+\]$", "", pin)
                cell.pins.setdefault(pin, None)
                cell.pins.setdefault(bus, None)
            elif words[0] == "DIRECTION" and pin is not None:
                cell.pins[pin] = words[1]
                cell.pins[re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = None
    return files, cells


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text(errors="replace")
        self.tokens = []
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def tokenize(self):
        at = 0
        tokens = []
        text = self.text
        while at < len(text):
            match = TOKEN.match(text, at)
            if not match:
                self.error(at, f"unexpected character {text[at]!r}")
            kind = match.lastgroup
            if kind != "space":
                value = match.group(kind)
                tokens.append((kind if kind != "escaped" else "name", value, at))
            at = match.end()
        self.tokens = tokens

    def error(self, offset, text):
        line = self.text.count("\n", 0, offset) + 1
        fail(f"{self.path} line {line}: {text}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            found = "the end of the file" if token[0] == "end" else repr(token[1])
            self.error(token[2], f"expected {value or kind}, found {found}")
        self.position += 1
        return token

    def parse(self):
        self.tokenize()
        modules = 0
        while self.peek()[0] != "end":
            self.take("module")
            modules += 1
            if modules > 1:
                self.error(self.peek()[2], "more than one module, the netlist is not flat")
            self.take(kind="name")
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.take()
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if not modules:
            fail(f"{self.path}: no module")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take(kind="number")[1])
        self.take(":")
        low = int(self.take(kind="number")[1])
        self.take("]")
        return high, low

    def statement(self):
        token = self.take()
        if token[1] in ("input", "output", "inout", "wire"):
            bits = self.range()
            while True:
                name = self.take(kind="name")[1]
                if bits:
                    self.widths[name] = bits
                if token[1] != "wire":
                    for bit in self.expand(name, bits):
                        self.ports[bit] = token[1]
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif token[1] == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                self.error(token[2], "assignment of unequal widths")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.aliases[target] = source
        elif token[0] == "name":
            cell = token[1]
            name = self.take(kind="name")[1]
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take(kind="name")[1]
                self.take("(")
                nets = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if name in self.instances:
                self.error(token[2], f"instance {name} given twice")
            self.instances[name] = (cell, pins)
        else:
            self.error(token[2], f"unexpected {token[1]!r}")

    def expand(self, name, bits):
        if not bits:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression())
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return nets
        if token[0] == "number":
            self.take()
            width = re.match(r"(\d+)'", token[1])
            return [None] * (int(width.group(1)) if width else 1)
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
                self.take("]")
                return self.expand(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.expand(name, self.widths.get(name))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = netlist.ports
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.drivers[net] = (None, port)
            elif direction == "output":
                self.loads[net].append((None, port))
        missing = Counter()
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                missing[cell_name] += 1
                continue
            pins = {pin: netlist.resolve(net) for pin, net in pins.items() if net is not None}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    fail(f"{name}: pin {pin} of {cell_name} has no direction in the LEFs")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers, {self.describe(self.drivers[net])} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        if missing:
            fail(f"cells not in the LEFs: {', '.join(f'{cell} ({count})' for cell, count in missing.most_common())}")

    def describe(self, end):
        name, pin = end
        return f"port {pin}" if name is None else f"{name}/{pin}"

    def cell(self, name):
        return self.instances[name][0]

    def output(self, name):
        cell, pins = self.instances[name]
        outputs = [net for pin, net in pins.items() if cell.direction(pin) == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def input(self, name):
        cell, pins = self.instances[name]
        inputs = [net for pin, net in pins.items() if cell.direction(pin) == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def repeater(self, name):
        return name is not None and REPEATER_CELL.match(self.cell(name).name) is not None

    def downstream(self, start):
        """Sinks beyond a cell's output, through buffers and inverters."""
        sinks = []
        seen = {start}
        queue = [self.output(start)]
        while queue:
            net = queue.pop()
            for name, pin in self.loads.get(net, []):
                if self.repeater(name):
                    if name not in seen:
                        seen.add(name)
                        queue.append(self.output(name))
                else:
                    sinks.append((name, pin))
        return sinks

    def trace_back(self, net, through_latches=False):
        """The cell or port behind a net, through buffers and inverters, and whether it is inverted."""
        inverted = False
        for _ in range(1000):
            end = self.drivers.get(net)
            if end is None:
                return None, inverted
            name, pin = end
            if name is None:
                return end, inverted
            cell = self.cell(name).name
            if REPEATER_CELL.match(cell):
                inverted ^= INVERTER_CELL.match(cell) is not None
                net = self.input(name)
            elif through_latches and LOCKUP_LATCH.match(cell):
                net = self.instances[name][1].get("D")
            else:
                return end, inverted
        return None, inverted


def unit_of(name):
    if name is None:
        return "ports"
    return name.split(".", 1)[0] if "." in name else "top"


class Census:
    def __init__(self, design, chains):
        self.design = design
        self.chains = chains
        self.mux_data = {}

    def scan_mux_data_pin(self, name):
        """The pin of an async flop's scan mux that takes the scan data: the partner of the pin on true scan_en."""
        if name not in self.mux_data:
            _, pins = self.design.instances[name]
            data = None
            for first, second in (("A1", "A2"), ("B1", "B2")):
                for enable, partner in ((first, second), (second, first)):
                    source, inverted = self.design.trace_back(pins.get(enable))
                    if source == (None, "scan_en") and not inverted:
                        data = partner
            self.mux_data[name] = data
        return self.mux_data[name]

    def sink_kind(self, name, pin):
        """Class and kind of one sink."""
        if name is None:
            if pin.startswith("scan_out["):
                return "stitch", "scan_out port"
            return "functional", "output port"
        cell = self.design.cell(name)
        if cell.block:
            return "macro input", "macro " + pin.split("[")[0]
        if SCAN_FLOP.match(cell.name) and pin == "SI":
            return "stitch", "scan flop SI"
        if LOCKUP_LATCH.match(cell.name) and pin == "D":
            return "stitch", "lockup latch D"
        if cell.name.startswith("AOI22") and name.endswith(".u_scan_mux"):
            data = self.scan_mux_data_pin(name)
            if data is None:
                fail(f"{name}: no pin of the scan mux is on scan_en")
            if pin == data:
                return "stitch", "async flop scan mux"
            return "functional", "async flop data mux"
        if FLOP_CELL.match(cell.name):
            return "functional", f"flop {pin}"
        return "functional", "logic input"

    def scan_cell_behind(self, name, pin):
        """The chain cell whose scan input a stitch sink feeds."""
        cell = self.design.cell(name) if name is not None else None
        if cell is not None and LOCKUP_LATCH.match(cell.name):
            sinks = self.design.downstream(name)
            for sink in sinks:
                if sink[0] is not None and self.sink_kind(*sink)[0] == "stitch":
                    return self.scan_cell_behind(*sink)
            return None
        if cell is not None and name.endswith(".u_scan_mux"):
            return name[: -len("u_scan_mux")] + "u_flop"
        return name

    def leaf(self, flop):
        if flop is None or flop not in self.design.instances:
            return None
        return self.design.instances[flop][1].get("CLK")

    def link(self, buffer, sinks):
        """The chain cells a stitch buffer shifts from and into, and the map's entry of the latter."""
        source, _ = self.design.trace_back(self.design.input(buffer), through_latches=True)
        origin = None if source is None else source[0] if source[0] is not None else source[1]
        destinations = sorted(filter(None, {self.scan_cell_behind(*sink) for sink in sinks}))
        destination = destinations[0] if destinations else None
        return origin, destination, self.chains.get(destination)


class Cones:
    """Launch and capture clock branches around the hold buffers."""

    def __init__(self, design):
        self.design = design
        self.branches = {}
        self.backward = {}
        self.forward = {}

    def sequential(self, name):
        cell = self.design.cell(name)
        return cell.block or FLOP_CELL.match(cell.name) is not None or CLOCK_GATE.match(cell.name) is not None

    def clock_network(self, name):
        return name.rsplit(".", 1)[-1].startswith("clkbuf_") or CLOCK_MUX.search(name) is not None

    def clock_pin(self, name, pin):
        """The clock pin that a data pin of a register or macro is timed by."""
        cell = self.design.cell(name)
        if not cell.block:
            return "CLK"
        if "clk" in cell.pins:
            return "clk"
        # Two-port files time their read pins on rclk and their write pins on wclk
        clock = {"r": "rclk", "w": "wclk"}.get(pin[:1])
        if clock is None or clock not in cell.pins:
            fail(f"{name}/{pin}: no clock pin of {cell.name} times it")
        return clock

    def branch(self, name, clock):
        """The gate, mux or port that starts the top-level branch of a clock pin. Bank and macro
        gates are passed on to the gate above them: the topmost gate starts the branch."""
        key = (name, clock)
        if key in self.branches:
            return self.branches[key]
        net = self.design.instances[name][1].get(clock)
        if net is None:
            fail(f"clock pin {name}/{clock} is not connected, its branch can't be traced")
        inverted = False
        root = None
        gate = None
        for _ in range(1000):
            driver = self.design.drivers.get(net)
            if driver is None:
                fail(f"clock pin {name}/{clock} traces back to net {net}, which has no driver, "
                     "so its branch can't be traced")
            source, pin = driver
            cell = None if source is None else self.design.cell(source).name
            if gate is not None and not (CLOCK_GATE.match(cell or "") or REPEATER_CELL.match(cell or "")):
                root = gate
                break
            if source is None:
                root = f"{pin} port"
                break
            if CLOCK_GATE.match(cell):
                gate = (re.sub(r"\.u_icg$", "", source), inverted)
                net = self.design.instances[source][1].get("CLK")
                if net is None:
                    fail(f"clock pin {name}/{clock} passes the clock gate {source}, whose clock input is not "
                         "connected, so its branch can't be traced")
                continue
            if CLOCK_MUX.search(source):
                root = source.rsplit(".", 1)[0]
                break
            if gate is not None:
                net = self.design.input(source)
                continue
            if INVERTER_CELL.match(cell):
                inverted = not inverted
            elif not (BUFFER_CELL.match(cell) and source.rsplit(".", 1)[-1].startswith("clkbuf_")):
                fail(f"clock pin {name}/{clock} traces back to {source} ({cell}), which is no clock buffer, "
                     "inverter, clock gate, clock mux or port, so its branch can't be traced")
            net = self.design.input(source)
        if root is None:
            fail(f"clock pin {name}/{clock}: no branch root within 1000 cells")
        if gate is not None:
            root, inverted = gate
        self.branches[key] = f"{root} inverted" if inverted else root
        return self.branches[key]

    def launch(self, net):
        """Labels at a net's driver and the nets to follow further back."""
        driver = self.design.drivers.get(net)
        if driver is None:
            fail(f"net {net} in a launch cone has no driver")
        name, pin = driver
        if name is None:
            return {"port " + pin.split("[")[0]}, []
        cell, pins = self.design.instances[name]
        if self.clock_network(name) or CLOCK_GATE.match(cell.name):
            return {"clock network"}, []
        if self.sequential(name):
            return {self.branch(name, self.clock_pin(name, pin))}, []
        if TIE_CELL.match(cell.name):
            return set(), []
        return set(), [net for pin, net in pins.items() if cell.direction(pin) == "INPUT"]

    def capture(self, net):
        """Labels at a net's loads and the nets to follow further on."""
        labels = set()
        nexts = []
        for name, pin in self.design.loads.get(net, []):
            if name is None:
                labels.add("port " + pin.split("[")[0])
                continue
            cell, pins = self.design.instances[name]
            if self.clock_network(name):
                labels.add("clock network")
            elif self.sequential(name):
                clock = self.clock_pin(name, pin)
                labels.add("clock network" if pin == clock else self.branch(name, clock))
            else:
                nexts.extend(net for pin, net in pins.items() if cell.direction(pin) == "OUTPUT")
        return labels, nexts

    def reach(self, start, memo, step):
        """Every label in the cone of a net, kept for each net on the way."""
        state = {}
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net not in state:
                state[net] = step(net)
                for following in state[net][1]:
                    if following not in memo:
                        if following in state:
                            fail(f"combinational loop through net {following}")
                        stack.append(following)
                continue
            labels, following = state.pop(net)
            memo[net] = frozenset(labels.union(*(memo[other] for other in following)))
            stack.pop()
        return memo[start]

    def around(self, buffer):
        """Launch labels behind a buffer and capture labels beyond it."""
        launches = self.reach(self.design.input(buffer), self.backward, self.launch)
        captures = set()
        cell, pins = self.design.instances[buffer]
        for pin, net in pins.items():
            if cell.direction(pin) == "OUTPUT":
                captures |= self.reach(net, self.forward, self.capture)
        return launches, frozenset(captures)


def read_chain_map(path):
    path = Path(path)
    if not path.is_file():
        fail(f"chain map {path} does not exist")
    wanted = ["chain", "position", "instance", "scan_in_pin", "inverting", "lockup"]
    rows = []
    with path.open() as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != wanted:
            fail(f"{path}: header {header}, expected {wanted}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(wanted) or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path} line {number}: not a chain map row")
            rows.append((int(fields[0]), int(fields[1]), fields[2].replace("\\", ""), int(fields[5])))
    chains = {}
    previous = {}
    for chain, position, name, lockup in sorted(rows):
        chains[name] = {"chain": chain, "position": position, "lockup": lockup,
                        "previous": previous.get(chain, f"scan_in[{chain}]")}
        previous[chain] = name
    if not chains:
        fail(f"{path}: no chain cells")
    return chains


CLOCK_LINE = re.compile(r"^CLOCK (\S+) (\S+) (\S+) registers (\d+) insertion ([-\d.]+) to ([-\d.]+) "
                        r"mean ([-\d.]+) skew ([-\d.]+) ps$")
BRANCH_LINE = re.compile(r"^BRANCH (\S+) (\S+) (\S+) (\S+) registers (\d+) insertion ([-\d.]+) to ([-\d.]+) "
                         r"mean ([-\d.]+) ps$")


def read_clock_log(path, branches):
    """Insertion figures of a clock check log, and its lines that name a branch."""
    path = Path(path)
    clocks = []
    named = []
    by_branch = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("CLOCK"):
            match = CLOCK_LINE.match(line)
            if not match:
                fail(f"{path} line {number}: not a clock insertion line: {line}")
            clocks.append(match.groups())
        elif line.startswith("BRANCH"):
            match = BRANCH_LINE.match(line)
            if not match:
                fail(f"{path} line {number}: not a branch insertion line: {line}")
            branch = re.sub(r"\.u_(icg|mux)$", "", match.group(4))
            by_branch[branch] = (match.group(3), int(match.group(5)), *(float(value) for value in match.groups()[5:]))
        elif "insertion" in line and any(re.search(rf"\b{re.escape(branch)}\b", line) for branch in branches):
            named.append((number, line))
    if not clocks:
        fail(f"{path}: no CLOCK line")
    return clocks, named, by_branch


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(value).ljust(width) if i == 0 else str(value).rjust(width)
                    for i, (value, width) in enumerate(zip(header, widths))))
    print(line)
    for row in rows:
        print("  ".join(str(value).ljust(width) if i == 0 else str(value).rjust(width)
                        for i, (value, width) in enumerate(zip(row, widths))))
    print(line)


def short(cell):
    return cell.replace("_ASAP7_75t_", "_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat Verilog of the final layout")
    parser.add_argument("--map", required=True, help="scan chain map (scan_chains.tsv)")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files or folders of them")
    parser.add_argument("--clocks", help="clock check log of the functional mode at the fast corner")
    arguments = parser.parse_args()
    if arguments.clocks is not None and not Path(arguments.clocks).is_file():
        fail(f"clock log {arguments.clocks} does not exist")

    # Read the cells, the netlist and the chain map
    files, cells = read_lefs(arguments.lef)
    if not cells:
        fail("no cell in the LEFs")
    log(f"LEFs: {len(cells)} cells from {len(files)} files")
    if not Path(arguments.netlist).is_file():
        fail(f"netlist {arguments.netlist} does not exist")
    netlist = Netlist(arguments.netlist)
    netlist.parse()
    if not netlist.instances:
        fail(f"{arguments.netlist}: no instance")
    design = Design(netlist, cells)
    log(f"netlist {arguments.netlist}: {len(design.instances)} instances, {len(design.drivers)} driven nets, "
        f"{len(netlist.ports)} port bits")
    chains = read_chain_map(arguments.map)
    log(f"chain map {arguments.map}: {len(chains)} cells")
    missing = [name for name in chains if name not in design.instances]
    if missing:
        fail(f"{len(missing)} cells of the chain map are not in the netlist, first {missing[0]}")

    # Sort the buffers by name pattern
    patterns = Counter()
    holds = []
    for name, (cell, _) in sorted(design.instances.items()):
        if not BUFFER_CELL.match(cell.name):
            continue
        leaf_name = name.rsplit(".", 1)[-1]
        label, reason = "other", "no repair names it"
        for pattern, pattern_label, pattern_reason in PATTERNS:
            if pattern.match(leaf_name):
                label, reason = pattern_label, pattern_reason
                break
        taken = HOLD_NAME.search(name) is not None or DELAY_CELL.match(cell.name) is not None
        patterns[(label, short(cell.name), "yes" if taken else "no", reason)] += 1
        if taken:
            holds.append(name)
    for name, (cell, _) in design.instances.items():
        if HOLD_NAME.search(name) and not REPEATER_CELL.match(cell.name):
            fail(f"{name} is named as a hold buffer but is a {cell.name}")
    table("Buffers and delay cells by name pattern", ["pattern", "cell", "count", "hold", "made by"],
          [[*key[:2], count, *key[2:]] for key, count in sorted(patterns.items())])
    if not holds:
        fail("no hold buffer in the netlist (no hold<N> name, no HB cell)")
    log(f"{len(holds)} hold buffers and delay cells taken")

    # Split the hold names into the blocks of the repair counter, which
    # every repair shares: a name of another repair between two hold
    # numbers marks a later stage
    others = sorted(int(match.group(2)) for match in map(COUNTER_NAME.match, design.instances)
                    if match and match.group(1) != "hold")
    numbers = sorted((int(re.search(r"\d+$", name).group()), name) for name in holds if HOLD_NAME.search(name))
    blocks = []
    for number, name in numbers:
        if blocks:
            last = blocks[-1][-1][0]
            low = next((other for other in others if last < other < number), None)
            if low is None:
                blocks[-1].append((number, name))
                continue
        blocks.append([(number, name)])
    rows = []
    for index, block in enumerate(blocks, 1):
        kinds = Counter(short(design.cell(name).name) for _, name in block)
        rows.append([f"{index}", f"hold{block[0][0]} to hold{block[-1][0]}", len(block),
                     ", ".join(f"{cell} {count}" for cell, count in kinds.most_common())])
    table("Hold names by block of the repair counter (block 1 first in the flow)",
          ["block", "names", "count", "cells"], rows)

    # Class every hold buffer by the sinks beyond it
    census = Census(design, chains)
    results = {}
    for name in holds:
        sinks = design.downstream(name)
        if not sinks:
            fail(f"{name} drives nothing")
        kinds = [census.sink_kind(*sink) for sink in sinks]
        classes = sorted({kind[0] for kind in kinds}, key=CLASSES.index)
        klass = classes[0] if len(classes) == 1 else "mixed"
        if "." in name:
            unit = unit_of(name)
        else:
            units = set()
            for sink, kind in zip(sinks, kinds):
                target = census.scan_cell_behind(*sink) if kind[0] == "stitch" and sink[0] is not None else sink[0]
                units.add(unit_of(target))
            unit = " + ".join(sorted(units)) if len(units) <= 3 else f"{len(units)} units"
        results[name] = {"class": klass, "classes": classes, "kinds": Counter(kind[1] for kind in kinds),
                         "unit": unit, "sinks": sinks}
    log(f"classed {len(results)} hold buffers by their sinks")

    def area(names):
        return sum(design.cell(name).width * design.cell(name).height for name in names)

    # Give HB3xp67 and HB4xp67 columns of their own only where the hold pass used them
    delays = ["HB1xp67", "HB2xp67"]
    delays += [cell for cell in ("HB3xp67", "HB4xp67")
               if any(design.cell(name).name.startswith(cell + "_") for name in holds)]

    def row(label, names):
        cells_used = Counter(design.cell(name).name.split("_")[0] for name in names)
        return ([label, len(names)] + [cells_used[cell] for cell in delays]
                + [len(names) - sum(cells_used[cell] for cell in delays), f"{area(names):.3f}"])

    header = ["class", "count"] + delays + ["other cells", "area um2"]
    by_class = defaultdict(list)
    for name, result in results.items():
        by_class[result["class"]].append(name)
    rows = [row(klass, by_class[klass]) for klass in CLASSES]
    rows.append(row("all", list(results)))
    table("Hold buffers by class", header, rows)

    others_used = Counter(short(design.cell(name).name) for name in results
                          if not DELAY_CELL.match(design.cell(name).name))
    if others_used:
        print("Other cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(others_used.items())))
    mixes = Counter(" + ".join(result["classes"]) for result in results.values() if result["class"] == "mixed")
    if mixes:
        print("Mixed: " + ", ".join(f"{mix} {count}" for mix, count in mixes.most_common()))
    kinds = Counter()
    for result in results.values():
        for kind in result["kinds"]:
            kinds[(result["class"], kind)] += 1
    table("Hold buffers by the kind of sink they reach (a buffer counts once for each kind)",
          ["class", "sink", "buffers"], [[klass, kind, count] for (klass, kind), count in
                                         sorted(kinds.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1]))])

    # Count by unit
    units = defaultdict(lambda: defaultdict(list))
    for name, result in results.items():
        units[result["unit"]][result["class"]].append(name)
    rows = []
    for unit in sorted(units, key=lambda unit: -sum(len(names) for names in units[unit].values())):
        every = [name for names in units[unit].values() for name in names]
        rows.append([unit, len(every)] + [len(units[unit][klass]) for klass in CLASSES] + [f"{area(every):.3f}"])
    table("Hold buffers by unit (of the buffer's name, else of its sinks)",
          ["unit", "count"] + CLASSES + ["area um2"], rows)

    # Count the macro input buffers by macro, and by whether a macro gate
    # clocks the pins they reach
    cones = Cones(design)
    macros = {name: cell for name, (cell, _) in design.instances.items() if cell.block}
    gates = {}
    for macro, cell in macros.items():
        for pin in ("clk", "wclk", "rclk"):
            net = design.instances[macro][1].get(pin) if pin in cell.pins else None
            driver = design.drivers.get(net) if net is not None else None
            if driver is not None and driver[0] is not None and CLOCK_GATE.match(design.cell(driver[0]).name):
                gates[(macro, pin)] = driver[0]
    reached = defaultdict(set)
    gated_buffers = defaultdict(set)
    for name in by_class["macro input"]:
        for sink, pin in results[name]["sinks"]:
            if sink in macros:
                reached[sink].add(name)
                if (sink, cones.clock_pin(sink, pin)) in gates:
                    gated_buffers[sink].add(name)
    rows = []
    for macro in sorted(macros):
        pins = [pin for pin in ("clk", "wclk", "rclk") if pin in macros[macro].pins]
        clocks = ", ".join(f"{pin} {'gated' if (macro, pin) in gates else 'ungated'}" for pin in pins)
        rows.append([macro, short(macros[macro].name), clocks, len(reached[macro]), len(gated_buffers[macro]),
                     f"{area(list(reached[macro])):.3f}"])
    table("Macro input hold buffers by macro, with the gating of its clock pins (a buffer counts once for "
          "each macro it reaches)", ["macro", "cell", "clock pins", "buffers", "at gated pins", "area um2"], rows)
    behind = set().union(*gated_buffers.values()) if gated_buffers else set()
    print(f"Macro input hold buffers: {len(behind)} of {len(by_class['macro input'])} reach pins whose clock "
          f"passes a macro gate; {len(gates)} macro clock pins are gated")

    # Measure the runs of hold buffers, one feeding the next
    fed_by_hold = {name for name in results if design.drivers.get(design.input(name), (None,))[0] in results}
    runs = Counter()
    for name in results:
        if name in fed_by_hold:
            continue
        length = 1
        current = name
        while True:
            nexts = [load for load, _ in design.loads.get(design.output(current), []) if load in results]
            if len(nexts) != 1:
                break
            current = nexts[0]
            length += 1
        runs[length] += 1
    table("Runs of hold buffers, each feeding the next", ["buffers in the run", "runs"],
          [[length, count] for length, count in sorted(runs.items())])

    # Sort the stitches by the leaves of their links
    def relation(source, destination, lockup):
        if source.startswith("scan_in["):
            return "from a scan_in port"
        if census.leaf(source) == census.leaf(destination):
            return "same leaf"
        return "other leaf, branch change (lockup=1)" if lockup else "other leaf, same branch"

    stitches = by_class["stitch"]
    buffers = Counter()
    buffered = defaultdict(set)
    disagreements = []
    for name in stitches:
        source, destination, entry = census.link(name, results[name]["sinks"])
        if entry is None:
            buffers["not traced"] += 1
            continue
        if entry["previous"] != source:
            disagreements.append(f"{name}: from {source} into {destination}, the map gives {entry['previous']}")
        kind = relation(entry["previous"], destination, entry["lockup"])
        buffers[kind] += 1
        buffered[kind].add(destination)
    links = Counter(relation(entry["previous"], name, entry["lockup"]) for name, entry in chains.items())
    order = ["same leaf", "other leaf, same branch", "other leaf, branch change (lockup=1)",
             "from a scan_in port", "not traced"]
    table("Stitch hold buffers by the clock leaves of the chain link they sit on",
          ["link", "links in the map", "links with hold buffers", "hold buffers"],
          [[kind, links[kind], len(buffered[kind]), buffers[kind]] for kind in order])
    across = buffers["other leaf, same branch"] + buffers["other leaf, branch change (lockup=1)"]
    print(f"Stitch buffers on links between different leaves: {across} of {len(stitches)}, "
          f"{buffers['other leaf, branch change (lockup=1)']} of them across a branch change")
    if disagreements:
        print(f"Links where the netlist's source differs from the chain map: {len(disagreements)}, "
              f"first {disagreements[0]}")
    if buffers["not traced"]:
        print(f"Stitch buffers whose link was not traced: {buffers['not traced']}")

    # Compare with the standard cell area
    standard = [name for name, (cell, _) in design.instances.items() if not cell.block]
    total = area(standard)
    hold_area = area(list(results))
    print()
    print(f"Hold buffers: {len(results)} cells, {hold_area:.3f} um2 of {total:.3f} um2 of standard cells "
          f"({100.0 * hold_area / total:.2f}%)")

    # Trace the launch and capture branches of the functional buffers
    traced = {}
    for klass in ("functional", "mixed"):
        for name in by_class[klass]:
            traced[name] = cones.around(name)
    log(f"traced the launch and capture branches of {len(traced)} functional and mixed hold buffers, "
        f"{len(set(cones.branches.values()))} branches at {len(cones.branches)} clock pins")

    def clocked(label):
        return not label.startswith("port ") and label != "clock network"

    def side(label, direction):
        return f"{direction} ports" if label.startswith("port ") else label

    rows = []
    shares = []
    for klass in ("functional", "mixed"):
        pairs = defaultdict(set)
        same = Counter()
        verdicts = defaultdict(list)
        for name in by_class[klass]:
            launches, captures = traced[name]
            if not launches or not captures:
                fail(f"{name}: no {'launching' if not launches else 'capturing'} element in its cone")
            for launch in {side(label, "input") for label in launches}:
                for capture in {side(label, "output") for label in captures}:
                    if launch == capture and clocked(launch):
                        pairs[("same branch", "")].add(name)
                        same[launch] += 1
                    else:
                        pairs[(launch, capture)].add(name)
            registers = [(launch, capture) for launch in launches for capture in captures
                         if clocked(launch) and clocked(capture)]
            across = any(launch != capture for launch, capture in registers)
            within = any(launch == capture for launch, capture in registers)
            verdicts["across only" if across and not within else "both" if across else
                     "same only" if within else "ports only"].append(name)
        order = sorted(pairs, key=lambda pair: (pair[0] != "same branch", -len(pairs[pair]), pair))
        rows.extend([klass, launch, capture, len(pairs[pair]), f"{area(list(pairs[pair])):.3f}"]
                    for pair in order for launch, capture in [pair])
        if klass == "functional":
            cross_pairs = [(launch, capture, len(pairs[(launch, capture)])) for launch, capture in order
                           if launch != "same branch"]
        shares.append((klass, verdicts, same))
    table("Functional and mixed hold buffers by the clock branches they join (a buffer counts once "
          "under every pair of launch and capture branch that its cones reach)",
          ["class", "launch branch", "capture branch", "buffers", "area um2"], rows)
    for klass, verdicts, same in shares:
        count = sum(len(names) for names in verdicts.values())
        across = verdicts["across only"] + verdicts["both"]
        print(f"{klass.capitalize()}, share across branches: {len(across)} of {count} buffers "
              f"({100.0 * len(across) / max(count, 1):.1f}%, {area(across):.3f} um2) join registers of "
              f"different branches, {len(verdicts['across only'])} of them ({area(verdicts['across only']):.3f} um2) "
              f"join no two registers of one branch; {len(verdicts['same only'])} ({area(verdicts['same only']):.3f} um2) "
              f"join registers of one branch only, {len(verdicts['ports only'])} "
              f"({area(verdicts['ports only']):.3f} um2) a port and registers only")
        if same:
            print(f"{klass.capitalize()}, same branch by branch: "
                  + ", ".join(f"{branch} {number}" for branch, number in same.most_common()))
    ports = Counter()
    for launches, captures in traced.values():
        for label in launches | captures:
            if label.startswith("port "):
                ports[label[5:]] += 1
    if ports:
        print("Ports in the cones (buffers): " + ", ".join(f"{port} {count}" for port, count in ports.most_common()))
    print("Branches of the registers and macros reached: "
          + ", ".join(f"{branch} {count}" for branch, count in Counter(cones.branches.values()).most_common()))

    # Report the insertion delays that the clock check gives
    if arguments.clocks is None:
        print("Insertion delay per branch: no clock check log given (--clocks), so none is printed")
    else:
        branches = {re.sub(r" inverted$", "", branch) for branch in cones.branches.values()}
        clocks, named, by_branch = read_clock_log(arguments.clocks, branches)
        for mode, corner, clock, registers, low, high, mean, skew in clocks:
            if corner != "fast":
                fail(f"{arguments.clocks}: clock {clock} is reported at the {corner} corner, not the fast one")
            print(f"Insertion delay of clock {clock} ({mode}, fast corner, {arguments.clocks}): {low} to {high} ps, "
                  f"mean {mean} ps, skew {skew} ps over {registers} registers")
        if by_branch:
            table(f"Insertion delay by branch ({arguments.clocks})",
                  ["branch", "clock", "registers", "earliest ps", "latest ps", "mean ps"],
                  [[branch, clock, registers, f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}"]
                   for branch, (clock, registers, low, high, mean) in sorted(by_branch.items())])
            rows = []
            for launch, capture, count in cross_pairs:
                ends = [re.sub(r" inverted$", "", side) for side in (launch, capture)]
                if all(end in by_branch for end in ends):
                    later = by_branch[ends[1]][4] - by_branch[ends[0]][4]
                    rows.append([launch, capture, count, f"{later:+.1f}"])
            table("Functional hold buffers across branches, with the capture branch's mean insertion less the "
                  "launch branch's (a positive figure takes hold margin)",
                  ["launch branch", "capture branch", "buffers", "capture - launch ps"], rows)
            log("hold census done")
            return
        if named:
            # Show lines that give insertion by branch and stop, because the census has no format for them
            for number, line in named:
                print(f"{arguments.clocks} line {number}: {line}")
            fail(f"{arguments.clocks}: insertion by branch in a format the census can't read, "
                 f"first on line {named[0][0]}")
        print(f"Insertion delay per branch: not given by {arguments.clocks}, which reports each clock as a whole "
              "over all its branches, so no figure per branch is printed")
    log("hold census done")


if __name__ == "__main__":
    main()

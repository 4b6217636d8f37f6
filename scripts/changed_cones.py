#!/usr/bin/env python3
"""List the registers whose next-state logic differs between two netlists."""

import argparse
import gzip
import random
import re
import sys

from eco_target import Netlist, liberty_outputs

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
WIDTH = 64


def liberty_functions(paths):
    """Output pin functions of every cell, in the Liberty syntax."""
    functions = {}
    for path in paths:
        handle = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        cell = pin = None
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


class Evaluator:
    """Bit-parallel values of a netlist's nets from values of its sources."""

    def __init__(self, path, outputs, functions):
        self.netlist = Netlist(path)
        self.outputs = outputs
        self.driver = self.netlist.drivers(outputs)
        self.functions = functions
        self.compiled = {}

    def source(self, net):
        """Name of what drives a net when that is not a logic gate, or None."""
        driver = self.driver.get(net)
        if driver is None:
            return "port " + net
        name, pin = driver
        master = self.netlist.cells[name][0]
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        if master.startswith(SEQUENTIAL):
            return ("register " if pin != "QN" else "register_n ") + name.split("$", 1)[0]
        if master not in self.functions or pin not in self.functions[master]:
            return f"cell {name}/{pin}"
        return None

    def value(self, net, sources, memo, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            kind = self.source(current)
            if kind is not None:
                if kind == "one":
                    memo[current] = mask
                elif kind == "zero":
                    memo[current] = 0
                elif kind.startswith("register_n "):
                    memo[current] = ~sources(kind.replace("register_n ", "register ", 1)) & mask
                else:
                    memo[current] = sources(kind)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.netlist.cells[name]
            text = self.functions[master][pin]
            inputs = {p: n for p, n in connections.items()
                      if n is not None and p not in self.outputs.get(master, ()) and re.search(rf"\b{p}\b", text)}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(text)
            v = {p: memo[n] for p, n in inputs.items()}
            memo[current] = eval(self.compiled[key]) & mask
            stack.pop()
        return memo[net]


def registers(evaluator, units):
    """Data input net of every register of the units, by register name."""
    found = {}
    for name, (master, connections) in evaluator.netlist.cells.items():
        if not master.startswith(("DFF", "SDF")):
            continue
        base = name.split("$", 1)[0]
        if units and not any(base.startswith(unit + ".") for unit in units):
            continue
        found[base] = connections.get("D")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist before the change")
    parser.add_argument("new", help="netlist after it")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", default=[], help="instances whose registers are compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", nargs="+", default=[],
                        help="registers that must be the changed ones, * as wildcard; fail otherwise")
    parser.add_argument("--words", type=int, default=1024, help="random samples, in words of 64")
    args = parser.parse_args()

    print("changed_cones: reading the Liberty functions", flush=True)
    functions = liberty_functions(args.liberty)
    outputs = liberty_outputs(args.liberty)
    print(f"changed_cones: reading {args.old} and {args.new}", flush=True)
    old = Evaluator(args.old, outputs, functions)
    new = Evaluator(args.new, outputs, functions)
    old_registers = registers(old, args.units)
    new_registers = registers(new, args.units)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    common = sorted(set(old_registers) & set(new_registers))
    print(f"changed_cones: {len(common)} registers in both, {len(added)} only in the new netlist, "
          f"{len(removed)} only in the old", flush=True)

    # Drive both netlists from the same random values of every register,
    # port and macro output, and compare each register's data input
    mask = (1 << WIDTH) - 1
    generator = random.Random(args.seed)
    differing = {}
    unknown = set()
    for word in range(args.words):
        values = {}

        def sources(name):
            if name.startswith("cell "):
                unknown.add(name)
            if name not in values:
                values[name] = generator.getrandbits(WIDTH)
            return values[name]

        old_memo = {}
        new_memo = {}
        for register in common:
            if old_registers[register] is None or new_registers[register] is None:
                differing.setdefault(register, "data input not connected")
                continue
            before = old.value(old_registers[register], sources, old_memo, mask)
            after = new.value(new_registers[register], sources, new_memo, mask)
            if before != after and register not in differing:
                differing[register] = f"differs in {bin(before ^ after).count('1')} of {WIDTH} samples of word {word}"

    if unknown:
        print(f"changed_cones: {len(unknown)} outputs of cells without a Liberty function taken as free, "
              f"such as {sorted(unknown)[0]}")
    for register in added:
        print(f"CHANGED new register {register}")
    for register in removed:
        print(f"CHANGED removed register {register}")
    for register in sorted(differing):
        print(f"CHANGED next state of {register}: {differing[register]}")
    print(f"changed_cones: {len(differing)} of {len(common)} registers differ over {args.words * WIDTH} random samples, "
          f"{len(added)} new, {len(removed)} removed")
    if not args.expect:
        return 0

    # Compare the registers found with the ones that the change should touch
    rules = [(text, re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")) for text in args.expect]
    found = sorted(set(differing) | set(added) | set(removed))
    failures = 0
    for register in found:
        if not any(rule.match(register) for _, rule in rules):
            print(f"FAIL changed cones: {register} changed, and no expected name covers it")
            failures += 1
    for text, rule in rules:
        if not any(rule.match(register) for register in found):
            print(f"FAIL changed cones: nothing found for {text}")
            failures += 1
    verdict = "FAIL" if failures else "PASS"
    print(f"Changed cone check: {verdict}, {len(found)} registers found against {len(rules)} expected names")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

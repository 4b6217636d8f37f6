#!/usr/bin/env python3
"""Power split of a release's sign-off power report, and the saving of clock gates.

Seen to fail (exit 1) on a copy of the instance table with one macro's row
removed, on an access table without the pin u_cand_neg.u_macro/wclk, and on a
report whose power check had no total item (make power-split-bad); for release
1.5 also on a gate table without the answer gate, a baseline instance table
without a renamed register and a gating log without the FFT branch gate's cell.
"""

import argparse
import csv
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

STARTED = time.monotonic()

MACRO_CELL = re.compile(r"^fake(ram|regfile)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
LATCH_CELL = re.compile(r"^(DHL|DLL)")
HOLD_NAME = re.compile(r"^hold\d+$")
MACRO_BUFFER = re.compile(r"^clkbuf_macro_(.+)_(clk|wclk|rclk)$")
MACRO_GATE_CELL = re.compile(r"^ICGx8DC")
FLOP_SUFFIX = re.compile(r"\$.*$")
CLOCK_PORTS = ["clk", "tap_tck"]
CLOCK_PINS = {"clk", "wclk", "rclk", "CLK"}
PASS_THROUGH = {"BUF": "Y", "INV": "Y", "CKINV": "Y", "HB": "Y", "ICG": "GCLK", "AO22": "Y"}
MACRO_PORTS = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
CLASSES = ["macro clock pins", "macro other pins", "macro leakage", "clock network", "registers",
           "hold buffers", "other logic", "cell leakage"]
NETWORK_PARTS = ["tree buffers and inverters", "macro pin buffers", "macro gates", "bank gates", "branch gates",
                 "clock mux"]
GATED_PARTS = {"macro gates", "bank gates"}

# Registers that release 1.5's power patch renamed, with their names in
# release 1.4's netlist; the high words moved to bits 32 to 63
RENAMED = [
    (re.compile(r"^u_spec_writer\.(pos|neg)_low\[(\d+)\]$"), lambda m: f"u_spec_writer.spec_wr_{m[1]}_word[{m[2]}]"),
    (re.compile(r"^u_spec_writer\.(pos|neg)_high\[(\d+)\]$"),
     lambda m: f"u_spec_writer.spec_wr_{m[1]}_word[{int(m[2]) + 32}]"),
    (re.compile(r"^(u_fft\.u_stage\d+)\.wdata_low\[(\d+)\]$"), lambda m: f"{m[1]}.ram_wdata[{m[2]}]"),
    (re.compile(r"^(u_fft\.u_stage\d+)\.wdata_high\[(\d+)\]$"), lambda m: f"{m[1]}.ram_wdata[{int(m[2]) + 32}]"),
    (re.compile(r"^u_backend\.g_coef\[(\d+)\]\.wdata(\[\d+\])$"), lambda m: f"u_backend.coef_wdata[{m[1]}]{m[2]}"),
    (re.compile(r"^(u_backend\.u_cand_writer)\.g_half\[(\d+)\]\.(bin|log|slot)_q(\[\d+\]\[\d+\])$"),
     lambda m: f"{m[1]}.kept_{m[3]}[{m[2]}]{m[4]}"),
    (re.compile(r"^(u_backend\.u_cand_writer)\.g_port\[(\d+)\]\.(addr|data|full)_q(\[\d+\])?$"),
     lambda m: f"{m[1]}.write_{m[3]}[{m[2]}]{m[4] or ''}"),
]


def log(text):
    print(f"[{time.monotonic() - STARTED:6.1f} s] {text}", flush=True)


def fail(text):
    log(f"error: {text}")
    print(f"POWER SPLIT FAIL: {text}", flush=True)
    sys.exit(1)


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        check = report["checks"]["power"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: no power check ({error})")
    figures = {name: entry.get("value") for name, entry in check.get("figures", {}).items()}
    for name in ["power_mw", "macro_power_mw", "leakage_power_mw", "workload_ns"]:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: power check has no figure {name}")
    totals = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    if not totals:
        fail(f"{path}: power check has no total item")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", totals[0])
    if not match:
        fail(f"{path}: can't read the total item: {totals[0]}")
    figures["workload"] = match.group(1).rstrip(",")
    figures["corner"] = match.group(3)
    log(f"report {path}: {figures['power_mw']:.3f} mW on {figures['workload']} at {figures['corner']}, "
        f"{figures['workload_ns']} ns")
    return figures


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path} line {number}: can't read {line.strip()}")
    log(f"instance table {path}: {len(rows)} instances")
    return rows


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instance cells and single-bit pin connections of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    sinks = defaultdict(list)
    drivers = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
    for chunk in text.split(";"):
        match = statement.match(chunk)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name = match.group(1), clean(match.group(2))
        cells[name] = cell
        for pin, net in connection.findall(match.group(3)):
            if not net:
                continue
            net = clean(net)
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"):
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    if not cells:
        fail(f"{path}: no instances")
    log(f"netlist {path}: {len(cells)} instances, {len(sinks)} nets with sinks")
    return cells, sinks, drivers


def clock_network(cells, sinks):
    """Cells between the clock ports and the clock pins of registers and
    macros, the branch (port, branch gate or clock mux) of each clock pin, and
    the bank or macro gate that each pin and cell sits behind."""
    network = set()
    branch_of = {}
    behind = {}
    gates = set()
    pending = [(port, port, None) for port in CLOCK_PORTS if port in sinks]
    if not pending:
        fail("no clock port drives anything")
    seen = {net for net, _, _ in pending}
    while pending:
        net, branch, gate = pending.pop()
        for name, pin in sinks[net]:
            cell = cells[name]
            if MACRO_CELL.match(cell) or REGISTER_CELL.match(cell):
                if pin not in CLOCK_PINS:
                    fail(f"clock net {net} reaches {name}/{pin} ({cell}), which is not a clock pin")
                branch_of[f"{name}/{pin}"] = branch
                if gate is not None:
                    if bool(MACRO_CELL.match(cell)) != bool(MACRO_GATE_CELL.match(cells[gate])):
                        fail(f"clock gate {gate} ({cells[gate]}) reaches {name}/{pin} ({cell})")
                    behind[f"{name}/{pin}"] = gate
                continue
            kind = next((prefix for prefix in PASS_THROUGH if cell.startswith(prefix)), None)
            if kind is None:
                fail(f"clock net {net} reaches {name}/{pin} ({cell}), which is not a clock cell")
            if kind == "ICG" and pin != "CLK":
                fail(f"clock net {net} reaches the enable {name}/{pin}")
            network.add(name)
            if gate is not None:
                behind[name] = gate

            # A gate below a branch gate clocks one bank or macro pin, and
            # its pins keep the branch above it
            below, below_gate = branch, gate
            if kind == "AO22" or (kind == "ICG" and branch in CLOCK_PORTS):
                below = name
            elif kind == "ICG":
                if gate is not None:
                    fail(f"clock gate {name} is behind clock gate {gate}")
                below_gate = name
                gates.add(name)
            for out_net in outputs_of.get(name, []):
                if out_net not in seen:
                    seen.add(out_net)
                    pending.append((out_net, below, below_gate))
    return network, branch_of, behind, gates


outputs_of = defaultdict(list)


def read_access(path):
    """Macro pins and register banks from the access count's table."""
    pins, banks = {}, {}
    header = None
    with open(path) as table:
        lines = [line for line in table if line.strip()]
    source = [line for line in lines if line.startswith("#")]
    reader = csv.DictReader((line for line in lines if not line.startswith("#")), delimiter="\t")
    needed = {"kind", "name", "clock", "branch", "flops", "clock_edges", "access_or_load_edges", "run_cycles"}
    if not reader.fieldnames or not needed <= set(reader.fieldnames):
        fail(f"{path}: columns {reader.fieldnames}, expected {sorted(needed)}")
    for row in reader:
        try:
            entry = {"branch": row["branch"], "clock": row["clock"], "run_cycles": int(row["run_cycles"]),
                     "clock_edges": int(row["clock_edges"]), "access_edges": int(row["access_or_load_edges"])}
            if row["kind"] == "bank":
                entry["flops"] = int(row["flops"])
        except (TypeError, ValueError):
            fail(f"{path}: can't read {dict(row)}")
        if row["kind"] == "macro":
            pins[f"{row['name']}/{row['clock']}"] = entry
        elif row["kind"] == "bank":
            banks[row["name"]] = entry
        else:
            fail(f"{path}: unknown kind {row['kind']}")
    if not source:
        fail(f"{path}: no line naming the run that made it")
    log(f"access table {path}: {len(pins)} macro pins, {len(banks)} banks, {source[0][1:].strip()}")
    return pins, banks


def read_bank_kinds(path):
    kinds = {}
    with open(path) as table:
        reader = csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t")
        if not reader.fieldnames or not {"bank", "kind"} <= set(reader.fieldnames):
            fail(f"{path}: no bank and kind columns")
        for row in reader:
            if row["kind"] not in ("enable", "use", "none"):
                fail(f"{path}: bank {row['bank']} has kind {row['kind']}")
            kinds[row["bank"]] = row["kind"]
    return kinds


def read_energies(path):
    energies = {}
    pin_cap = None
    done = False
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("ENERGY DONE"):
            done = True
        elif line.startswith("ENERGY ") and len(fields) == 6:
            energies[fields[1]] = {"cell": fields[2], "internal": float(fields[3]),
                                   "switching": float(fields[4]), "leakage_nw": float(fields[5])}
        elif line.startswith("PIN_CAP ") and len(fields) == 3:
            pin_cap = float(fields[2])
    for name in ["macro_gate_idle", "macro_gate_active", "bank_gate_idle", "bank_gate_active", "register_held"]:
        if name not in energies:
            fail(f"{path}: no energy for {name}")
    if not done or pin_cap is None:
        fail(f"{path}: the energy run did not finish")
    log(f"energies {path}: register clock {energies['register_held']['internal']:.4f} fJ a cycle, "
        f"clock pin {pin_cap:.4f} fF")
    return energies, pin_cap


def predict(args, report, rows, pins, banks, energies, pin_cap, macro_pin_mw):
    """Saving of a gate on each macro pin and register bank, in mW, and the gates chosen."""
    run_ns = report["workload_ns"]
    volts = 0.7
    macro_idle = energies["macro_gate_idle"]
    macro_active = energies["macro_gate_active"]
    bank_idle = energies["bank_gate_idle"]
    bank_active = energies["bank_gate_active"]
    register = energies["register_held"]["internal"] + pin_cap * volts * volts

    # Gate at each macro pin, in place of the pin's clock buffer
    candidates = []
    for key, entry in sorted(pins.items()):
        edges, accesses = entry["clock_edges"], entry["access_edges"]
        if accesses > edges:
            fail(f"{key}: {accesses} access edges of {edges} clock edges")
        macro, pin = key.split("/")
        buffer = f"clkbuf_macro_{macro.replace('.', '_')}_{pin}"
        if buffer not in rows:
            fail(f"no clock buffer {buffer} in the instance table")
        buffer_mw = (rows[buffer][1] + rows[buffer][2]) * 1e3
        gate_fj = (macro_idle["internal"] * (edges - accesses)
                   + (macro_active["internal"] + macro_active["switching"]) * accesses)
        saving = (macro_pin_mw[key] * (edges - accesses) / max(edges, 1) + buffer_mw
                  - gate_fj * 1e-3 / run_ns)
        share = accesses / max(edges, 1)
        candidates.append(("macro", key, "", edges, accesses, share, saving, share < args.gate_below))

    # Gate on each register bank, on its load condition. A bank of several
    # copies (one in each comparator) sums their edges and needs a gate in each.
    branch_edges = {}
    for entry in list(pins.values()) + list(banks.values()):
        branch = entry["branch"]
        branch_edges[branch] = min(branch_edges.get(branch, entry["clock_edges"]), entry["clock_edges"])
    banks_ranked = []
    for name, entry in banks.items():
        edges, loads, flops = entry["clock_edges"], entry["access_edges"], entry["flops"]
        copies = edges / branch_edges[entry["branch"]] if branch_edges[entry["branch"]] else 1
        if flops <= 0 or abs(copies - round(copies)) > 1e-9:
            fail(f"bank {name}: {flops} flops, {edges} edges on a branch of {branch_edges[entry['branch']]}")
        if loads > edges:
            fail(f"bank {name}: {loads} load edges of {edges} clock edges")
        gate_fj = bank_idle["internal"] * (edges - loads) + bank_active["internal"] * loads
        saving = (flops / round(copies) * register * (edges - loads) - gate_fj) * 1e-3 / run_ns
        banks_ranked.append((f"bank ({entry['kind']})", name, flops, edges, loads, loads / max(edges, 1), saving,
                             False))
    banks_ranked.sort(key=lambda item: -item[6])

    # Macro pins first, then banks that load under an enable, in order of
    # saving, until the target is reached. A gate on an enable keeps the
    # function by construction; a bank without one is left to the second step.
    power = report["power_mw"] - sum(item[6] for item in candidates if item[7])
    chosen = []
    for item in banks_ranked:
        take = power > args.target_mw and item[6] > 0 and item[0] == "bank (enable)"
        if take:
            power -= item[6]
        chosen.append(item[:7] + (take,))
    result = []
    running = report["power_mw"]
    for item in candidates + chosen:
        if item[7]:
            running -= item[6]
        result.append([item[1], item[0], item[2], item[3], item[4], f"{item[5] * 100:.1f}", f"{item[6]:.3f}",
                       "yes" if item[7] else "no", f"{running:.3f}" if item[7] else ""])
    return result, power


def read_prediction(path):
    prediction = {}
    with open(path) as table:
        reader = csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t")
        if not reader.fieldnames or not {"gate", "kind", "flops", "saving_mw"} <= set(reader.fieldnames):
            fail(f"{path}: columns {reader.fieldnames}, expected gate, kind, flops and saving_mw")
        for row in reader:
            try:
                prediction[row["gate"]] = {"kind": row["kind"], "saving": float(row["saving_mw"]),
                                           "flops": int(row["flops"]) if row["flops"] else 0}
            except ValueError:
                fail(f"{path}: can't read {dict(row)}")
    log(f"prediction {path}: {len(prediction)} gates")
    return prediction


def read_gating(path):
    """Gates of the gating check's table, with what each clocks and its edges."""
    gating = {}
    with open(path) as table:
        lines = [line for line in table if line.strip()]
    reader = csv.DictReader((line for line in lines if not line.startswith("#")), delimiter="\t")
    if not reader.fieldnames or not {"gate", "kind", "clocks", "edges", "passes"} <= set(reader.fieldnames):
        fail(f"{path}: columns {reader.fieldnames}, expected gate, kind, clocks, edges and passes")
    for row in reader:
        if row["kind"] not in ("macro", "bank"):
            fail(f"{path}: gate {row['gate']} has kind {row['kind']}")
        try:
            gating[row["gate"]] = {"kind": row["kind"], "edges": int(row["edges"]), "passes": int(row["passes"]),
                                   "clocks": [re.sub(r" \(half \d+\)$", "", bank) for bank in row["clocks"].split(", ")]}
        except ValueError:
            fail(f"{path}: can't read {dict(row)}")
    if not any(line.startswith("#") for line in lines):
        fail(f"{path}: no line naming the run that made it")
    log(f"gating table {path}: {len(gating)} gates")
    return gating


def read_gate_cells(path):
    """Input and passed edges of every clock gate cell, from the gating check's simulation log."""
    counts = {}
    passed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("GATECELL"):
            continue
        fields = line.split()
        match = re.match(r"^\S+?\.dut\.(\S+)\.u_gating_cell$", fields[1]) if len(fields) == 12 else None
        if not match or not all(field.isdigit() for field in fields[2:]):
            fail(f"{path} line {number}: can't read {line}")
        counts[match.group(1)] = (int(fields[2]), int(fields[3]))
    if not passed:
        fail(f"{path}: the run did not print BENCH PASS")
    if not counts:
        fail(f"{path}: no GATECELL line")
    log(f"gate cells {path}: {len(counts)} clock gate cells counted")
    return counts


def base_name(name):
    name = FLOP_SUFFIX.sub("", name)
    for pattern, rename in RENAMED:
        match = pattern.match(name)
        if match:
            return rename(match)
    return name


def dynamic_mw(rows, name):
    return (rows[name][1] + rows[name][2]) * 1e3


def measure(args, report, rows, network, branch_of, behind, gates, macro_pin_mw, split):
    """Saving of each gate between the baseline's run and this one, beside its prediction."""
    base_report = read_report(args.baseline_report)
    base_rows = read_instances(args.baseline_instances)
    base_pins, _ = read_access(args.baseline_access)
    prediction = read_prediction(args.prediction)
    gating = read_gating(args.gating)
    base_ns = base_report["workload_ns"]

    base_flops = {}
    for name, row in base_rows.items():
        if REGISTER_CELL.match(row[0]):
            key = FLOP_SUFFIX.sub("", name)
            if key in base_flops:
                fail(f"{args.baseline_instances}: two registers named {key}")
            base_flops[key] = name
    listed = defaultdict(int)
    for entry in gating.values():
        for bank in entry["clocks"]:
            listed[bank] += 1
    registers_behind = defaultdict(list)
    latches_behind = defaultdict(list)
    for pin, gate in behind.items():
        name = pin.split("/")[0]
        if "/" not in pin or MACRO_CELL.match(rows[name][0]):
            continue
        if LATCH_CELL.match(rows[name][0]):
            latches_behind[gate].append(name)
        else:
            registers_behind[gate].append(name)
    if latches_behind:
        latches = sum(len(names) for names in latches_behind.values())
        log(f"{latches} lockup latches behind {len(latches_behind)} bank gates, "
            f"{sum(dynamic_mw(rows, name) for names in latches_behind.values() for name in names):.3f} mW, "
            "are left out of the banks' registers")
    missing = sorted(gates - {f"{gate}.u_icg" for gate in gating})
    if missing:
        fail(f"{len(missing)} bank or macro gates of the netlist are not in {args.gating}, e.g. {missing[:3]}")

    # Each gate: the power of what it clocks before and after, and its own
    result = []
    matched = set()
    for gate, entry in gating.items():
        cell = f"{gate}.u_icg"
        if cell not in gates:
            fail(f"gate {gate} of {args.gating} has no cell {cell} below a branch gate in the netlist")
        gate_mw = dynamic_mw(rows, cell)
        tree_mw = sum(dynamic_mw(rows, name) for name in network if behind.get(name) == cell)
        if entry["kind"] == "macro":
            macro, pin = entry["clocks"][0].split()
            key = f"{macro}/{pin}"
            if key not in base_pins or key not in macro_pin_mw or key not in prediction:
                fail(f"macro pin {key} of gate {gate} is missing from the baseline's access table, "
                     "this run's or the prediction")
            buffer = f"clkbuf_macro_{macro.replace('.', '_')}_{pin}"
            if buffer not in base_rows:
                fail(f"no clock buffer {buffer} in {args.baseline_instances}")
            before = base_pins[key]["clock_edges"] * 2 * args.macro_edge_pj / base_ns + dynamic_mw(base_rows, buffer)
            after = macro_pin_mw[key]
            registers = ""
            predicted = prediction[key]["saving"]
        else:
            names = registers_behind.get(cell, [])
            if not names:
                fail(f"gate {gate} clocks no register in the netlist")
            before = 0.0
            for name in names:
                key = base_name(name)
                if key not in base_flops:
                    fail(f"register {name} behind {gate} has no register {key} in {args.baseline_instances}")
                if key in matched:
                    fail(f"register {key} of the baseline is matched twice")
                matched.add(key)
                before += dynamic_mw(base_rows, base_flops[key])
            after = sum(dynamic_mw(rows, name) for name in names)
            registers = len(names)
            predicted = 0.0
            for bank in entry["clocks"]:
                if bank not in prediction:
                    fail(f"bank {bank} of gate {gate} is not in the prediction {args.prediction}")
                predicted += prediction[bank]["saving"] / listed[bank]
        saving = before - after - gate_mw
        result.append([gate, entry["kind"], registers, entry["edges"], entry["passes"], f"{before:.4f}",
                       f"{after:.4f}", f"{gate_mw:.4f}", f"{tree_mw:.4f}", f"{saving:.4f}", f"{predicted:.4f}",
                       f"{saving - predicted:+.4f}"])
    table(f"Saving of each gate, run {args.baseline_run} to run {args.run}, dynamic power at {report['corner']} "
          "(a macro pin's power before includes its clock buffer)",
          ["gate", "kind", "registers", "edges", "passes", "before mW", "after mW", "gate mW", "tree below mW",
           "saving mW", "predicted mW", "difference mW"], result)
    totals = {}
    for kind in ("macro", "bank"):
        saving = sum(float(row[9]) for row in result if row[1] == kind)
        predicted = sum(float(row[10]) for row in result if row[1] == kind)
        tree = sum(float(row[8]) for row in result if row[1] == kind)
        totals[kind] = (saving, predicted)
        print(f"{kind.capitalize()} gates: {sum(row[1] == kind for row in result)}, saving {saving:.3f} mW, "
              f"predicted {predicted:.3f} mW, tree below them {tree:.3f} mW", flush=True)
    change = base_report["power_mw"] - report["power_mw"]
    print(f"Run {args.baseline_run} {base_report['power_mw']:.3f} mW, run {args.run} {report['power_mw']:.3f} mW: "
          f"{change:.3f} mW less, of which the gates' own accounts give "
          f"{totals['macro'][0] + totals['bank'][0]:.3f} mW", flush=True)

    # Classes beside the baseline's
    base_split = {}
    with open(args.baseline_split) as handle:
        reader = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        for row in reader:
            base_split[row["class"]] = (row["instances"], float(row["mw"]))
    beside = []
    for kind, count, power, _ in split:
        base_count, base_power = base_split.get(kind, ("0", 0.0))
        beside.append([kind, base_count, f"{base_power:.3f}", count, power, f"{float(power) - base_power:+.3f}"])
    for kind in base_split:
        if kind not in {row[0] for row in split}:
            fail(f"class {kind} of {args.baseline_split} is not in this split")
    table(f"Power split, run {args.baseline_run} beside run {args.run}",
          ["class", f"{args.baseline_run} instances", f"{args.baseline_run} mW", f"{args.run} instances",
           f"{args.run} mW", "difference mW"], beside)

    # Registers and the rest of each unit's logic, by the first part of the
    # instance name; clock gates and the clock mux are in the clock network
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for column, table_rows in ((0, base_rows), (2, rows)):
        for name, (cell, internal, switching, leakage, total) in table_rows.items():
            if "." not in name or MACRO_CELL.match(cell) or cell.startswith("ICG") or name.startswith("u_tap_clock_mux."):
                continue
            part = column if REGISTER_CELL.match(cell) else column + 1
            units[name.split(".")[0]][part] += (internal + switching) * 1e3
    unit_rows = [[unit, f"{values[0]:.3f}", f"{values[2]:.3f}", f"{values[1]:.3f}", f"{values[3]:.3f}",
                  f"{values[2] + values[3] - values[0] - values[1]:+.3f}"] for unit, values in sorted(units.items())
                 if max(values) >= 0.0005]
    table(f"Registers and other logic by unit, dynamic power, run {args.baseline_run} and run {args.run}",
          ["unit", f"registers {args.baseline_run}", f"registers {args.run}", f"logic {args.baseline_run}",
           f"logic {args.run}", "difference mW"], unit_rows)
    return result, beside, unit_rows


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(text).rjust(width) if index else str(text).ljust(width)
                               for index, (text, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    print("\n" + "\n".join(lines) + "\n", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="sign-off report.json of the run")
    parser.add_argument("--instances", required=True, help="sign-off power instance table")
    parser.add_argument("--netlist", required=True, help="final netlist of the run's layout")
    parser.add_argument("--access", required=True, help="access table of the workload (access_count.py)")
    parser.add_argument("--energies", required=True, help="cell energies (cell_energy.tcl's output)")
    parser.add_argument("--banks", required=True, help="bank table with each bank's kind of load condition")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the figures")
    parser.add_argument("--macro-edge-pj", type=float, default=1.345, help="sign-off's charge on each clock edge")
    parser.add_argument("--gate-below", type=float, default=0.90, help="gate macro pins accessed below this share")
    parser.add_argument("--target-mw", type=float, default=50.0)
    parser.add_argument("--calibration", type=float, default=0.02, help="bound on the macro model's error")
    parser.add_argument("--out", required=True, help="folder for the TSV tables")
    parser.add_argument("--gate-cells", help="simulation log of the gating check, whose GATECELL lines give the "
                        "edges that each clock gate passed")
    parser.add_argument("--prediction", help="prediction of an earlier run (power_prediction.tsv), to measure each "
                        "gate's saving against in place of predicting")
    parser.add_argument("--gating", help="gating check's table of the gates (gating_rtl.tsv)")
    parser.add_argument("--baseline-report", help="sign-off report.json of the run that the prediction is from")
    parser.add_argument("--baseline-instances", help="its power instance table")
    parser.add_argument("--baseline-access", help="its access table")
    parser.add_argument("--baseline-split", help="its power_split.tsv")
    parser.add_argument("--baseline-run", help="its name")
    args = parser.parse_args()
    baseline = [args.gating, args.gate_cells, args.baseline_report, args.baseline_instances, args.baseline_access,
                args.baseline_split, args.baseline_run]
    if args.prediction and not all(baseline):
        fail("--prediction needs --gating, --gate-cells and the baseline's report, instances, access table, "
             "split and run")

    report = read_report(args.report)
    rows = read_instances(args.instances)
    cells, sinks, drivers = read_netlist(args.netlist)
    for net, (name, pin) in drivers.items():
        outputs_of[name].append(net)
    pins, banks = read_access(args.access)
    kinds = read_bank_kinds(args.banks)
    for name, entry in banks.items():
        if name not in kinds:
            fail(f"bank {name} of the access table is not in {args.banks}")
        entry["kind"] = kinds[name]
    energies, pin_cap = read_energies(args.energies)
    run_ns = report["workload_ns"]

    # Check the table against the report
    total_mw = sum(row[4] for row in rows.values()) * 1e3
    if abs(total_mw - report["power_mw"]) > 0.01:
        fail(f"instance table sums to {total_mw:.3f} mW, the report says {report['power_mw']:.3f} mW")
    missing = sorted(set(cells) - set(rows))
    if missing:
        fail(f"{len(missing)} netlist instances have no row in the instance table, e.g. {missing[:3]}")

    # Class every instance
    network, branch_of, behind, gates = clock_network(cells, sinks)
    branches = defaultdict(int)
    for pin, branch in branch_of.items():
        branches[branch] += 1
    log(f"clock network: {len(network)} cells; clock pins by branch: "
        + ", ".join(f"{branch} {count}" for branch, count in sorted(branches.items())))
    if gates:
        log(f"bank and macro gates: {len(gates)}, with {sum('/' in key for key in behind)} clock pins behind them")
    split = defaultdict(float)
    macros = {}
    members = defaultdict(int)
    network_parts = defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        dynamic = (internal + switching) * 1e3
        if MACRO_CELL.match(cell):
            macros[name] = (cell, dynamic, leakage * 1e3, total * 1e3)
            split["macro leakage"] += leakage * 1e3
            members["macro leakage"] += 1
            continue
        split["cell leakage"] += leakage * 1e3
        if name in network:
            kind = "clock network"
            part = ("macro gates" if MACRO_GATE_CELL.match(cell) else "bank gates" if name in gates
                    else "branch gates" if cell.startswith("ICG") else "clock mux" if cell.startswith("AO22")
                    else "macro pin buffers" if MACRO_BUFFER.match(name) else "tree buffers and inverters")
            network_parts[part][0] += 1
            network_parts[part][1] += dynamic
        elif REGISTER_CELL.match(cell):
            kind = "registers"
        elif HOLD_NAME.match(name):
            kind = "hold buffers"
        else:
            kind = "other logic"
        split[kind] += dynamic
        members[kind] += 1
    if len(macros) != 13:
        fail(f"{len(macros)} macros in the instance table, 13 expected")
    if abs(report["macro_power_mw"] - sum(entry[3] for entry in macros.values())) > 0.01:
        fail("the macros' rows do not sum to the report's macro power")

    # Macro clock pins from the counted edges
    pin_rows = []
    macro_pin_mw = {}
    for name in sorted(macros):
        cell, dynamic, leakage, total = macros[name]
        names = [key for key in pins if key.startswith(name + "/")]
        expected = 2 if "regfile" in cell else 1
        if len(names) != expected:
            fail(f"{name} has {len(names)} clock pins in the access table, {expected} expected")
        model = leakage
        for key in sorted(names):
            edges = pins[key]["clock_edges"]
            power = edges * 2 * args.macro_edge_pj / run_ns
            macro_pin_mw[key] = power
            model += power
        split["macro clock pins"] += sum(macro_pin_mw[key] for key in names)
        split["macro other pins"] += dynamic - sum(macro_pin_mw[key] for key in names)
        error = (model - total) / total
        for key in sorted(names):
            entry = pins[key]
            pin_rows.append([key, cell, entry["clock_edges"], entry["access_edges"],
                             f"{entry['access_edges'] / max(entry['clock_edges'], 1) * 100:.1f}",
                             f"{macro_pin_mw[key]:.3f}", f"{macro_pin_mw[key] / report['power_mw'] * 100:.2f}",
                             f"{total:.3f}", f"{model:.3f}", f"{error * 100:+.2f}"])
        if abs(error) > args.calibration:
            fail(f"{name}: model {model:.3f} mW against the report's {total:.3f} mW ({error * 100:+.2f}%)")
    members["macro clock pins"] = len(macro_pin_mw)
    members["macro other pins"] = len(macros)
    if len(macro_pin_mw) != 18:
        fail(f"{len(macro_pin_mw)} macro clock pins, 18 expected")
    table(f"Macro clock pins, run {args.run} (edges from the access count, {run_ns} ns)",
          ["pin", "macro", "clock edges", "access edges", "access %", "pin mW", "share %", "macro mW (report)",
           "macro mW (model)", "model error %"], pin_rows)

    # Power split
    summed = sum(split.values())
    if abs(summed - report["power_mw"]) > 0.01:
        fail(f"the split sums to {summed:.3f} mW, the report says {report['power_mw']:.3f} mW")
    split_rows = [[kind, members[kind] if kind != "cell leakage" else len(rows) - len(macros),
                   f"{split[kind]:.3f}", f"{split[kind] / summed * 100:.1f}"] for kind in CLASSES]
    split_rows.append(["total", len(rows), f"{summed:.3f}", "100.0"])
    for part in NETWORK_PARTS:
        count, power = network_parts[part]
        if part in GATED_PARTS and not count:
            continue
        split_rows.append([f"clock network: {part}", count, f"{power:.3f}", f"{power / summed * 100:.1f}"])
    table(f"Power split, run {args.run}, {report['workload']} at {report['corner']}",
          ["class", "instances", "mW", "share %"], split_rows)

    if args.prediction:
        gate_rows, beside_rows, unit_rows = measure(args, report, rows, network, branch_of, behind, gates,
                                                    macro_pin_mw, split_rows)
    else:
        prediction_rows, predicted = predict(args, report, rows, pins, banks, energies, pin_cap, macro_pin_mw)
        table(f"Predicted saving of each gate, run {args.run}, in sign-off's charges "
              f"({args.macro_edge_pj} pJ a macro clock edge, cells at {report['corner']})",
              ["gate", "kind", "flops", "clock edges", "enabled edges", "enabled %", "saving mW", "chosen",
               "power after mW"], prediction_rows)
        for label, kinds_taken in (("banks with an enable", ("bank (enable)",)),
                                   ("every bank", ("bank (enable)", "bank (use)", "bank (none)"))):
            best = report["power_mw"] - sum(
                float(row[6]) for row in prediction_rows
                if float(row[6]) > 0 and (row[1] in kinds_taken or (row[1] == "macro" and float(row[5]) < args.gate_below * 100)))
            print(f"With every gate of positive saving on macro pins below {args.gate_below * 100:.0f}% and on {label}: "
                  f"{best:.3f} mW", flush=True)
        verdict = "reaches" if predicted <= args.target_mw else "misses"
        print(f"PREDICTION {predicted:.3f} mW against the target {args.target_mw:.1f} mW ({verdict} it), "
              f"from {report['power_mw']:.3f} mW of run {args.run}", flush=True)

    # Clock pins of the registers, which the report does not separate
    gate_branch = {"u_gate_aon.u_icg": "clk_aon", "u_gate_fft.u_icg": "clk_fft", "u_gate_back.u_icg": "clk_back",
                   "u_gate_pair.u_icg": "clk_pair", "u_gate_bist.u_icg": "clk_bist",
                   "u_tap_clock_mux.u_mux": "tap_clock"}
    branch_edges = {}
    for entry in list(pins.values()) + list(banks.values()):
        branch = entry["branch"]
        branch_edges[branch] = min(branch_edges.get(branch, entry["clock_edges"]), entry["clock_edges"])
    if args.gate_cells:
        gate_cells = read_gate_cells(args.gate_cells)

        # Take the TAP clock's edges, which no gate cell counts, from the
        # baseline's access table, because this run's gated macro pins no
        # longer see their branch's edges
        branch_edges = {}
        borrowed = set()
        covered = {gate_branch[name] for name in gate_cells if name in gate_branch}
        if args.baseline_access:
            base_pins, base_banks = read_access(args.baseline_access)
            for entry in list(base_pins.values()) + list(base_banks.values()):
                if entry["branch"] not in covered:
                    borrowed.add(entry["branch"])
            for entry in list(base_pins.values()) + list(base_banks.values()):
                if entry["branch"] in borrowed:
                    branch = entry["branch"]
                    branch_edges[branch] = min(branch_edges.get(branch, entry["clock_edges"]), entry["clock_edges"])
        clock_gates = {name for name in network if cells[name].startswith("ICG")}
        if clock_gates != set(gate_cells):
            fail(f"the clock gates of the netlist and of {args.gate_cells} differ: "
                 f"{sorted(clock_gates ^ set(gate_cells))[:4]}")
    clock_pins_mw = 0.0
    flops = 0
    for pin, branch in branch_of.items():
        name = pin.split("/")[0]
        if not cells[name].startswith("SDFH"):
            continue
        if args.gate_cells:
            source = behind.get(pin, branch)
            if source in gate_cells:
                edges = gate_cells[source][1]
            elif gate_branch.get(source) in branch_edges:
                edges = branch_edges[gate_branch[source]]
            else:
                fail(f"register {name} is clocked by {source}, whose edges neither the gating check's log nor "
                     "an access table gives")
        else:
            if gate_branch.get(branch) not in branch_edges:
                fail(f"register {name} is on branch {branch}, whose edges the access table does not give")
            edges = branch_edges[gate_branch[branch]]
        clock_pins_mw += energies["register_held"]["internal"] * edges * 1e-3 / run_ns
        flops += 1
    if args.gate_cells:
        behind_gates = sum(1 for pin in branch_of if pin in behind and cells[pin.split("/")[0]].startswith("SDFH"))
        print(f"Of the registers' {split['registers']:.3f} mW, the clock pins of the {flops} flip-flops take about "
              f"{clock_pins_mw:.3f} mW ({energies['register_held']['internal']:.4f} fJ a cycle with the data held, "
              f"from the kit's Liberty at TT, and the edges passed by their branch gate, or by their bank gate for "
              f"the {behind_gates} behind one); the report does not separate them.", flush=True)
        print("Branch edges in the workload: " + ", ".join(
            [f"{gate_branch[name]} {gate_cells[name][1]}" for name in sorted(gate_cells) if name in gate_branch]
            + [f"{branch} {branch_edges[branch]} (from the baseline's access table)" for branch in sorted(borrowed)]),
            flush=True)
    else:
        print(f"Of the registers' {split['registers']:.3f} mW, the clock pins of the {flops} flip-flops take about "
              f"{clock_pins_mw:.3f} mW ({energies['register_held']['internal']:.4f} fJ a cycle with the data held, "
              f"from the kit's Liberty at TT, and their branch's edges); the report does not separate them.",
              flush=True)
        print("Branch edges in the workload: " + ", ".join(f"{branch} {edges}" for branch, edges in
                                                          sorted(branch_edges.items())), flush=True)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "power_split.tsv", "w") as handle:
        handle.write(f"# Written by scripts/power_split.py from sign-off run {args.run}\n")
        handle.write("class\tinstances\tmw\tshare\n")
        for row in split_rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    if args.prediction:
        tables = [("power_gates.tsv", f"the saving of each gate against the prediction of run {args.baseline_run}",
                   ["gate", "kind", "registers", "edges", "passes", "before_mw", "after_mw", "gate_mw",
                    "tree_below_mw", "saving_mw", "predicted_mw", "difference_mw"], gate_rows),
                  ("power_beside.tsv", f"each class beside run {args.baseline_run}",
                   ["class", "baseline_instances", "baseline_mw", "instances", "mw", "difference_mw"], beside_rows),
                  ("power_units.tsv", f"registers and other logic by unit beside run {args.baseline_run}",
                   ["unit", "baseline_registers_mw", "registers_mw", "baseline_logic_mw", "logic_mw",
                    "difference_mw"], unit_rows)]
        for file_name, content, header, table_rows in tables:
            with open(out / file_name, "w") as handle:
                handle.write(f"# Written by scripts/power_split.py from sign-off run {args.run}: {content}\n")
                handle.write("\t".join(header) + "\n")
                for row in table_rows:
                    handle.write("\t".join(str(value) for value in row) + "\n")
    else:
        with open(out / "power_prediction.tsv", "w") as handle:
            handle.write(f"# Written by scripts/power_split.py from sign-off run {args.run} and the access table\n")
            handle.write("gate\tkind\tflops\tclock_edges\tenabled_edges\tenabled_share\tsaving_mw\tchosen\tpower_after_mw\n")
            for row in prediction_rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
    log("power split done")


if __name__ == "__main__":
    main()

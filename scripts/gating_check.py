#!/usr/bin/env python3
# Clock gating check of a bench run

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_INSTANCE = "dut"
BRANCH_GATES = ("u_gate_aon", "u_gate_fft", "u_gate_back", "u_gate_pair", "u_gate_bist")
CELL_INSTANCE = "u_icg"
WRAPPERS = {"bank": "sb_clock_gate", "macro": "sb_macro_gate"}

GATE_COLUMNS = ["instance", "module", "gate", "kind", "clocks", "load", "note"]
BANK_COLUMNS = ["bank", "module", "register", "flops", "cell", "clock", "branch", "kind", "load", "delay", "note"]
PIN_COLUMNS = ["instance", "model", "pin", "enable", "branch"]
GATE_FIELDS = ["edges", "passes", "loads", "idle_passed", "load_gated", "unknown_before", "unknown_after",
               "loads_after", "passes_after", "stray"]
CELL_FIELDS = ["edges", "passes", "enabled", "tested", "mismatched", "unknown_before", "unknown_after",
               "enabled_after", "passes_after", "stray"]

GATE_LINE = re.compile(r"^GATE (\S.*\S) (\d+)((?: \d+){10})$")
CELL_LINE = re.compile(r"^GATECELL (\S.*\S)((?: \d+){10})$")
ACCESS_LINE = re.compile(r"^ACCESS (\S.*\S) (\w+) (\d+) (\d+) (\d+)$")
PROBE_WORDS = ("GATE ", "GATECELL ", "ACCESS ")

started = time.monotonic()
problems = []


def log(text):
    print(f"[{time.monotonic() - started:6.1f} s] {text}", flush=True)


def problem(text):
    problems.append(text)
    print(f"FAIL {text}", flush=True)


def stop():
    print(f"GATING CHECK FAIL: {len(problems)} problem{'s' if len(problems) != 1 else ''}, first: {problems[0]}",
          flush=True)
    sys.exit(1)


def read_table(path, columns):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != columns:
        problem(f"{path}: the header is not {' '.join(columns)}")
        stop()
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            problem(f"{path}: row {number} has {len(fields)} fields, not {len(columns)}")
            continue
        rows.append(dict(zip(columns, fields)))
    return rows


def gate_path(row):
    return f"{row['instance']}.{row['gate']}"


def path_pattern(path):
    """Regular expression of an instance path, with [*] for any index."""
    return re.compile(re.escape(path).replace(r"\[\*\]", r"\[\d+\]") + "$")


def check_table(gates, banks, pins):
    """Each gate names banks of the bank table in its own module, or one macro pin."""
    bank_rows = {row["bank"]: row for row in banks}
    pin_rows = {f"{row['instance']} {row['pin']}" for row in pins}
    seen = set()
    for row in gates:
        name = gate_path(row)
        if name in seen:
            problem(f"gate table: {name} is listed twice")
        seen.add(name)
        if row["kind"] not in WRAPPERS:
            problem(f"gate table: {name}: kind {row['kind']} is neither bank nor macro")
            continue
        if not row["load"].strip():
            problem(f"gate table: {name}: no load condition")
        if row["kind"] == "macro":
            if row["clocks"] not in pin_rows:
                problem(f"gate table: {name}: {row['clocks']} is not a macro pin of the pin table")
            elif not row["clocks"].startswith(row["instance"] + "."):
                problem(f"gate table: {name}: its macro pin {row['clocks']} lies outside {row['instance']}")
            continue
        for bank in [re.sub(r"\s*\(.*\)$", "", item.strip()) for item in row["clocks"].split(",")]:
            entry = bank_rows.get(bank)
            if entry is None:
                problem(f"gate table: {name}: {bank} is not a bank of the bank table")
            elif entry["module"] != row["module"] or bank.rsplit(".", 1)[0] != row["instance"]:
                problem(f"gate table: {name}: bank {bank} lies in {entry['module']}, not in {row['module']} "
                        f"at {row['instance']}")


def module_texts(files):
    texts = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[match.group(1)] = match.group(2)
    return texts


def present_in_rtl(row, texts):
    """The gate's module instantiates the gate's wrapper under the gate's own name."""
    body = texts.get(row["module"])
    if body is None:
        return f"no module {row['module']} in the design"
    leaf = re.sub(r"\[[^\]]*\]", "", row["gate"].rsplit(".", 1)[-1])
    wrapper = WRAPPERS[row["kind"]]
    if not re.search(rf"\b{wrapper}\b\s*(#\s*\([^;]*?\)\s*)?\b{leaf}\b\s*(\[[^\]]*\]\s*)?\(", body):
        return f"{row['module']} has no {wrapper} instance {leaf}"
    return None


def write_binds(gates, masters, path):
    """A probe on each gate of the table, at its module instance, and one in each clock gate cell."""
    lines = ["// Gate probes, written by scripts/gating_check.py from the gate table", ""]
    for index, row in gates:
        cell = f"{row['gate']}.{CELL_INSTANCE}"
        if "[*]" in row["instance"]:
            target = row["module"]
        else:
            target = f"snowbrush_pf_tb.{BENCH_INSTANCE}.{row['instance']}"
        lines.append(f"bind {target} power_gate_probe #(.ROW(\"{index}\")) u_gating_{index} "
                     f"(.clock({cell}.CLK), .gated({cell}.GCLK), .load({row['load']}), "
                     f".reset_n(snowbrush_pf_tb.rst_n));")
    for master in masters:
        lines.append(f"bind {master} power_gate_cell_probe u_gating_cell (.clock(CLK), .enable(ENA), .test(SE), "
                     f".gated(GCLK), .reset_n(snowbrush_pf_tb.rst_n));")
    Path(path).write_text("\n".join(lines) + "\n")


def instance_path(printed, bench_top):
    """The design path of the instance that holds a probe, from the probe's printed name."""
    path = printed.replace("\\", "").replace(" ", "")
    prefix = f"{bench_top}.{BENCH_INSTANCE}."
    if not path.startswith(prefix) or "." not in path[len(prefix):]:
        return None
    return path[len(prefix):].rsplit(".", 1)[0]


def parse_output(lines, bench_top):
    gates, cells, access = [], [], []
    for line in lines:
        text = line.strip()
        if not text.startswith(PROBE_WORDS):
            continue
        match = GATE_LINE.match(text) or CELL_LINE.match(text) or ACCESS_LINE.match(text)
        path = instance_path(match.group(1), bench_top) if match else None
        if path is None:
            problem(f"probe output: line not understood: {text}")
            continue
        if text.startswith("GATE "):
            gates.append({"instance": path, "row": int(match.group(2)),
                          **dict(zip(GATE_FIELDS, map(int, match.group(3).split())))})
        elif text.startswith("GATECELL "):
            cells.append({"cell": path, **dict(zip(CELL_FIELDS, map(int, match.group(2).split())))})
        else:
            access.append({"instance": path, "pin": match.group(2), "edges": int(match.group(3)),
                           "accesses": int(match.group(4))})
    return gates, cells, access


def match_cells(gates, cells, absent):
    """Pair each gate of the table with its cells, and name the design's gates that the table lacks."""
    found = {}
    claimed = set()
    for index, row in enumerate(gates):
        pattern = path_pattern(f"{gate_path(row)}.{CELL_INSTANCE}")
        found[index] = [cell for cell in cells if pattern.match(cell["cell"])]
        claimed.update(cell["cell"] for cell in found[index])
        if not found[index] and index not in absent:
            problem(f"gate {gate_path(row)}: missing from the design (no clock gate cell {CELL_INSTANCE} under it)")
    branch = {f"{name}.{CELL_INSTANCE}" for name in BRANCH_GATES}
    for cell in cells:
        if cell["cell"] not in claimed and cell["cell"] not in branch:
            problem(f"gate {cell['cell'].rsplit('.', 1)[0]}: a clock gate of the design missing from the gate table")
    for name in sorted(branch - {cell["cell"] for cell in cells}):
        print(f"note: branch gate {name} has no cell count")
    return found


def bench_verdict(lines, log_path):
    if any(line.strip() == "BENCH FAIL" for line in lines) or not any(line.strip() == "BENCH PASS" for line in lines):
        problem(f"simulation: the bench did not print BENCH PASS, see {log_path}")


def simulate(simulator, build, top, seed, files, plusargs, log_path):
    file_list = build / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(simulator) + [str(build), top, str(seed), str(file_list), *plusargs]
    log(f"simulating {len(files)} files, log {log_path}")
    begin = time.monotonic()
    with open(log_path, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = Path(log_path).read_text().splitlines()
    log(f"simulator exit {result.returncode} after {time.monotonic() - begin:.1f} s, {len(lines)} lines")
    if result.returncode != 0:
        for line in lines[-15:]:
            print(f"  {line}")
        problem(f"simulation: exit code {result.returncode}, see {log_path}")
    return lines


def run_plusargs(design, bench, run):
    entries = [entry for entry in bench["plusargs"] if entry.split()[0] == f"+{run}" or
               ",".join(word.lstrip("+") for word in entry.split()) == run]
    if len(entries) != 1:
        problem(f"design: no single bench run named {run} among {len(bench['plusargs'])}")
        stop()
    period = design["clocks"][0]["period_ns"]
    return entries[0].split() + [f"+period_ns={period:g}"]


def clock_gate_masters(paths):
    masters = set()
    for path in paths:
        masters |= set(re.findall(r"^\s*module\s+(ICG\w+)", Path(path).read_text(), re.M))
    return sorted(masters)


def judge_rtl(gates, probes, found, access):
    """Each gate passes exactly its load edges, and its cell agrees with its probe."""
    results = []
    for index, row in enumerate(gates):
        name = gate_path(row)
        pattern = path_pattern(row["instance"])
        counts = [probe for probe in probes if probe["row"] == index and pattern.match(probe["instance"])]
        if not counts:
            if found.get(index):
                problem(f"gate {name}: no probe count in the simulation's output")
            continue
        for count in counts:
            label = f"{count['instance']}.{row['gate']}"
            verdict = []
            if count["idle_passed"]:
                verdict.append(f"{count['idle_passed']} idle edges passed")
            if count["load_gated"]:
                verdict.append(f"{count['load_gated']} load edges gated")
            if count["unknown_after"]:
                verdict.append(f"{count['unknown_after']} edges with an unknown condition after reset")
            if count["stray"]:
                verdict.append(f"{count['stray']} gated rises outside an input edge")
            cell = [entry for entry in found.get(index, []) if entry["cell"] == f"{label}.{CELL_INSTANCE}"]
            if len(cell) != 1:
                verdict.append(f"{len(cell)} cell counts")
            elif (cell[0]["edges"], cell[0]["passes"]) != (count["edges"], count["passes"]):
                verdict.append(f"its cell counts {cell[0]['edges']} edges and {cell[0]['passes']} passes")
            if row["kind"] == "macro":
                verdict += pin_verdict(row, access, count["passes"])
            for text in verdict:
                problem(f"gate {label}: {text}")
            results.append((row, label, count, verdict))
    for probe in probes:
        if probe["row"] >= len(gates) or not path_pattern(gates[probe["row"]]["instance"]).match(probe["instance"]):
            problem(f"probe output: gate probe {probe['row']} at {probe['instance']} is no gate of the table")
    return results


def pin_verdict(row, access, passes):
    """A macro gate's passed edges are the edges at its macro pin."""
    instance, pin = row["clocks"].split()
    entry = [item for item in access if item["instance"] == instance and item["pin"] == pin]
    if len(entry) != 1:
        return [f"{len(entry)} access counts at {row['clocks']}"]
    if entry[0]["edges"] != passes:
        return [f"its macro pin counts {entry[0]['edges']} edges, not its {passes} passes"]
    return []


def judge_netlist(gates, found, reference, access):
    """Each gate cell passes exactly its enabled edges, and as many after reset as the RTL run's loads."""
    results = []
    for index, row in enumerate(gates):
        for cell in found.get(index, []):
            label = cell["cell"].rsplit(".", 1)[0]
            verdict = []
            if cell["mismatched"]:
                verdict.append(f"{cell['mismatched']} edges where the gated clock did not follow ENA")
            if cell["passes"] != cell["enabled"]:
                verdict.append(f"{cell['passes']} passed edges against {cell['enabled']} edges with ENA set")
            if cell["unknown_after"]:
                verdict.append(f"{cell['unknown_after']} edges with an unknown ENA after reset")
            if cell["stray"]:
                verdict.append(f"{cell['stray']} gated rises outside an input edge")
            if row["kind"] == "macro":
                verdict += pin_verdict(row, access, cell["passes"])
            rtl = reference.get(label)
            if rtl is None:
                verdict.append("no count in the RTL run")
            else:
                cell["rtl_loads"] = rtl["loads"]
                cell["rtl_loads_after"] = rtl["loads_after"]
                if rtl["edges"] != cell["edges"]:
                    print(f"note: {label}: {cell['edges']} input edges here, {rtl['edges']} in the RTL run")
                if cell["passes_after"] != rtl["loads_after"]:
                    verdict.append(f"{cell['passes_after']} passed edges after reset, "
                                   f"{rtl['loads_after']} load edges in the RTL run")
                before = (cell["passes"] - cell["passes_after"]) - (rtl["loads"] - rtl["loads_after"])
                allowed = cell["unknown_before"] + rtl["unknown_before"]
                if abs(before) > allowed:
                    verdict.append(f"{before:+d} passed edges before reset against the RTL run's loads, "
                                   f"more than the {allowed} edges that were unknown then")
            for text in verdict:
                problem(f"gate {label}: {text}")
            results.append((row, label, cell, verdict))
    return results


def read_reference(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t")
    rows = {}
    for line in lines[1:]:
        entry = dict(zip(header, line.split("\t")))
        rows[entry["gate"]] = {key: int(entry[key]) for key in ("edges", "loads", "loads_after", "unknown_before")}
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check each clock gate's passed edges against its load edges")
    parser.add_argument("--design", required=True, help="design.json of the RTL and bench")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL (gate cells only)")
    parser.add_argument("--reference", help="the RTL run's gate counts, which the netlist's passes must meet")
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", default="test=workload", help="bench run, by its plusargs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gates", default="power/gates.tsv")
    parser.add_argument("--banks", default="power/banks.tsv")
    parser.add_argument("--pins", default="power/macro_pins.tsv")
    parser.add_argument("--probe", default="power/gate_probe.sv")
    parser.add_argument("--access-probe", default="power/access_probe.sv")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models that the bench's cell file lacks (RTL run)")
    parser.add_argument("--simulator", default=os.environ.get("POWER_SIM", ""),
                        help="command that takes: build folder, top, seed, file list, plusargs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True, help="TSV of the counts")
    parser.add_argument("--parse", help="read this log of an earlier run instead of simulating")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    kind = "netlist" if args.netlist else "rtl"
    source = args.netlist if args.netlist else str(Path(args.design).parent)
    origin = f"release {args.release}, {kind} {source}, run {args.run}, seed {args.seed}"
    log(f"gating check of {origin}")

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    bench_dir = Path(bench["files"][0]).parent
    gates = read_table(args.gates, GATE_COLUMNS)
    check_table(gates, read_table(args.banks, BANK_COLUMNS), read_table(args.pins, PIN_COLUMNS))
    if problems:
        stop()
    macro_count = sum(row["kind"] == "macro" for row in gates)
    log(f"{len(gates)} gates from {args.gates}: {macro_count} macro gates, {len(gates) - macro_count} bank gates")
    if kind == "netlist" and not args.reference:
        problem("a netlist run needs the RTL run's counts (--reference)")
        stop()

    # Find each gate of the table in the RTL and write the probes
    macros = sorted((bench_dir / "macros").glob("*.v"))
    if kind == "rtl":
        texts = module_texts(design["files"])
        probed = []
        for index, row in enumerate(gates):
            absent = present_in_rtl(row, texts)
            if absent:
                problem(f"gate {gate_path(row)}: missing from the design ({absent})")
            else:
                probed.append((index, row))
        library = [bench_dir / "cells" / "asap7_cells.sv", *args.cells]
        masters = clock_gate_masters(library)
        used = sorted({name for body in texts.values() for name in re.findall(r"\b(ICG\w+)\s+\w+\s*\(", body)})
        for name in used:
            if name not in masters:
                problem(f"simulation: no model of the clock gate cell {name} in {', '.join(map(str, library))}")
        log(f"{len(probed)} of {len(gates)} table rows found in {len(design['files'])} RTL files; "
            f"clock gate cells {', '.join(masters) or 'none'} modelled in {', '.join(map(str, library))}")
    else:
        sys.path.insert(0, str(ROOT / "scripts"))
        import netsim
        netsim.check_name = "GATING CHECK"
        try:
            library = netsim.cell_models(Path(args.netlist), build / "cells")
        except SystemExit:
            problem("netlist: no cell models")
            stop()
        library = [path for path in library if path.parent.name != "macros"]
        masters = clock_gate_masters(library)
        probed = []
        log(f"clock gate cells {', '.join(masters) or 'none'} in the netlist")
    write_binds(probed, masters, build / "gate_binds.sv")

    # Build and run the bench, or read an earlier log
    if args.parse:
        log_path = Path(args.parse)
        log(f"reading the probe output of {log_path}")
        lines = log_path.read_text().splitlines()
    else:
        if not args.simulator:
            problem("no simulator command (--simulator or POWER_SIM)")
            stop()
        if kind == "rtl":
            files = [*design["files"], *library, *macros, *bench["files"]]
        else:
            files = [*library, *macros, args.netlist, *bench["files"]]
        files += [args.access_probe, args.probe, build / "gate_binds.sv"]
        for path in files:
            if not Path(path).exists():
                problem(f"simulation: no file {path}")
        if any(text.startswith("simulation") for text in problems):
            stop()
        plusargs = run_plusargs(design, bench, args.run)
        log_path = build / f"{args.run.replace('=', '_').replace(',', '_')}.log"
        lines = simulate(args.simulator, build, bench["top"], args.seed, files, plusargs, log_path)
    bench_verdict(lines, log_path)

    # Match the probes' lines to the table and the design's gates; a failed
    # run is still judged where its probes printed, to name the gates
    probes, cells, access = parse_output(lines, bench["top"])
    log(f"probe output: {len(probes)} gate lines, {len(cells)} gate cell lines, {len(access)} macro pin lines")
    if not cells:
        problem("probe output: no clock gate cell counts")
        stop()
    found = match_cells(gates, cells, {index for index in range(len(gates)) if index not in dict(probed)}
                        if kind == "rtl" else set())

    # Judge every gate, and write the counts
    header = ["gate", "kind", "clocks", "edges", "passes", "loads", "idle_passed", "load_gated", "unknown_before",
              "unknown_after", "loads_after", "passes_after"]
    records = []
    if kind == "rtl":
        results = judge_rtl(gates, probes, found, access)
        for row, label, count, verdict in results:
            records.append([label, row["kind"], row["clocks"], *[count[key] for key in header[3:]]])
    else:
        results = judge_netlist(gates, found, read_reference(args.reference), access)
        header = ["gate", "kind", "clocks", "edges", "passes", "enabled", "mismatched", "unknown_before",
                  "unknown_after", "enabled_after", "passes_after", "rtl_loads", "rtl_loads_after"]
        for row, label, cell, verdict in results:
            records.append([label, row["kind"], row["clocks"], *[cell.get(key, "-") for key in header[3:]]])
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as text:
        text.write(f"# {origin}; written by scripts/gating_check.py\n")
        text.write("\t".join(header) + "\n")
        for record in records:
            text.write("\t".join(map(str, record)) + "\n")
    log(f"wrote {out}")

    # Print one line a gate and the verdict
    print(f"\nGates of {origin}")
    if kind == "rtl":
        print(f"{'gate':<58} {'kind':<5} {'edges':>6} {'passes':>6} {'loads':>6} {'idle':>5} {'gated':>5} {'X':>3}  verdict")
        for row, label, count, verdict in results:
            print(f"{label:<58} {row['kind']:<5} {count['edges']:>6} {count['passes']:>6} {count['loads']:>6} "
                  f"{count['idle_passed']:>5} {count['load_gated']:>5} {count['unknown_after']:>3}  "
                  f"{'; '.join(verdict) or 'pass'}")
    else:
        print(f"{'gate':<58} {'kind':<5} {'edges':>6} {'passes':>6} {'ENA':>6} {'after':>6} {'RTL':>6}  verdict")
        for row, label, cell, verdict in results:
            print(f"{label:<58} {row['kind']:<5} {cell['edges']:>6} {cell['passes']:>6} {cell['enabled']:>6} "
                  f"{cell['passes_after']:>6} {cell.get('rtl_loads_after', '-'):>6}  {'; '.join(verdict) or 'pass'}")
    branch = [cell for cell in cells if cell["cell"].rsplit(".", 1)[0] in BRANCH_GATES]
    for cell in branch:
        print(f"branch gate {cell['cell'].rsplit('.', 1)[0]}: {cell['edges']} edges, {cell['passes']} passed")
    judged = len(results)
    failed = sum(1 for result in results if result[3])
    if problems:
        print(f"GATING CHECK FAIL: {len(problems)} problem{'s' if len(problems) != 1 else ''} "
              f"({failed} of {judged} gates judged failed), first: {problems[0]}")
        sys.exit(1)
    print(f"GATING CHECK PASS: {judged} gates of {origin}, every idle edge gated and every load edge passed")


if __name__ == "__main__":
    main()

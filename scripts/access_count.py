#!/usr/bin/env python3
# Macro access and register bank load counts of a bench run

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

ACCESS_LINE = re.compile(r"^ACCESS (\S.*\S) (\w+) (\d+) (\d+) (\d+)$")
BANK_LINE = re.compile(r"^BANK (\S.*\S) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$")
CYCLES_LINE = re.compile(r"^CYCLES (\S.*\S) (\d+)$")
PROBE_WORDS = ("ACCESS", "BANK", "CYCLES")

BANK_COLUMNS = ["bank", "module", "register", "flops", "cell", "clock", "branch", "kind", "load", "delay", "note"]
PIN_COLUMNS = ["instance", "model", "pin", "enable", "branch"]
KINDS = {"enable", "use", "none"}

started = time.monotonic()
problems = []


def log(text):
    print(f"[{time.monotonic() - started:6.1f} s] {text}", flush=True)


def problem(text):
    problems.append(text)
    print(f"FAIL {text}", flush=True)


def stop():
    print(f"ACCESS COUNT FAIL: {len(problems)} problem{'s' if len(problems) != 1 else ''}, first: {problems[0]}",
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
    if problems:
        stop()
    return rows


def module_texts(files):
    texts = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[match.group(1)] = match.group(2)
    return texts


def check_banks(banks, texts):
    """Each row names a module of the design and registers that it assigns on a clock edge."""
    for row in banks:
        name = row["bank"]
        if row["module"] not in texts:
            problem(f"bank table: {name}: no module {row['module']} in the design")
            continue
        if row["kind"] not in KINDS:
            problem(f"bank table: {name}: kind {row['kind']} is not one of {', '.join(sorted(KINDS))}")
        if not row["flops"].isdigit() or not row["delay"].isdigit():
            problem(f"bank table: {name}: flops and delay must be whole numbers")
        if row["kind"] == "none" and row["load"] != "1'b1":
            problem(f"bank table: {name}: a bank of kind none loads on every edge (1'b1)")
        body = texts[row["module"]]
        for register in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", row["register"])):
            if not re.search(rf"\b{register}\b(\s*\[[^\]]*\]|\.\w+)*\s*<=", body):
                problem(f"bank table: {name}: {row['module']} assigns no register {register}")
    if problems:
        stop()


def bind_key(row):
    return (row["module"], row["register"], row["clock"], row["load"], row["delay"])


def write_binds(banks, path):
    """One probe for each module, register and condition; the instance path tells the rows apart."""
    keys = []
    for row in banks:
        if bind_key(row) not in keys:
            keys.append(bind_key(row))
    lines = ["// Bank probes, written by scripts/access_count.py from the bank table", ""]
    for index, (module, register, clock, load, delay) in enumerate(keys):
        items = [item.strip() for item in register.strip("{}").split(",")]
        width = " + ".join(f"$bits({item})" for item in items)
        value = f"{{>>{{{', '.join(items)}}}}}"
        lines.append(f"bind {module} power_bank_probe #(.WIDTH({width}), .DELAY({delay}), .ROW(\"{index}\")) "
                     f"u_power_bank_{index} (.clock({clock}), .load({load}), .value({value}));")
    Path(path).write_text("\n".join(lines) + "\n")
    return {key: index for index, key in enumerate(keys)}


def instance_path(printed, bench_top):
    """The design path of the instance that holds a probe, from the probe's printed name."""
    path = printed.replace("\\", "").replace(" ", "")
    prefix = f"{bench_top}.{BENCH_INSTANCE}."
    if not path.startswith(prefix) or "." not in path[len(prefix):]:
        return None
    return path[len(prefix):].rsplit(".", 1)[0]


def parse_output(lines, bench_top):
    access, banks, cycles = [], [], []
    for line in lines:
        text = line.strip()
        if not text.startswith(PROBE_WORDS):
            continue
        match = ACCESS_LINE.match(text) or BANK_LINE.match(text) or CYCLES_LINE.match(text)
        path = instance_path(match.group(1), bench_top) if match else None
        if match is None or (path is None and not text.startswith("CYCLES")):
            problem(f"probe output: line not understood: {text}")
            continue
        numbers = [int(value) for value in match.groups()[2 if text.startswith("ACCESS") else 1:]]
        if text.startswith("ACCESS"):
            access.append({"instance": path, "pin": match.group(2), "edges": numbers[0], "accesses": numbers[1],
                           "unknown": numbers[2]})
        elif text.startswith("BANK"):
            banks.append({"instance": path, "bind": int(numbers[0]), "width": numbers[1], "edges": numbers[2],
                          "loads": numbers[3], "changes": numbers[4], "unknown": numbers[5]})
        else:
            cycles.append(numbers[0])
    return access, banks, cycles


def pattern_of(bank):
    """Regular expression of the instances of a bank row, with [*] for any index."""
    instance = bank.rsplit(".", 1)[0]
    return re.compile(re.escape(instance).replace(r"\[\*\]", r"\[\d+\]") + "$")


def match_access(pins, access):
    rows = []
    for pin in pins:
        found = [entry for entry in access if entry["instance"] == pin["instance"] and entry["pin"] == pin["pin"]]
        if not found:
            problem(f"macro pin {pin['instance']} {pin['pin']}: no count in the simulation's output")
            continue
        if len(found) > 1:
            problem(f"macro pin {pin['instance']} {pin['pin']}: {len(found)} counts in the simulation's output")
            continue
        rows.append((pin, found[0]))
    known = {(pin["instance"], pin["pin"]) for pin in pins}
    for entry in access:
        if (entry["instance"], entry["pin"]) not in known:
            problem(f"macro pin {entry['instance']} {entry['pin']}: counted but not in the pin list")
    return rows


def match_banks(banks, binds, counts):
    rows = []
    claimed = set()
    for bank in banks:
        index = binds[bind_key(bank)]
        pattern = pattern_of(bank["bank"])
        found = [number for number, entry in enumerate(counts) if entry["bind"] == index and pattern.match(entry["instance"])]
        if not found:
            problem(f"bank {bank['bank']}: no count in the simulation's output")
            continue
        claimed.update(found)
        entries = [counts[number] for number in found]
        edges = {entry["edges"] for entry in entries}
        total = {key: sum(entry[key] for entry in entries) for key in ("width", "edges", "loads", "changes", "unknown")}
        total["instances"] = len(entries)
        total["same_clock"] = len(edges) == 1
        rows.append((bank, total))
    for number, entry in enumerate(counts):
        if number not in claimed:
            problem(f"bank probe {entry['bind']} at {entry['instance']}: not a row of the bank table")
    return rows


def compare_pins(path, records):
    """Set the macro counts beside those of another run and name every difference."""
    lines = Path(path).read_text().splitlines()
    other_origin = lines[0].lstrip("# ").split(";")[0] if lines and lines[0].startswith("#") else path
    body = [line.split("\t") for line in lines if line and not line.startswith("#")]
    header, rows = body[0], body[1:]
    other = {(row[1], row[2]): dict(zip(header, row)) for row in rows if row[0] == "macro"}
    differences = 0
    for record in records:
        if record[0] != "macro":
            continue
        entry = other.get((record[1], record[2]))
        if entry is None:
            print(f"DIFFERENCE {record[1]} {record[2]}: not in {path}")
            differences += 1
            continue
        mine = (record[7], record[9])
        theirs = (int(entry["clock_edges"]), int(entry["access_or_load_edges"]))
        if mine != theirs:
            print(f"DIFFERENCE {record[1]} {record[2]}: edges {mine[0]} and accesses {mine[1]} here, "
                  f"{theirs[0]} and {theirs[1]} in {other_origin}")
            differences += 1
    print(f"compared with {other_origin}: {differences} of {len(other)} macro pins differ")


def share(part, whole):
    return f"{part / whole:.4f}" if whole else "-"


def design_files(design_path):
    design = json.loads(Path(design_path).read_text())
    bench = design["bench"]
    bench_dir = Path(bench["files"][0]).parent
    return design, bench, bench_dir


def run_plusargs(design, bench, run):
    entries = [entry for entry in bench["plusargs"] if entry.split()[0] == f"+{run}" or
               ",".join(word.lstrip("+") for word in entry.split()) == run]
    if len(entries) != 1:
        problem(f"design: no single bench run named {run} among {len(bench['plusargs'])}")
        stop()
    period = design["clocks"][0]["period_ns"]
    return entries[0].split() + [f"+period_ns={period:g}"]


def simulate(simulator, build, top, seed, files, plusargs, log_path):
    build.mkdir(parents=True, exist_ok=True)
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


def bench_verdict(lines, log_path):
    if any(line.strip() == "BENCH FAIL" for line in lines) or not any(line.strip() == "BENCH PASS" for line in lines):
        problem(f"simulation: the bench did not print BENCH PASS, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Count macro accesses and register bank loads in a bench run")
    parser.add_argument("--design", required=True, help="design.json of the RTL and bench")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL (macro counts only)")
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", default="test=workload", help="bench run, by its plusargs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pins", default="power/macro_pins.tsv")
    parser.add_argument("--banks", default="power/banks.tsv")
    parser.add_argument("--probe", default="power/access_probe.sv")
    parser.add_argument("--bank-probe", default="power/bank_probe.sv")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models that the bench's cell file lacks (RTL run)")
    parser.add_argument("--macros-only", action="store_true", help="count the macro pins alone (RTL run)")
    parser.add_argument("--simulator", default=os.environ.get("POWER_SIM", ""),
                        help="command that takes: build folder, top, seed, file list, plusargs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True, help="TSV of the counts")
    parser.add_argument("--parse", help="read this log of an earlier run instead of simulating")
    parser.add_argument("--compare", help="counts of another run, whose macro pins are set beside these")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    kind = "netlist" if args.netlist else "rtl"
    counts_banks = kind == "rtl" and not args.macros_only
    source = args.netlist if args.netlist else str(Path(args.design).parent)
    origin = f"release {args.release}, {kind} {source}, run {args.run}, seed {args.seed}"
    log(f"access count of {origin}")

    design, bench, bench_dir = design_files(args.design)
    pins = read_table(args.pins, PIN_COLUMNS)
    banks = read_table(args.banks, BANK_COLUMNS) if counts_banks else []
    log(f"{len(pins)} macro pins from {args.pins}" + (f", {len(banks)} banks from {args.banks}" if banks else ""))

    # Check the bank table against the RTL and write its probes
    binds = {}
    if counts_banks:
        check_banks(banks, module_texts(design["files"]))
        binds = write_binds(banks, build / "bank_binds.sv")
        log(f"bank table checked against {len(design['files'])} RTL files, {len(binds)} probes in {build / 'bank_binds.sv'}")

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
            files = [*design["files"], bench_dir / "cells" / "asap7_cells.sv", *args.cells,
                     *sorted((bench_dir / "macros").glob("*.v")), *bench["files"], args.probe]
            if counts_banks:
                files += [args.bank_probe, build / "bank_binds.sv"]
        else:
            sys.path.insert(0, str(ROOT / "scripts"))
            import netsim
            netsim.check_name = "ACCESS COUNT"
            try:
                models = netsim.cell_models(Path(args.netlist), build / "cells")
            except SystemExit:
                problem("netlist: no cell models")
                stop()
            models = [path for path in models if path.parent.name != "macros"]
            files = [*models, *sorted((bench_dir / "macros").glob("*.v")), args.netlist, *bench["files"], args.probe]
        for path in files:
            if not Path(path).exists():
                problem(f"simulation: no file {path}")
        if problems:
            stop()
        plusargs = run_plusargs(design, bench, args.run)
        log_path = build / f"{args.run.replace('=', '_').replace(',', '_')}.log"
        lines = simulate(args.simulator, build, bench["top"], args.seed, files, plusargs, log_path)
    bench_verdict(lines, log_path)
    if problems:
        stop()

    # Parse and match the probes' lines
    access, bank_counts, cycles = parse_output(lines, bench["top"])
    log(f"probe output: {len(access)} macro pin lines, {len(bank_counts)} bank lines, {len(cycles)} cycle lines")
    if len(cycles) != 1:
        problem(f"probe output: {len(cycles)} counts of the bench clock, not one")
    pin_rows = match_access(pins, access)
    bank_rows = match_banks(banks, binds, bank_counts) if counts_banks else []
    if not counts_banks and bank_counts:
        problem(f"probe output: {len(bank_counts)} bank lines in a run without bank probes")
    if problems:
        stop()
    run_cycles = cycles[0]

    # Write the counts
    header = ["kind", "name", "clock", "branch", "flops", "rtl_bits", "run_cycles", "clock_edges", "clock_share",
              "access_or_load_edges", "change_edges", "share", "change_share", "unknown"]
    records = []
    for pin, count in pin_rows:
        records.append(["macro", pin["instance"], pin["pin"], pin["branch"], "-", "-", run_cycles, count["edges"],
                        share(count["edges"], run_cycles), count["accesses"], "-",
                        share(count["accesses"], count["edges"]), "-", count["unknown"]])
    for bank, total in bank_rows:
        edges = total["edges"]
        records.append(["bank", bank["bank"], bank["clock"], bank["branch"], bank["flops"], total["width"], run_cycles,
                        edges, share(edges, run_cycles * total["instances"]), total["loads"], total["changes"],
                        share(total["loads"], edges), share(total["changes"], edges), total["unknown"]])
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as text:
        text.write(f"# {origin}; written by scripts/access_count.py\n")
        text.write("\t".join(header) + "\n")
        for record in records:
            text.write("\t".join(map(str, record)) + "\n")
    log(f"wrote {out}")

    # Print the readable table
    print(f"\nCounts of {origin}: {run_cycles} cycles of the bench clock")
    print(f"{'kind':<6} {'name':<46} {'clock':<6} {'branch':<9} {'flops':>5} {'edges':>7} {'loads':>7} "
          f"{'changes':>7} {'share':>7} {'changed':>7} {'X':>3}")
    for record in records:
        kind_, name, clock, branch, flops, _, _, edges, _, loads, changes, ratio, changed, unknown = record
        print(f"{kind_:<6} {name:<46} {clock:<6} {branch:<9} {flops:>5} {edges:>7} {loads:>7} {changes:>7} "
              f"{ratio:>7} {changed:>7} {unknown:>3}")
    for bank, total in bank_rows:
        if total["width"] != int(bank["flops"]):
            print(f"note: {bank['bank']} has {total['width']} bits in the RTL and {bank['flops']} flops in the table")
        if not total["same_clock"]:
            print(f"note: the {total['instances']} instances of {bank['bank']} saw different clock edge counts")
    unknown = [record for record in records if record[-1]]
    if unknown:
        print(f"note: {len(unknown)} of {len(records)} rows saw an unknown enable or load condition at "
              f"{sum(record[-1] for record in unknown)} edges in all (column X), which count as neither")
    if args.compare:
        compare_pins(args.compare, records)
    print(f"ACCESS COUNT PASS: {len(pin_rows)} macro pins and {len(bank_rows)} banks of {origin}")


if __name__ == "__main__":
    main()

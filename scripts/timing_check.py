"""Checks of the block's timing views against the flat timing of the final layout."""

import argparse
import csv
import hashlib
import json
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def pattern(glob):
    """A regular expression for an SDC name pattern, whose brackets are literal."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in glob) + "$")


def sdc_ports(sdc, ports):
    """{port: kinds} from the SDC: 'budget' for a port delay, 'bound' for a delay bound that ignores the
    clock latency, 'held' for case analysis."""
    kinds = {}
    with open(sdc) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("#"):
                continue
            command = line.split(" ", 1)[0]
            if command in ("set_input_delay", "set_output_delay"):
                kind = "budget"
            elif command == "set_max_delay" and "-ignore_clock_latency" in line:
                kind = "bound"
            elif command == "set_case_analysis":
                kind = "held"
            else:
                continue
            for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", line):
                for glob in (braced or bare).split():
                    matcher = pattern(glob)
                    for port in ports:
                        if matcher.match(port):
                            kinds.setdefault(port, set()).add(kind)
    return kinds


def read_ports(path):
    with open(path) as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


def wrapper(options):
    """Write a netlist that holds the model as one cell, or the constraints it can take."""
    if options.verilog:
        with open(options.netlist) as handle:
            text = handle.read()
        start = text.index(f"module {options.top} ")
        declarations = []
        for line in text[start:].splitlines()[1:]:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
        if not declarations:
            sys.exit(f"FAIL no port of {options.top} in {options.netlist}")
        names = [name for _, _, name in declarations]
        lines = [f"// Wrapper of the {options.top} timing model, written by scripts/timing_check.py",
                 f"module {options.top}_wrapper ({', '.join(names)});"]
        lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
        connections = ", ".join(f".{name}({name})" for name in names)
        lines += [f"  {options.top} {options.instance} ({connections});", "endmodule", ""]
        with open(options.verilog, "w") as handle:
            handle.write("\n".join(lines))
        print(f"WRAPPER {options.verilog}: {len(names)} ports")

    # The wrapper has no inner pins, cells or macros: leave out what names them
    if options.sdc:
        kept, dropped = [], 0
        with open(options.sdc) as handle:
            for line in handle:
                if re.search(r"\[get_(pins|cells|nets|lib_cells)\b", line):
                    dropped += 1
                    continue
                kept.append(line)
        with open(options.constraints, "w") as handle:
            handle.writelines(kept)
        print(f"WRAPPER {options.constraints}: {dropped} lines on inner objects left out")
    return 0


def group_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def timing_group(text, pin, kind):
    """Start and end of the pin's timing group of this type."""
    start = text.index(f'pin("{pin}")')
    end = group_end(text, start)
    at = start
    while True:
        at = text.index("timing()", at, end)
        stop = group_end(text, at)
        if re.search(rf"timing_type : {kind};", text[at:stop]):
            return at, stop
        at = stop


def plant_lib(options):
    """Copy a model with s_axis_tvalid's setup tables 20 ps later and m_axis_tready's hold arc left out."""
    with open(options.model) as handle:
        text = handle.read()
    start, end = timing_group(text, "s_axis_tvalid", "setup_rising")
    later = re.sub(r"-?\d+(\.\d+)?(?=[,\"])", lambda match: f"{float(match.group(0)) + 20:g}",
                   text[start:end].split("rise_constraint", 1)[1])
    text = text[:start] + text[start:end].split("rise_constraint", 1)[0] + "rise_constraint" + later + text[end:]
    start, end = timing_group(text, "m_axis_tready", "hold_rising")
    text = text[:start] + text[end:]
    with open(options.bad, "w") as handle:
        handle.write(text)
    print(f"PLANT {options.bad}: s_axis_tvalid setup 20 ps later, m_axis_tready without its hold arc")
    return 0


def lib(options):
    """Compare each port's slack from the model in its wrapper with the flat layout's."""
    insertion = {}
    for path in options.insertion:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                # The latest register's late arrival: its insertion, midway
                # between early and late, plus half the early-to-late spread,
                # which the reference register's own arrivals give
                key = (row["mode"], row["corner"])
                spread = (float(row["late_ps"]) - float(row["early_ps"])) / 2.0
                insertion[key] = max(insertion.get(key, 0.0), float(row["high_ps"]) + spread)
    misses = 0
    largest = 0.0
    for mode, corner, model_name, flat_path, model_path, sdc in options.pair:
        flat, model = read_ports(flat_path), read_ports(model_path)
        kinds = sdc_ports(sdc, list(flat))
        if set(flat) != set(model):
            print(f"FAIL {mode}/{corner}: ports differ: {sorted(set(flat) ^ set(model))}")
            misses += 1
            continue
        print(f"== {mode} {corner} corner, model {model_name}: slack in ps, flat layout and model")
        rows = []
        for port in flat:
            kind = kinds.get(port, set())
            for side, field in (("setup", "setup_slack_ps"), ("hold", "hold_slack_ps")):
                a, b = flat[port][field], model[port][field]
                if a == "-" and b == "-":
                    continue
                if a == "-" or b == "-":
                    rows.append((port, side, a, b, None, "FAIL", "timed only in the " + ("model" if a == "-" else "flat layout")))
                    continue
                difference = float(b) - float(a)
                if "budget" in kind:
                    ok = abs(difference) <= options.bound
                    rule = f"within {options.bound:g}"
                    largest = max(largest, abs(difference))
                elif "bound" in kind:
                    # The model counts a bound that ignores the clock latency from the
                    # clock port, so it may differ by up to the insertion delay
                    allowed = insertion[(mode, corner)] + options.bound
                    ok = abs(difference) <= allowed
                    rule = f"latency ignored, within insertion {allowed:.0f}"
                else:
                    ok = abs(difference) <= options.bound
                    rule = f"within {options.bound:g}"
                    largest = max(largest, abs(difference))
                rows.append((port, side, a, b, difference, "PASS" if ok else "FAIL", rule))

        # Print buses as one row each, with their worst bit
        groups = {}
        for row in rows:
            bus = re.sub(r"\[\d+\]$", "[*]", row[0])
            key = (bus, row[1], row[5], row[6])
            if key not in groups or row[4] is None or (groups[key][4] is not None and abs(row[4]) > abs(groups[key][4])):
                groups[key] = row
        for (bus, side, verdict, rule), row in sorted(groups.items()):
            port, _, a, b, difference, _, _ = row
            shown = "-" if difference is None else f"{difference:+.2f}"
            print(f"{verdict} {bus:18s} {side:5s} {a:>10s} {b:>10s} {shown:>8s}  {rule} (worst bit {port})")
            if verdict == "FAIL":
                misses += 1
    print(f"LIB largest difference on budgeted ports {largest:.2f} ps (bound {options.bound:g}); {misses} misses")
    return 1 if misses else 0


def warnings(log):
    """Warnings and errors printed while the constraints were read."""
    found, inside, seen = [], False, False
    with open(log) as handle:
        for line in handle:
            if re.match(r"SDC .* begins$", line.strip()):
                inside, seen = True, True
            elif re.match(r"SDC .* ends$", line.strip()):
                inside = False
            elif inside and re.search(r"\b(WARNING|ERROR|Error)\b", line):
                found.append(line.strip())
    if not seen:
        found.append(f"{log} shows no reading of the constraints")
    return found


def worst(path, ports):
    """Worst slack in ps over the path groups, with or without the port groups."""
    with open(path) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        raise ValueError(f"{path} holds no path")
    selected = [check["slack"] * 1e12 for check in checks
                if (check["path_group"] in ("input_ports", "output_ports")) == ports]
    return min(selected) if selected else None


def sdc(options):
    """Judge each mode's constraints on the flat layout against sign-off's slack."""
    with open(options.signoff) as handle:
        report = json.load(handle)
    figures = report["figures"]
    with open(options.layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    layouts = {name: value for name, value in report["inputs"].items() if name.endswith(".def")}
    if digest not in layouts.values():
        print(f"FAIL sign-off report {options.signoff} is of another layout than {options.layout}")
        return 1
    items = {}
    for item in report["checks"].get("slack", {}).get("items", []):
        match = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if match:
            items[item["name"]] = float(match.group(1)) * 1e3
    misses = 0
    print(f"Worst slack in ps on the flat layout, against sign-off's ({options.signoff}), at most {options.bound:g} apart")
    print(f"{'':5s}{'mode':8s}{'corner':7s}{'check':6s}{'paths':10s}{'views':>9s}{'sign-off':>10s}{'apart':>8s}{'ports':>10s}")
    outputs = []
    for mode, corner, log, prefix in options.run:
        for message in warnings(log):
            print(f"FAIL {mode} {corner}: {message}")
            misses += 1
        for side in ("setup", "hold"):
            figure = f"{side}_slack_{mode}_{CORNERS[corner]}_ns"
            if figure not in figures:
                print(f"FAIL {mode} {corner}: sign-off has no figure {figure}")
                misses += 1
                continue
            signed = figures[figure] * 1e3
            inner = worst(f"{prefix}.{side}.json", False)
            ports = worst(f"{prefix}.{side}.json", True)

            # Port delays are stated for setup at the slow corner and hold at the fast one
            binding = (side == "setup") == (corner == "slow")
            judged = min(value for value in (inner, ports) if value is not None) if binding else inner
            scope = "all" if binding else "no ports"
            apart = judged - signed
            verdict = "PASS" if abs(apart) <= options.bound else "FAIL"
            misses += verdict == "FAIL"
            shown = "-" if ports is None else f"{ports:.2f}"
            print(f"{verdict} {mode:8s}{corner:7s}{side:6s}{scope:10s}{judged:9.2f}{signed:10.2f}{apart:+8.2f}{shown:>10s}")

            # Sign-off reports the output ports apart; show them beside the views' own
            item = f"output_{side}/{mode}/{CORNERS[corner]}"
            if binding and item in items:
                with open(f"{prefix}.{side}.json") as handle:
                    own = [check["slack"] * 1e12 for check in json.load(handle)["checks"] if check["path_group"] == "output_ports"]
                if own:
                    outputs.append(f"     {mode:8s}{corner:7s}{side:6s}{'outputs':10s}{min(own):9.2f}{items[item]:10.2f}{min(own) - items[item]:+8.2f}")
    print("Port paths are judged where the hand-off constraints state their delays, setup at the slow corner and hold at")
    print("the fast one. At the other corner their slack moves by the difference in insertion delay that each file states.")
    if outputs:
        print("Output ports, not judged: the views count each output delay from the clock port, so they lose the credit for")
        print("the clock path that the launching register shares with the reference register in the project's constraints,")
        print("and sign-off times on parasitics and library copies of its own.")
        print("\n".join(outputs))
    print(f"SDC {len(options.run)} mode and corner runs; {misses} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist")
    command.add_argument("--top", required=True)
    command.add_argument("--instance", default="u_block")
    command.add_argument("--verilog")
    command.add_argument("--sdc")
    command.add_argument("--constraints")
    command = commands.add_parser("plant-lib")
    command.add_argument("model")
    command.add_argument("bad")
    command = commands.add_parser("lib")
    command.add_argument("--bound", type=float, default=3.0)
    command.add_argument("--insertion", nargs="+", required=True)
    command.add_argument("--pair", nargs=6, action="append", required=True,
                         metavar=("MODE", "CORNER", "MODEL", "FLAT_PORTS", "MODEL_PORTS", "SDC"))
    command = commands.add_parser("sdc")
    command.add_argument("--bound", type=float, default=3.0)
    command.add_argument("--signoff", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--run", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "LOG", "PREFIX"))
    options = parser.parse_args()
    return {"wrapper": wrapper, "plant-lib": plant_lib, "lib": lib, "sdc": sdc}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())

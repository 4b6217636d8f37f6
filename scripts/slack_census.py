#!/usr/bin/env python3
"""Failing setup endpoints of a sign-off run, by unit and by kind.

Reads the endpoint table that sign-off's timing step leaves for each mode
and corner (timing/MODE/CORNER/sta.tsv) and counts the endpoints whose setup
slack is under a bound.

    slack_census.py RUN_FOLDER [--modes func capture mbist] [--corner SS] [--below 0]
"""

import argparse
import collections
import sys
from pathlib import Path


def unit_of(pin):
    """The unit of a pin: its first two levels of hierarchy, or one."""
    parts = pin.split("/")[0].split(".")
    if len(parts) == 1:
        return "top"
    levels = [parts[0]]
    if len(parts) > 2 and parts[1].startswith("u_"):
        levels.append(parts[1])
    return ".".join(levels)


def kind_of(end, start, end_is_port):
    """Register to register, port, macro or scan."""
    if end_is_port == "1":
        return "output port"
    if "/" not in start:
        return "input port"
    if ".u_macro/" in end or ".u_macro/" in start:
        return "macro"
    if end.endswith("/SI") or start.startswith("scan_lockup_") or end.startswith("scan_lockup_"):
        return "scan"
    return "register"


def read_table(path):
    """Setup rows of one table: (slack_ns, end, start, end_is_port)."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                raise SystemExit(f"FAIL {path}:{number}: a slack row with {len(fields)} fields")
            _, _, role, end_is_port, slack, end, start = fields[:7]
            if role not in ("setup", "recovery"):
                continue
            rows.append((float(slack), end, start, end_is_port))
    if not rows:
        raise SystemExit(f"FAIL {path}: no setup slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run")
    parser.add_argument("--modes", nargs="+", default=["func", "capture", "mbist"])
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ps")
    options = parser.parse_args()

    for mode in options.modes:
        path = Path(options.run) / "timing" / mode / options.corner / "sta.tsv"
        if not path.exists():
            print(f"FAIL {path} does not exist")
            return 1
        rows = read_table(path)
        failing = [row for row in rows if row[0] * 1000 < options.below]
        worst = min(row[0] for row in rows) * 1000
        total = sum(row[0] for row in failing) * 1000
        print(f"CENSUS {mode} {options.corner}: worst setup {worst:.1f} ps, {len(failing)} of {len(rows)} endpoints "
              f"under {options.below:g} ps, total {total:.1f} ps")
        groups = collections.defaultdict(list)
        for slack, end, start, end_is_port in failing:
            groups[(unit_of(end), kind_of(end, start, end_is_port))].append((slack * 1000, end))
        print(f"  {'unit':28} {'kind':12} {'endpoints':>9} {'worst ps':>9} {'total ps':>9}  worst endpoint")
        for (unit, kind), ends in sorted(groups.items(), key=lambda item: min(e[0] for e in item[1])):
            slack, end = min(ends)
            print(f"  {unit:28} {kind:12} {len(ends):9d} {slack:9.1f} {sum(e[0] for e in ends):9.1f}  {end}")
        kinds = collections.Counter(kind for (_, kind), ends in groups.items() for _ in ends)
        print("  by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Timing margins from sign-off's own endpoint tables.

Reads timing/MODE/CORNER/sta.tsv of a sign-off run (its 'slack' rows: check,
kind, output flag, slack in ns, endpoint, startpoint) and prints, for each
mode, the worst setup slack between flip-flops at the slow corner and the
worst hold slack at the fast corner, the latch endpoints whose setup slack is
0.0 because time is borrowed, and the hold slack of the chain links into and
out of each such latch in the shift mode at both corners. Exits 1 when a
table is missing, a slack row cannot be read, or a figure it must give has
no row (seen on a table with one slack row cut short).

    margins.py SIGNOFF_RUN_FOLDER [--map scan_chains.tsv]
"""

import argparse
import os
import sys

MODES = ("func", "capture", "shift", "mbist")


def read_slacks(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: slack row with {len(fields)} fields")
            check, kind, output, slack, endpoint, startpoint = fields[1:]
            rows.append({"check": check, "kind": kind, "output": output == "1",
                         "slack_ps": float(slack) * 1000.0, "endpoint": endpoint, "startpoint": startpoint})
    if not rows:
        raise ValueError(f"{path}: no slack rows")
    return rows


def flop_pin(pin):
    """A register's data or scan input, not a latch, port or gate input."""
    instance, _, name = pin.rpartition("/")
    return bool(instance) and name in ("D", "SI") and not instance.startswith("scan_lockup_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off output folder, holding timing/MODE/CORNER/sta.tsv")
    args = parser.parse_args()

    tables = {}
    for mode in MODES:
        for corner in ("SS", "FF"):
            path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                print(f"FAIL missing {path}")
                return 1
            print(f"reading {mode} {corner}", file=sys.stderr)
            try:
                tables[mode, corner] = read_slacks(path)
            except ValueError as error:
                print(f"FAIL {error}")
                return 1

    print(f"{'Mode':8s} {'Setup SS, flop to flop':>24s} {'Hold FF':>10s}  worst setup and hold endpoints")
    for mode in MODES:
        setup = [row for row in tables[mode, "SS"] if row["kind"] == "setup" and row["check"] == "max"
                 and flop_pin(row["endpoint"]) and flop_pin(row["startpoint"].replace("/QN", "/D"))]
        hold = [row for row in tables[mode, "FF"] if row["check"] == "min"]
        if not setup or not hold:
            print(f"FAIL {mode}: no flop-to-flop setup row or no hold row")
            return 1
        worst_setup = min(setup, key=lambda row: row["slack_ps"])
        worst_hold = min(hold, key=lambda row: row["slack_ps"])
        print(f"{mode:8s} {worst_setup['slack_ps']:+21.1f} ps {worst_hold['slack_ps']:+7.1f} ps  "
              f"{worst_setup['endpoint']}, {worst_hold['endpoint']}")

    print()
    print("Latches that borrow time (setup slack 0.0 ps at SS), and hold of their chain links in shift")
    borrowing = sorted({row["endpoint"].rpartition("/")[0] for mode in MODES for row in tables[mode, "SS"]
                        if row["kind"] == "latch setup" and row["slack_ps"] == 0.0})
    if not borrowing:
        print("none")
    for latch in borrowing:
        modes = [mode for mode in MODES if any(row["kind"] == "latch setup" and row["slack_ps"] == 0.0
                                              and row["endpoint"].startswith(latch + "/") for row in tables[mode, "SS"])]
        launch = [row["startpoint"] for row in tables["shift", "SS"] if row["endpoint"] == latch + "/D"]
        print(f"{latch}: borrows in {', '.join(modes)}; launched by {', '.join(sorted(set(launch))) or 'no row'}")
        for corner in ("SS", "FF"):
            into = [row for row in tables["shift", corner] if row["check"] == "min" and row["endpoint"] == latch + "/D"]
            out = [row for row in tables["shift", corner] if row["check"] == "min" and row["startpoint"].startswith(latch + "/")]
            if not into or not out:
                print(f"FAIL {latch}: no shift hold row into or out of it at {corner}")
                return 1
            worst_out = min(out, key=lambda row: row["slack_ps"])
            print(f"    shift {corner}: hold into the latch {min(row['slack_ps'] for row in into):+.1f} ps, "
                  f"out of it {worst_out['slack_ps']:+.1f} ps at {worst_out['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from sign-off's reports.

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of a sign-off run folder and
prints, for each, the path with the least slack: its start and end, the
slack, and the stages of the data path that take longest. Where that path
ends at a latch, the worst path that does not end at a latch follows it,
labelled "worst to non-latch". That path may start or end at a port or an
internal pin, so it is not the worst path between flip-flops (margins.py
gives that figure).
"""

import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def paths(text):
    """Split a report into paths, each a list of its lines."""
    current = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and current:
            yield current
            current = []
        current.append(line)
    if current:
        yield current


def parse(lines):
    start = end = group = None
    slack = None
    stages = []
    arrival_done = False
    clock_seen = 0
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            slack = float(line.split()[0])
        elif "data arrival time" in line:
            arrival_done = True
        elif not arrival_done:
            if "clock" in line and "edge)" in line:
                clock_seen += 1
            found = STAGE.match(line)
            if found:
                delay = float(found.group(2))
                pin, cell = found.group(5), found.group(6)
                stages.append((delay, pin, cell))
    if slack is None or start is None or end is None:
        raise ValueError("a path without start, end or slack")
    return {"start": start, "end": end, "group": group, "slack": slack, "stages": stages}


def data_stages(path):
    """The stages from the startpoint's clock pin on, without the clock tree."""
    stages = path["stages"]
    start_cell = path["start"].split()[0]
    for index, (_, pin, _) in enumerate(stages):
        if pin.startswith(start_cell + "/") or pin == start_cell.split(" ")[0]:
            return stages[index:]
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder (holds timing/)")
    parser.add_argument("--stages", type=int, default=3, help="longest stages to list")
    args = parser.parse_args()

    timing = Path(args.run) / "timing"
    if not timing.is_dir():
        sys.exit(f"path_excerpt: no timing folder in {args.run}")
    failures = 0
    for mode in sorted(p.name for p in timing.iterdir() if p.is_dir()):
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    print(f"FAIL {mode} {corner} {check}: no report {report}")
                    failures += 1
                    continue
                try:
                    found = [parse(lines) for lines in paths(report.read_text()) if any(
                        "slack (" in line for line in lines)]
                except ValueError as error:
                    print(f"FAIL {mode} {corner} {check}: {error}")
                    failures += 1
                    continue
                if not found:
                    print(f"FAIL {mode} {corner} {check}: no path in {report}")
                    failures += 1
                    continue
                worst = min(found, key=lambda path: path["slack"])
                shown = [("worst", worst)]
                others = [path for path in found if "latch" not in path["end"]]
                if "latch" in worst["end"] and others:
                    shown.append(("worst to non-latch", min(others, key=lambda path: path["slack"])))
                for label, path in shown:
                    print(f"{mode:8} {corner} {check:5} {label:18} slack {path['slack'] * 1000:8.1f} ps  "
                          f"({path['group']})")
                    print(f"    from {path['start']}")
                    print(f"    to   {path['end']}")
                    stages = [stage for stage in data_stages(path) if not stage[1].endswith("/CLK")]
                    for delay, pin, cell in sorted(stages, reverse=True)[:args.stages]:
                        print(f"    {delay * 1000:6.1f} ps  {pin} ({cell})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

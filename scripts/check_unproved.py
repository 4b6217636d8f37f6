#!/usr/bin/env python3
"""Fail if the RTL proof left a register of a changed cone unproved."""

import argparse
import re
import sys

KINDS = ("undecided registers ", "only in the final netlist: ", "only in the RTL: ")


def pattern(text):
    """A register name with * as its only wildcard."""
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points", help="list of unproved points of sign-off's rtl check")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers of the changed cones, * as wildcard")
    parser.add_argument("--release", required=True, help="release judged, for the log")
    args = parser.parse_args()

    try:
        lines = [line.rstrip("\n") for line in open(args.points) if line.strip()]
    except OSError as error:
        print(f"FAIL unproved: cannot read {args.points}: {error}")
        return 1
    print(f"Unproved points of release {args.release}: {len(lines)} lines in {args.points}")

    changed = [pattern(name) for name in args.registers]
    failures = 0
    counts = {kind: 0 for kind in KINDS}
    for line in lines:
        kind = next((kind for kind in KINDS if line.startswith(kind)), None)
        if kind is None:
            print(f"FAIL unproved: line not understood: {line}")
            failures += 1
            continue
        counts[kind] += 1
        name = line[len(kind):].strip()
        bare = name.split("$", 1)[0]
        if any(rule.match(name) or rule.match(bare) for rule in changed):
            print(f"FAIL unproved: {kind.strip().rstrip(':')} {name} is in a changed cone")
            failures += 1

    summary = ", ".join(f"{count} {kind.strip().rstrip(':')}" for kind, count in counts.items())
    if failures:
        print(f"Unproved point check of release {args.release}: FAIL, {failures} findings ({summary})")
        return 1
    print(f"Unproved point check of release {args.release}: PASS, no register of "
          f"{len(args.registers)} changed-cone names among {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

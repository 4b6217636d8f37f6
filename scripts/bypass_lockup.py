#!/usr/bin/env python3
"""Bypass one lockup latch in a copy of a DEF, as a planted fault.

Moves every load of the latch's output net onto the net that drives its D
pin, so that the chain link skips the latch. Only the connections change;
the wiring is left as it was, which the floorplan check does not read.

    bypass_lockup.py IN.def OUT.def LATCH
"""

import re
import sys


def main():
    source, target, latch = sys.argv[1:4]
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    output = re.search(r"\n    - (\S+) \( " + re.escape(latch) + r" Q \)(.*?) \+ USE", nets)
    data = re.search(r"\n    - (\S+) (.*?)\( " + re.escape(latch) + r" D \)(.*?) \+ USE", nets)
    if not output or not data:
        print(f"bypass_lockup: {latch} has no Q or D net in {source}")
        return 1
    loads = output.group(2).strip()
    if not loads:
        print(f"bypass_lockup: {latch} drives nothing")
        return 1

    # Take the loads off the latch's output and hang them on its input
    nets = nets.replace(output.group(0), f"\n    - {output.group(1)} ( {latch} Q ) + USE", 1)
    data = re.search(r"\n    - (\S+) (.*?)\( " + re.escape(latch) + r" D \)(.*?) \+ USE", nets)
    nets = nets.replace(data.group(0), data.group(0)[:-len(" + USE")] + f" {loads} + USE", 1)
    open(target, "w").write(text[:start] + nets + text[end:])
    print(f"bypass_lockup: {loads} moved from {output.group(1)} to {data.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

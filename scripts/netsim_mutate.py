#!/usr/bin/env python3
# Faulty copies of a netlist or chain map, for the netlist checks to fail on

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402
from netsim import log  # noqa: E402


def tie_pin(text, instance, pin, value):
    """Connect one input pin of one instance to a constant."""
    escaped = "\\" + instance if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
    head = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if not head:
        netsim.fail(f"no instance {instance}")
    end = text.index(");", head.end())
    body = text[head.end():end]
    connection = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", body)
    if not connection:
        netsim.fail(f"{instance} has no pin {pin}")
    log(f"{instance}.{pin}: {connection.group(1).strip()} replaced by 1'b{value}")
    start = head.end() + connection.start(1)
    return text[:start] + f"1'b{value}" + text[head.end() + connection.end(1):]


def chain_cell(map_path, chain, position):
    """Instance and scan input pin of one map position."""
    for line in Path(map_path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == str(chain) and fields[1] == str(position):
            instance = fields[2].replace("\\", "")
            if fields[3] == "SI":
                return instance, "SI"
            return instance.rsplit(".", 1)[0] + ".u_scan_mux", fields[3]
    netsim.fail(f"{map_path} has no position {position} in chain {chain}")


def swap_map(lines, chain, first, second):
    """Swap the instances of two positions of one chain."""
    rows = {}
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == str(chain) and fields[1] in (str(first), str(second)):
            rows[fields[1]] = (number, fields)
    if len(rows) != 2:
        netsim.fail(f"chain {chain} has no positions {first} and {second}")
    (one, a), (two, b) = rows[str(first)], rows[str(second)]
    a[2], b[2] = b[2], a[2]
    lines[one] = "\t".join(a) + "\n"
    lines[two] = "\t".join(b) + "\n"
    log(f"chain {chain}: positions {first} and {second} swapped in the map")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to copy")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE:PIN:VALUE")
    parser.add_argument("--map", help="chain map to copy, or to find --break in")
    parser.add_argument("--break", dest="broken", action="append", default=[], metavar="CHAIN:POSITION",
                        help="tie the scan input of this map position low")
    parser.add_argument("--swap", action="append", default=[], metavar="CHAIN:POSITION:POSITION")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if arguments.netlist:
        text = Path(arguments.netlist).read_text()
        for broken in arguments.broken:
            chain, position = broken.split(":")
            instance, pin = chain_cell(arguments.map, chain, position)
            text = tie_pin(text, instance, pin, "0")
        for tie in arguments.tie:
            instance, pin, value = tie.rsplit(":", 2)
            text = tie_pin(text, instance, pin, value)
        out.write_text(text)
    elif arguments.map:
        lines = Path(arguments.map).read_text().splitlines(keepends=True)
        for swap in arguments.swap:
            chain, first, second = map(int, swap.split(":"))
            lines = swap_map(lines, chain, first, second)
        out.write_text("".join(lines))
    else:
        netsim.fail("give --netlist or --map")
    log(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Splice the wiring of some nets from one DEF into another."""

import argparse
import sys


def bare(name):
    return name.replace("\\", "")


def read_nets(path):
    """Lines of the file, and the span of lines of each net in NETS."""
    lines = open(path).read().split("\n")
    spans = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            start = index
            name = bare(line.split()[1])
        if start is not None and line.rstrip().endswith(";"):
            spans[name] = (start, index + 1)
            start = None
    return lines, spans


def connections(lines, span):
    """The ( instance pin ) pairs of a net, before its wiring."""
    text = " ".join(lines[span[0]:span[1]])
    head = text.split("+", 1)[0]
    tokens = head.replace("(", " ( ").replace(")", " ) ").split()
    pairs = set()
    for index, token in enumerate(tokens):
        if token == "(":
            pairs.add((bare(tokens[index + 1]), tokens[index + 2]))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF that takes the wiring")
    parser.add_argument("routed", help="DEF that gives it")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    print(f"splice_nets: reading {args.base}", flush=True)
    base_lines, base_spans = read_nets(args.base)
    print(f"splice_nets: reading {args.routed}", flush=True)
    routed_lines, routed_spans = read_nets(args.routed)

    replacement = {}
    for name in names:
        if name not in base_spans or name not in routed_spans:
            sys.exit(f"splice_nets: net {name} is missing from "
                     f"{args.base if name not in base_spans else args.routed}")
        if connections(base_lines, base_spans[name]) != connections(routed_lines, routed_spans[name]):
            sys.exit(f"splice_nets: net {name} connects other pins in the two files")
        start, end = routed_spans[name]
        if not any("ROUTED" in line for line in routed_lines[start:end]):
            sys.exit(f"splice_nets: net {name} has no wiring in {args.routed}")
        replacement[base_spans[name][0]] = (base_spans[name][1], routed_lines[start:end])

    out = []
    index = 0
    while index < len(base_lines):
        if index in replacement:
            end, lines = replacement[index]
            out.extend(lines)
            index = end
        else:
            out.append(base_lines[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice_nets: {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""

import argparse
import json

COPIED = ("rtl/", "tb/", "tests/", "model/")


def moved(path, prefix):
    return f"{prefix}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the checkout")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    prefix = args.prefix.rstrip("/")
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["inc"] = [moved(path, prefix) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, prefix) for path in bench.get(key, [])]
    design["model"] = moved(design["model"], prefix)

    with open(args.out, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")
    print(f"patched_design: {args.out} reads {len(design['files'])} sources from {prefix}")


if __name__ == "__main__":
    main()

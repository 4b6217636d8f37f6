#!/usr/bin/env python3
# Memory BIST check of a netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402
from netsim import log  # noqa: E402

# Macros in the order of the fail bits, with their words and bits
MACROS = [
    ("dl512", 256, 64), ("dl256", 128, 64), ("dl128", 128, 64), ("dl64", 64, 64), ("dl32", 32, 46),
    ("spec_pos_a", 256, 64), ("spec_pos_b", 256, 64), ("spec_neg_a", 256, 64), ("spec_neg_b", 256, 64),
    ("coef_pos", 256, 64), ("coef_neg", 256, 64), ("cand_pos", 64, 64), ("cand_neg", 64, 64),
]
BIST_CYCLE_LIMIT = 30000
RELEASE_1_3_IDCODE = "0x15B01001"


def stuck_bit(index):
    """A different word, bit and value for each macro."""
    name, words, bits = MACROS[index]
    return f"u_{name}.", (37 * index + 5) % words, (11 * index + 3) % bits, index % 2


def bist_run(binary, build, label, plusargs, expected):
    status, lines = netsim.run(binary, [*plusargs, f"+expect_fails={expected:04x}"], build / f"bist_{label}.log")
    cycles = None
    fails = None
    stuck_models = 0
    verdict = None
    for line in lines:
        if "stuck at" in line:
            stuck_models += 1
        match = re.match(r"BIST CYCLES (\d+)", line)
        if match:
            cycles = int(match.group(1))
        match = re.match(r"BIST STATUS ([0-9a-f]{4}) ", line)
        if match:
            fails = int(match.group(1), 16) >> 3
        if line.startswith("BIST RUN "):
            verdict = line
        if "error" in line.lower() and "BIST RUN" not in line:
            log(f"  {line}")
    problems = []
    if status != 0 or verdict is None:
        problems.append(f"the simulation ended with status {status} and no verdict")
    elif verdict != "BIST RUN PASS":
        problems.append(verdict)
    if cycles is None or fails is None:
        problems.append("no status or cycle count was printed")
    elif cycles > BIST_CYCLE_LIMIT:
        problems.append(f"{cycles} cycles, above {BIST_CYCLE_LIMIT}")
    elif fails != expected:
        problems.append(f"fail bits {fails:013b}, {expected:013b} expected")
    if plusargs and stuck_models != 1:
        problems.append(f"the stuck bit landed in {stuck_models} macro models, one expected")
    return cycles, fails, problems


def clocked_copy(bench, period_ns, build):
    """Write a copy of the bench whose core clock has another period."""
    text = bench.read_text()
    line = "localparam real CLK_HALF_NS = 0.5;"
    if text.count(line) != 1:
        netsim.fail(f"{bench} does not set the core clock's half period in one line: {line}")
    copy = build / "bist_tb.sv"
    copy.write_text(text.replace(line, f"localparam real CLK_HALF_NS = {period_ns / 2};"))
    log(f"core clock at {period_ns} ns, from a copy of {bench.name} in {build}")
    return copy


def names(bits):
    listed = [MACROS[m][0] for m in range(len(MACROS)) if bits is not None and bits >> m & 1]
    return " ".join(listed) if listed else "none"


def main():
    netsim.check_name = "BIST"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default="build/netsim")
    parser.add_argument("--only", help="run the clean run and the stuck runs of these macros, comma separated")
    parser.add_argument("--clock-ns", type=float,
                        help="core clock period; the bench then runs from a copy with this period in place of 1 ns")
    parser.add_argument("--idcode", default=RELEASE_1_3_IDCODE,
                        help="IDCODE that the netlist must shift out (default release 1.3's)")
    parser.add_argument("--release", default="1.3", help="release of the netlist, for the messages")
    arguments = parser.parse_args()
    try:
        idcode = int(arguments.idcode, 16)
    except ValueError:
        netsim.fail(f"--idcode {arguments.idcode} is not a hexadecimal number")
    if not 0 <= idcode < 1 << 32:
        netsim.fail(f"--idcode {arguments.idcode} does not fit in 32 bits")
    judged = f"release {arguments.release}, IDCODE 0x{idcode:08X}"
    log(f"{judged} expected of {arguments.netlist}")
    netlist = Path(arguments.netlist)
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    if not netlist.exists():
        netsim.fail(f"{netlist} does not exist")
    selected = range(len(MACROS))
    if arguments.only:
        wanted = arguments.only.split(",")
        selected = [m for m in selected if MACROS[m][0] in wanted]
        if len(selected) != len(wanted):
            netsim.fail(f"unknown macro in --only {arguments.only}")

    bench = netsim.ROOT / "tb/netlist/bist_tb.sv"
    if arguments.clock_ns:
        bench = clocked_copy(bench, arguments.clock_ns, build)
    binary = netsim.build("bist_tb", [bench], netlist, build, extra=[f"-GEXPECT_IDCODE={idcode}"])
    errors = []

    # Clean run
    log("clean run of all 13 macros")
    cycles, fails, problems = bist_run(binary, build, "clean", [], 0)
    log(f"  clean: {cycles} cycles, fails {names(fails)}")
    errors += [f"clean run: {problem}" for problem in problems]

    # One stuck bit in each macro
    log("macro        stuck bit (word:bit:value)  fails reported")
    for index in selected:
        path, word, bit, value = stuck_bit(index)
        label = MACROS[index][0]
        run_cycles, fails, problems = bist_run(binary, build, label, [f"+stuck={path}:{word}:{bit}:{value}"],
                                               1 << index)
        verdict = "ok" if not problems else "WRONG"
        log(f"{label:12} {word:3d}:{bit:2d}:{value}                   {names(fails)}  {verdict}")
        errors += [f"stuck bit in {label}: {problem}" for problem in problems]

    for error in errors:
        log(f"FAIL {error}")
    if errors:
        print(f"BIST FAIL: {judged}: {len(errors)} errors on {netlist}", flush=True)
        return 1
    print(f"BIST PASS: {judged}: IDCODE read back, clean run in {cycles} cycles, and each of {len(selected)} "
          "stuck bits reported in its macro alone", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

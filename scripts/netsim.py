# Netlist simulation helpers

import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.v"))
SIMULATOR = os.environ.get("VERILATOR", "verilator")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "SLVT", "RVT"]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

started = time.monotonic()
check_name = "NETLIST CHECK"


def log(text):
    print(f"[{time.monotonic() - started:7.1f} s] {text}", flush=True)


def fail(text):
    """Stop a check that cannot run, which counts as a failure."""
    log(f"error: {text}")
    print(f"{check_name} FAIL: {text.splitlines()[0]}", flush=True)
    sys.exit(2)


def kit_libraries():
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    libraries = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {threshold} Liberty in {platform}")
            libraries.append(found[0])
    return libraries


def digest(paths, extra=""):
    sha = hashlib.sha256(extra.encode())
    for path in paths:
        sha.update(Path(path).read_bytes())
    return sha.hexdigest()


def netlist_instances(netlist):
    """Master and instance name of every cell in the top module."""
    instances = []
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        fail(f"no cell instances found in {netlist}")
    return instances


def clock_gate_model(name):
    return (f"module {name} (GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n"
            "  input ENA, SE, CLK;\n"
            "  reg open;\n"
            "  always @*\n"
            "    if (!CLK) open = ENA | SE;\n"
            "  assign GCLK = CLK & open;\n"
            "endmodule\n")


# A lockup latch that opens at the edge on which the next cell samples must
# pass its held bit, as it does in silicon, where the latch's own delay comes
# after the edge. The latch output is therefore delayed by one picosecond.
def latch_model(name):
    open_level = "CLK" if name.startswith("DHL") else "!CLK"
    return (f"module {name} (Q, D, CLK);\n"
            "  output Q;\n"
            "  input D, CLK;\n"
            "  reg state;\n"
            "  always @*\n"
            f"    if ({open_level}) state = D;\n"
            "  assign #0.001 Q = state;\n"
            "endmodule\n")


def cell_models(netlist, build):
    """Models of the kit cells from Liberty, and of the clock gates, which Liberty leaves out."""
    build.mkdir(parents=True, exist_ok=True)
    libraries = kit_libraries()
    models = build / "cells.v"
    stamp = build / "cells.sha"
    key = digest(libraries, "cells-2")
    if not (models.exists() and stamp.exists() and stamp.read_text() == key):
        log(f"writing cell models from {len(libraries)} Liberty files")
        script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
        script += "delete ICG* DLL* DHL*\nwrite_verilog -noattr " + str(models) + "\n"
        (build / "cells.ys").write_text(script)
        result = subprocess.run(["yosys", "-q", "-s", str(build / "cells.ys")], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0 or not models.exists():
            fail("cell models were not written:\n" + result.stdout[-2000:] + result.stderr[-2000:])
        stamp.write_text(key)
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    for path in MACRO_MODELS:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))

    masters = sorted({master for master, _ in netlist_instances(netlist)})
    gates = [master for master in masters if master.startswith("ICG")]
    latches = [master for master in masters if re.match(r"D[HL]Lx", master)]
    own = "`timescale 1ns/1ps\n" + "".join(map(clock_gate_model, gates)) + "".join(map(latch_model, latches))
    if not (build / "own_cells.v").exists() or (build / "own_cells.v").read_text() != own:
        (build / "own_cells.v").write_text(own)
    missing = [master for master in masters if master not in defined and master not in gates + latches]
    if missing:
        fail("no model for " + ", ".join(missing))
    log(f"{len(masters)} cell types in the netlist, {len(gates)} clock gates and {len(latches)} latches among them")
    return [models, build / "own_cells.v"] + MACRO_MODELS


def build(top, sources, netlist, build_dir, extra=()):
    """Compile a testbench with the netlist, unless the same inputs were compiled last time."""
    build_dir = Path(build_dir)
    library = cell_models(netlist, build_dir)
    inputs = [*library, netlist, *sources]
    # Compile the generated code without optimization: the build is then five
    # times faster, and the short runs barely slower.
    options = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-UNOPTFLAT", "--x-initial", "unique",
               "--x-assign", "unique", "-O1", "--build-jobs", "2",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", top, "-Mdir", str(build_dir / top), "-o", "sim", *extra]
    key = digest(inputs, " ".join(options))
    binary = build_dir / top / "sim"
    stamp = build_dir / top / "inputs.sha"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        log(f"{top}: the simulator's build is up to date")
        return binary
    log(f"{top}: building with {netlist}")
    command = [SIMULATOR, *options, *map(str, inputs)]
    log_path = build_dir / f"{top}.build.log"
    with open(log_path, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        tail = log_path.read_text().splitlines()[-30:]
        fail(f"{top}: the build failed, see {log_path}\n" + "\n".join(tail))
    stamp.write_text(key)
    log(f"{top}: built")
    return binary


def run(binary, plusargs, log_path, seed=1):
    """Run a build, echo its progress lines and return its output."""
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs]
    lines = []
    with open(log_path, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            lines.append(line.rstrip("\n"))
        process.wait()
    return process.returncode, lines

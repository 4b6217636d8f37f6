#!/usr/bin/env python3
# Inputs of the four-state reset simulation of a netlist

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402
from netsim import log  # noqa: E402

# Valid and handshake outputs of the units, by their port names, and the two
# reset registers. Each must be found as a register in the netlist.
PORT_REGISTERS = [
    "u_input.cfg_valid", "u_input.tag_valid", "u_input.fft_step", "u_fft.out_valid",
    "u_spec_writer.fft_may_step", "u_spec_writer.spec_wr_valid", "u_spec_writer.landed",
    "u_regs.coef_req_valid", "u_backend.coef_req_ready", "u_backend.coef_rd_valid",
    "u_backend.coef_clear_busy", "u_backend.pair_start", "u_pairing.pair_done",
    "u_pairing.u_lms.lms_rd_valid", "u_pairing.u_lms.lms_wr_valid", "u_pairing.pt_valid",
    "u_output.pt_ready", "u_output.rd_ready", "u_mbist.bist_hold",
    "core_rst", "datapath_rst",
]
REGISTER = re.compile(r"^(SDF[HL]x\d|DFFASRHQNx\d)")
RELEASE_1_3_IDCODE = "0x15B01001"


def main():
    netsim.check_name = "FOURSTATE"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--idcode", default=RELEASE_1_3_IDCODE,
                        help="IDCODE that the netlist must shift out (default release 1.3's)")
    parser.add_argument("--release", default="1.3", help="release of the netlist, for the messages")
    parser.add_argument("--gate-enables", action="store_true",
                        help="watch the enable of every clock gate as well")
    parser.add_argument("--watch", action="append", default=[],
                        help="another register that must be known after the reset, by its instance name")
    arguments = parser.parse_args()
    try:
        idcode = int(arguments.idcode, 16)
    except ValueError:
        netsim.fail(f"--idcode {arguments.idcode} is not a hexadecimal number")
    if not 0 <= idcode < 1 << 32:
        netsim.fail(f"--idcode {arguments.idcode} does not fit in 32 bits")
    netlist = Path(arguments.netlist).resolve()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    if not netlist.exists():
        netsim.fail(f"{netlist} does not exist")

    # Kit cell models under the threshold names of the netlist
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        netsim.fail(f"{len(sources)} kit cell models found in {platform}, 5 expected")
    text = "".join(path.read_text() for path in sources)
    models = "".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text) for threshold in ("L", "SL", "R"))
    (build / "kit_cells.v").write_text(models)
    defined = set(re.findall(r"^module\s+(\w+)", models, re.M))
    for path in netsim.MACRO_MODELS:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    instances = netsim.netlist_instances(netlist)
    masters = sorted({master for master, _ in instances})
    missing = [master for master in masters if master not in defined]
    if missing:
        netsim.fail("no kit model for " + ", ".join(missing))
    gates = [master for master in masters if master.startswith("ICG")]
    (build / "clock_gates.txt").write_text("\n".join(gates) + "\n")
    log(f"{len(masters)} cell types, kit models for all, clock gates {' '.join(gates)}")

    # Registers to watch
    registers = [name for master, name in instances if REGISTER.match(master)]
    probes = []
    for port in PORT_REGISTERS + arguments.watch:
        found = [name for name in registers if re.fullmatch(re.escape(port) + r"(\[\d+\])?(\$\w+)?", name)]
        if not found:
            netsim.fail(f"no register {port} in the netlist")
        probes += [(name, "QN") for name in found]
    registers_watched = len(probes)

    # Enables of the clock gates, which must be known once the reset has acted
    if arguments.gate_enables:
        probes += [(name, "ENA") for master, name in instances if master.startswith("ICG")]
    lines = [f"localparam int PROBES = {len(probes)};\n", "wire [PROBES-1:0] probe_bits;\n",
             "string probe_names [PROBES];\n"]
    for index, (name, pin) in enumerate(probes):
        lines.append(f"assign probe_bits[{index}] = dut.\\{name} .{pin};\n")
    lines.append("initial begin\n")
    for index, (name, pin) in enumerate(probes):
        label = name if pin == "QN" else f"{name}/{pin}"
        lines.append(f'  probe_names[{index}] = "{label}";\n')
    lines.append("end\n")

    # Clock gate outputs, to see their start state
    gate_instances = [name for master, name in instances if master.startswith("ICG")]
    lines.append(f"localparam int GATES = {len(gate_instances)};\n")
    lines.append("wire [GATES-1:0] gate_clocks;\n")
    for index, name in enumerate(gate_instances):
        lines.append(f"assign gate_clocks[{index}] = dut.\\{name} .GCLK;\n")
    (build / "fourstate_probes.svh").write_text("".join(lines))
    log(f"{registers_watched} registers of {len(PORT_REGISTERS)} unit ports and reset registers watched"
        + "".join(f", and {name}" for name in arguments.watch)
        + (f", and the enables of {len(probes) - registers_watched} clock gates" if arguments.gate_enables else ""))

    # What the run judges, for its verdict line
    judged = f"release {arguments.release}, IDCODE 0x{idcode:08X}"
    (build / "judged.txt").write_text(judged + "\n")
    log(f"{judged} expected of {netlist}")

    # Source list
    files = [build / "kit_cells.v", *netsim.MACRO_MODELS, netlist, netsim.ROOT / "tb/netlist/fourstate_tb.sv"]
    (build / "fourstate.f").write_text(f"+incdir+{build.resolve()}\n-GEXPECT_IDCODE={idcode}\n"
                                       + "".join(f"{Path(path).resolve()}\n" for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())

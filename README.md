# Snowbrush-PF

Snowbrush-PF is the chirp point former of one receive channel of a coherent
FMCW lidar SoC. It takes 12-bit complex samples on a 32-bit AXI4-Stream,
windows each 1,024-sample chirp, transforms it with a streaming radix-2^4 FFT,
cancels the residual image of every bin, finds up-chirp and down-chirp peaks
with two CFARs, pairs them, and sends range, radial velocity and intensity out
as 64-bit AXI4-Stream points. Image pairs adapt the image-rejection
coefficients by LMS for the next chirp. The block is one flat level,
`snowbrush_pf`, in ASAP7 at 1.0 GHz, with 13 SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP.

![Routed layout of the block](doc/layout.png)

The picture is the routed layout of run `third_route` (macros in mirrored
pairs on the north and south edges, samples entering on the west, points
leaving on the east; power grid left out), drawn by
`scripts/layout_image.tcl`.

The sign-off command gives **SIGNOFF PASS** on run `third_route`, with 28
checks passed (`runs/route_signoff.txt`). The design is nevertheless **not
signed off**: one of the project's own layout checks misses its target (see
below and `signoff/pending`). The block is flat, so its own timing is the
flat timing.

RTL freeze was declared at commit f813d26 (list depth 16). Every RTL change
after it needs a reason from a report, a review or a failing test, given in
its commit message and in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one chirp per 1,024 cycles | 1,024 cycles a chirp (`bench_chirp_cycles`) | sign-off `bench`, run `workload` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps, all four modes | slack >= 0 | 0.0 ps (time borrowed by the lockup latches behind the TAP's falling-edge registers); +44.6 ps between flip-flops by the flow's own extraction | `third_route`, sign-off `slack` |
| Hold at FF, 10 ps, all four modes | slack >= 0 | +8.6 ps | `third_route`, sign-off `slack` |
| Clock skew, clock-pin slew | sign-off bars | 24.1 ps, 29.8 ps | `third_route`, sign-off `clocks` |
| Cells | about 52,000 planned; at most 156,000 | 60,092 after synthesis, `CAND_PER_HALF` = 16 | `third_route`, sign-off `size` |
| Utilization and outline | 56%, 1.3:1 | 57.5% (miss, open) on a core of 194.9 x 149.0 um; the routed area gives 196.9 x 151.2 um at 56% and 1.3:1 | `third_route`, own check |
| SLVT share | at most 35% | 7.9% | `third_route`, own check |
| Scan chains | 20, within one flop, stitches at most 40 um | 20 chains of 621 to 622 cells, longest stitch 33.6 um (pins included); all shift in the final netlist's simulation | `third_route`, own checks |
| Macro clock arrival | within 30 ps of its own branch's registers nearby | 26.2 ps at `cand_neg`'s read clock (31.3 ps against all registers nearby) | `third_route`, own check |
| BIST length | at most 30,000 cycles | 5,125 cycles from start to done; at most 5,340 in the netlist simulation through the TAP | MBIST unit simulation, netlist BIST simulation |
| Static IR drop, sustained workload | at most 3% a rail | 2.40% VDD, 2.40% VSS | `third_route`, sign-off `ir` |
| Static IR drop, all macros in BIST | at most 3% a rail | 2.02% | `third_route`, own check |
| Signal layers | M1 to M7, M8 and M9 power only | met | sign-off `routing` |
| DRC, LVS, routing | clean | 0 violations | `third_route`, sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% lines and branches | 99.25% lines, 99.12% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Power | | 59.4 mW on the sustained workload, estimated | `third_route`, sign-off `power` |

The macros have only a typical timing view, so every figure that rests on
them is an estimate and carries a 10% derate. The macro power is the 3 mW
a macro at full access that the specification gives, not a measurement.

## Using the repository

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Python 3 with NumPy, and the team's tools listed
in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make synth` | Synthesis of the RTL, cell counts by unit |
| `make place` | Floorplan, power grid, scan swap, placement and stitching |
| `make final` | Clock tree, routing, ECO, fill, the final views and the GDS |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off command and the project's own layout checks |
| `make check-final`, `make check-clocks`, `make ir-bist` | Own checks of the final layout: outline, chains, SLVT share, clock skew and insertion, drop under the BIST load |
| `make check-scan check-bist check-fourstate NETLIST=...` | Scan shift, BIST and four-state simulations of a netlist ([tb/netlist/README.rst](tb/netlist/README.rst)) |
| `make timing` | Timing of the placed design in each mode |
| `make equivalence` | Proof that the placed netlist equals the RTL |
| `make check-floorplan` | Floorplan and scan targets held to the plan |
| `make ir-early` | Static drop of the floorplanned grid under a uniform load |
| `python3 model/test_model.py` | The reference model's own tests |
| `signoff run signoff/snowbrush_pf.toml --only lock,design,bench` | Sign-off of the sources and testbench |
| `bash .ci/run` | What CI runs on every landing |

A stage is redone when the content of its inputs changes. `build/` is meant
to be a link to a scratch folder and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): what the block computes, bit for bit, and how it is built
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, resets and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run covering each finding
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [tests/cases/README.rst](tests/cases/README.rst): the generated test cases
- [model/README.rst](model/README.rst): the reference model
- [runs/](runs/): the record of each run that decided something

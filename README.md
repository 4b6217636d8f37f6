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

![Placement of the full block](doc/placement.png)

The picture is the placed design of run `first_placement` (macros in mirrored
pairs on the north and south edges, samples entering on the west, points
leaving on the east), drawn by `scripts/layout_image.tcl`.

**The design is not signed off.** It has been taken through placement; the
clock tree, routing and the full sign-off run are the next work.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one chirp per 1,024 cycles | 1,024 cycles a chirp (`bench_chirp_cycles`) | bench `workload`, sign-off `bench` |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 after routing | +30.4 ps in func, capture and mbist, ideal clocks after placement | `first_placement` |
| Hold at FF, 10 ps | WNS >= 0 | -17.3 ps before the clock tree (macro inputs) | `first_placement` |
| Scan shift, 100 MHz | WNS >= 0 | +848 ps setup after placement | `first_placement` |
| Cells | about 52,000 planned | 60,103 after synthesis, `CAND_PER_HALF` = 16 | `first_placement` |
| Utilization and outline | 56%, 1.3:1 | 55.9%, core 194.9 x 150.1 um (1.30:1) | `first_placement` |
| SLVT share | at most 35% | 4.8% | `first_placement` |
| Scan chains | 20, within one flop | 20 chains of 621 to 622 cells | `first_placement` |
| Stitch length | at most 40 um | 41.8 um (pin to first cell of chain 10), open | `first_placement` |
| BIST length | at most 30,000 cycles | 5,125 cycles from start to done | MBIST unit simulation; bench `mbist` bounds it at 5,380 |
| Static IR drop | at most 3% a rail | 2.48% estimated on the floorplanned grid, uniform 100 mW | `first_placement` (early check) |
| Signal layers | M1 to M7 | not routed yet | |
| Sign-off | SIGNOFF PASS | `lock`, `design`, `bench` and `mutants` pass; the rest not run | CI |

Figures marked as after placement use ideal clocks and placement
parasitics. The macros have only a typical timing view, so every figure that
rests on them is an estimate and carries a 10% derate. Open items stand in
`signoff/pending`.

## Using the repository

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Python 3 with NumPy, and the team's tools listed
in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make synth` | Synthesis of the RTL, cell counts by unit |
| `make place` | Floorplan, power grid, scan swap, placement and stitching |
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

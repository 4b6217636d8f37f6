# Snowbrush-PF sign-off configuration, release 1.5
include = "signoff/snowbrush_pf.limits.toml"
design = "build/r15/design/design.json"
patience = 3

# Release 1.5 is an all-layer revision of release 1.4 with clock gates on
# idle macro pins and register banks, built in build/r15. Its RTL, bench,
# cases and model are the checkout's with the patches of eco/release_1_4 and
# then those of eco/release_1_5 applied, in build/r15/design.
[vars]
build = "build/r15"

# Its synthesised netlist is the fresh synthesis of that RTL, from which the
# layout is built
[files]
synth = "$build/synth/snowbrush_pf.v"
def = "$build/final/snowbrush_pf.def"
gds = "$build/final/snowbrush_pf.gds"

# Supply bumps, written by scripts/bump_sources.py from release 1.1's final
# DEF, whose die and grid releases 1.3 to 1.5 keep
# One 50 um array centred on the die, VDD and VSS alternating. Each bump
# feeds the M9 straps of its net under its 16 um pad, given as points every
# 2 um along each strap.
[power]
sources.VDD = [
    # bump at (25.63, 27.76)
    ["M9", 18.36, 19.76], ["M9", 18.36, 21.76], ["M9", 18.36, 23.76], ["M9", 18.36, 25.76], ["M9", 18.36, 27.76], ["M9", 18.36, 29.76], ["M9", 18.36, 31.76], ["M9", 18.36, 33.76], ["M9", 18.36, 35.76],
    ["M9", 23.76, 19.76], ["M9", 23.76, 21.76], ["M9", 23.76, 23.76], ["M9", 23.76, 25.76], ["M9", 23.76, 27.76], ["M9", 23.76, 29.76], ["M9", 23.76, 31.76], ["M9", 23.76, 33.76], ["M9", 23.76, 35.76],
    ["M9", 29.16, 19.76], ["M9", 29.16, 21.76], ["M9", 29.16, 23.76], ["M9", 29.16, 25.76], ["M9", 29.16, 27.76], ["M9", 29.16, 29.76], ["M9", 29.16, 31.76], ["M9", 29.16, 33.76], ["M9", 29.16, 35.76],
    # bump at (25.63, 127.76)
    ["M9", 18.36, 119.76], ["M9", 18.36, 121.76], ["M9", 18.36, 123.76], ["M9", 18.36, 125.76], ["M9", 18.36, 127.76], ["M9", 18.36, 129.76], ["M9", 18.36, 131.76], ["M9", 18.36, 133.76], ["M9", 18.36, 135.76],
    ["M9", 23.76, 119.76], ["M9", 23.76, 121.76], ["M9", 23.76, 123.76], ["M9", 23.76, 125.76], ["M9", 23.76, 127.76], ["M9", 23.76, 129.76], ["M9", 23.76, 131.76], ["M9", 23.76, 133.76], ["M9", 23.76, 135.76],
    ["M9", 29.16, 119.76], ["M9", 29.16, 121.76], ["M9", 29.16, 123.76], ["M9", 29.16, 125.76], ["M9", 29.16, 127.76], ["M9", 29.16, 129.76], ["M9", 29.16, 131.76], ["M9", 29.16, 133.76], ["M9", 29.16, 135.76],
    # bump at (75.63, 77.76)
    ["M9", 72.36, 69.76], ["M9", 72.36, 71.76], ["M9", 72.36, 73.76], ["M9", 72.36, 75.76], ["M9", 72.36, 77.76], ["M9", 72.36, 79.76], ["M9", 72.36, 81.76], ["M9", 72.36, 83.76], ["M9", 72.36, 85.76],
    ["M9", 77.76, 69.76], ["M9", 77.76, 71.76], ["M9", 77.76, 73.76], ["M9", 77.76, 75.76], ["M9", 77.76, 77.76], ["M9", 77.76, 79.76], ["M9", 77.76, 81.76], ["M9", 77.76, 83.76], ["M9", 77.76, 85.76],
    ["M9", 83.16, 69.76], ["M9", 83.16, 71.76], ["M9", 83.16, 73.76], ["M9", 83.16, 75.76], ["M9", 83.16, 77.76], ["M9", 83.16, 79.76], ["M9", 83.16, 81.76], ["M9", 83.16, 83.76], ["M9", 83.16, 85.76],
    # bump at (125.63, 27.76)
    ["M9", 120.96, 19.76], ["M9", 120.96, 21.76], ["M9", 120.96, 23.76], ["M9", 120.96, 25.76], ["M9", 120.96, 27.76], ["M9", 120.96, 29.76], ["M9", 120.96, 31.76], ["M9", 120.96, 33.76], ["M9", 120.96, 35.76],
    ["M9", 126.36, 19.76], ["M9", 126.36, 21.76], ["M9", 126.36, 23.76], ["M9", 126.36, 25.76], ["M9", 126.36, 27.76], ["M9", 126.36, 29.76], ["M9", 126.36, 31.76], ["M9", 126.36, 33.76], ["M9", 126.36, 35.76],
    ["M9", 131.76, 19.76], ["M9", 131.76, 21.76], ["M9", 131.76, 23.76], ["M9", 131.76, 25.76], ["M9", 131.76, 27.76], ["M9", 131.76, 29.76], ["M9", 131.76, 31.76], ["M9", 131.76, 33.76], ["M9", 131.76, 35.76],
    # bump at (125.63, 127.76)
    ["M9", 120.96, 119.76], ["M9", 120.96, 121.76], ["M9", 120.96, 123.76], ["M9", 120.96, 125.76], ["M9", 120.96, 127.76], ["M9", 120.96, 129.76], ["M9", 120.96, 131.76], ["M9", 120.96, 133.76], ["M9", 120.96, 135.76],
    ["M9", 126.36, 119.76], ["M9", 126.36, 121.76], ["M9", 126.36, 123.76], ["M9", 126.36, 125.76], ["M9", 126.36, 127.76], ["M9", 126.36, 129.76], ["M9", 126.36, 131.76], ["M9", 126.36, 133.76], ["M9", 126.36, 135.76],
    ["M9", 131.76, 119.76], ["M9", 131.76, 121.76], ["M9", 131.76, 123.76], ["M9", 131.76, 125.76], ["M9", 131.76, 127.76], ["M9", 131.76, 129.76], ["M9", 131.76, 131.76], ["M9", 131.76, 133.76], ["M9", 131.76, 135.76],
    # bump at (175.63, 77.76)
    ["M9", 169.56, 69.76], ["M9", 169.56, 71.76], ["M9", 169.56, 73.76], ["M9", 169.56, 75.76], ["M9", 169.56, 77.76], ["M9", 169.56, 79.76], ["M9", 169.56, 81.76], ["M9", 169.56, 83.76], ["M9", 169.56, 85.76],
    ["M9", 174.96, 69.76], ["M9", 174.96, 71.76], ["M9", 174.96, 73.76], ["M9", 174.96, 75.76], ["M9", 174.96, 77.76], ["M9", 174.96, 79.76], ["M9", 174.96, 81.76], ["M9", 174.96, 83.76], ["M9", 174.96, 85.76],
    ["M9", 180.36, 69.76], ["M9", 180.36, 71.76], ["M9", 180.36, 73.76], ["M9", 180.36, 75.76], ["M9", 180.36, 77.76], ["M9", 180.36, 79.76], ["M9", 180.36, 81.76], ["M9", 180.36, 83.76], ["M9", 180.36, 85.76],
]
sources.VSS = [
    # bump at (25.63, 77.76)
    ["M9", 21.06, 69.76], ["M9", 21.06, 71.76], ["M9", 21.06, 73.76], ["M9", 21.06, 75.76], ["M9", 21.06, 77.76], ["M9", 21.06, 79.76], ["M9", 21.06, 81.76], ["M9", 21.06, 83.76], ["M9", 21.06, 85.76],
    ["M9", 26.46, 69.76], ["M9", 26.46, 71.76], ["M9", 26.46, 73.76], ["M9", 26.46, 75.76], ["M9", 26.46, 77.76], ["M9", 26.46, 79.76], ["M9", 26.46, 81.76], ["M9", 26.46, 83.76], ["M9", 26.46, 85.76],
    ["M9", 31.86, 69.76], ["M9", 31.86, 71.76], ["M9", 31.86, 73.76], ["M9", 31.86, 75.76], ["M9", 31.86, 77.76], ["M9", 31.86, 79.76], ["M9", 31.86, 81.76], ["M9", 31.86, 83.76], ["M9", 31.86, 85.76],
    # bump at (75.63, 27.76)
    ["M9", 69.66, 19.76], ["M9", 69.66, 21.76], ["M9", 69.66, 23.76], ["M9", 69.66, 25.76], ["M9", 69.66, 27.76], ["M9", 69.66, 29.76], ["M9", 69.66, 31.76], ["M9", 69.66, 33.76], ["M9", 69.66, 35.76],
    ["M9", 75.06, 19.76], ["M9", 75.06, 21.76], ["M9", 75.06, 23.76], ["M9", 75.06, 25.76], ["M9", 75.06, 27.76], ["M9", 75.06, 29.76], ["M9", 75.06, 31.76], ["M9", 75.06, 33.76], ["M9", 75.06, 35.76],
    ["M9", 80.46, 19.76], ["M9", 80.46, 21.76], ["M9", 80.46, 23.76], ["M9", 80.46, 25.76], ["M9", 80.46, 27.76], ["M9", 80.46, 29.76], ["M9", 80.46, 31.76], ["M9", 80.46, 33.76], ["M9", 80.46, 35.76],
    # bump at (75.63, 127.76)
    ["M9", 69.66, 119.76], ["M9", 69.66, 121.76], ["M9", 69.66, 123.76], ["M9", 69.66, 125.76], ["M9", 69.66, 127.76], ["M9", 69.66, 129.76], ["M9", 69.66, 131.76], ["M9", 69.66, 133.76], ["M9", 69.66, 135.76],
    ["M9", 75.06, 119.76], ["M9", 75.06, 121.76], ["M9", 75.06, 123.76], ["M9", 75.06, 125.76], ["M9", 75.06, 127.76], ["M9", 75.06, 129.76], ["M9", 75.06, 131.76], ["M9", 75.06, 133.76], ["M9", 75.06, 135.76],
    ["M9", 80.46, 119.76], ["M9", 80.46, 121.76], ["M9", 80.46, 123.76], ["M9", 80.46, 125.76], ["M9", 80.46, 127.76], ["M9", 80.46, 129.76], ["M9", 80.46, 131.76], ["M9", 80.46, 133.76], ["M9", 80.46, 135.76],
    # bump at (125.63, 77.76)
    ["M9", 118.26, 69.76], ["M9", 118.26, 71.76], ["M9", 118.26, 73.76], ["M9", 118.26, 75.76], ["M9", 118.26, 77.76], ["M9", 118.26, 79.76], ["M9", 118.26, 81.76], ["M9", 118.26, 83.76], ["M9", 118.26, 85.76],
    ["M9", 123.66, 69.76], ["M9", 123.66, 71.76], ["M9", 123.66, 73.76], ["M9", 123.66, 75.76], ["M9", 123.66, 77.76], ["M9", 123.66, 79.76], ["M9", 123.66, 81.76], ["M9", 123.66, 83.76], ["M9", 123.66, 85.76],
    ["M9", 129.06, 69.76], ["M9", 129.06, 71.76], ["M9", 129.06, 73.76], ["M9", 129.06, 75.76], ["M9", 129.06, 77.76], ["M9", 129.06, 79.76], ["M9", 129.06, 81.76], ["M9", 129.06, 83.76], ["M9", 129.06, 85.76],
    # bump at (175.63, 27.76)
    ["M9", 172.26, 19.76], ["M9", 172.26, 21.76], ["M9", 172.26, 23.76], ["M9", 172.26, 25.76], ["M9", 172.26, 27.76], ["M9", 172.26, 29.76], ["M9", 172.26, 31.76], ["M9", 172.26, 33.76], ["M9", 172.26, 35.76],
    ["M9", 177.66, 19.76], ["M9", 177.66, 21.76], ["M9", 177.66, 23.76], ["M9", 177.66, 25.76], ["M9", 177.66, 27.76], ["M9", 177.66, 29.76], ["M9", 177.66, 31.76], ["M9", 177.66, 33.76], ["M9", 177.66, 35.76],
    ["M9", 183.06, 19.76], ["M9", 183.06, 21.76], ["M9", 183.06, 23.76], ["M9", 183.06, 25.76], ["M9", 183.06, 27.76], ["M9", 183.06, 29.76], ["M9", 183.06, 31.76], ["M9", 183.06, 33.76], ["M9", 183.06, 35.76],
    # bump at (175.63, 127.76)
    ["M9", 172.26, 119.76], ["M9", 172.26, 121.76], ["M9", 172.26, 123.76], ["M9", 172.26, 125.76], ["M9", 172.26, 127.76], ["M9", 172.26, 129.76], ["M9", 172.26, 131.76], ["M9", 172.26, 133.76], ["M9", 172.26, 135.76],
    ["M9", 177.66, 119.76], ["M9", 177.66, 121.76], ["M9", 177.66, 123.76], ["M9", 177.66, 125.76], ["M9", 177.66, 127.76], ["M9", 177.66, 129.76], ["M9", 177.66, 131.76], ["M9", 177.66, 133.76], ["M9", 177.66, 135.76],
    ["M9", 183.06, 119.76], ["M9", 183.06, 121.76], ["M9", 183.06, 123.76], ["M9", 183.06, 125.76], ["M9", 183.06, 127.76], ["M9", 183.06, 129.76], ["M9", 183.06, 131.76], ["M9", 183.06, 133.76], ["M9", 183.06, 135.76],
]

# Clock and reset crossings
# Every signal between tck and clk crosses as the specification's table of
# clock crossings gives it.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset: asserted asynchronously and released through the two-flop reset synchronizer u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["tap_trst_n"]
to = ["u_mbist.u_trst_sync.first_stage"]
reason = "TAP reset into the MBIST controller as a level, through a two-flop synchronizer with no asynchronous assertion"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap.g_ctrl[*].u_flop.u_flop", "u_tap.g_instruction[*].u_flop.u_flop", "u_tap.g_state[*].u_flop.u_flop", "u_tap.u_tdo.u_flop"]
reason = "IEEE 1149.1 TRST clears the TAP's state, instruction and MBIST_CTRL registers and tap_tdo directly, with or without tap_tck edges; its release is asynchronous to tap_tck and relies on TMS being held high across it, as the TAP port requires, so that the state stays in Test-Logic-Reset; not verified here"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.g_ctrl[0].u_flop.u_flop"]
to = ["u_mbist.u_start_sync.first_stage"]
reason = "MBIST start level into clk through a two-flop synchronizer, followed by the edge detector"

[[crossing]]
scheme = "qualified"
from = ["u_tap.g_ctrl[*].u_flop.u_flop"]
to = ["u_mbist.bist_en"]
reason = "macro mask: held in bist_en, which is loaded when the synchronized start is taken; the mask was written with the start at least three core cycles earlier"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_hold", "u_mbist.done"]
to = ["u_tap.u_busy_sync.first_stage", "u_tap.u_done_sync.first_stage"]
reason = "busy and done into tck through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_*.u_collar.fail_q", "u_mbist.aborted"]
to = ["u_tap.held"]
reason = "fail bits and aborted: held in u_tap.held, which is loaded in the first tck cycle in which the synchronized done is 1 and cleared while it is 0; the data are stable while done is set"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan chains hold the shifted bit for half a cycle in a lockup latch wherever they pass from one top-level clock branch to another; the latch is a DLLx1 or a DHLx1, as the edges and clock polarity of the cells on each side require"

# Modes
# Release 1.5's mode files time scan_en in shift and capture and the stream
# inputs in shift, and are otherwise those of releases 1.1 to 1.4
[[mode]]
name = "func"
sdc = ["constraints/release_1_5/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/release_1_5/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_5/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/release_1_5/mbist.sdc"]

# Stream inputs in shift
# The specification gives the stream ports budgets in func, capture and
# mbist. Release 1.5 times its stream inputs in shift as well, so that no
# clock gate's enable is held constant there, and holds them to the same
# budgets.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]

# Macros with own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# Release 1.5 keeps release 1.4's die, pins and pin order, so the SoC's
# floorplan takes it in place of 1.4; its placement and tree are new (the own
# macro check compares each macro's origin and orientation with release 1.4)
[frozen]
start = "build/r14/final/snowbrush_pf.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 fits the SoC's floorplan of release 1.4 unchanged"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Hand-off views of release 1.5, built by make views REL=1.5 from its final
# layout
[[rebuilt]]
committed = "handoff/release_1_5/snowbrush_pf.lef"
built = "$build/views/snowbrush_pf.lef"

[[rebuilt]]
committed = "handoff/release_1_5/snowbrush_pf.v"
built = "$build/views/snowbrush_pf.v"

[[rebuilt]]
committed = "handoff/release_1_5/snowbrush_pf_chains.tsv"
built = "$build/views/snowbrush_pf_chains.tsv"

[[rebuilt]]
committed = "handoff/release_1_5/snowbrush_pf_*.sdc"
built = "$build/views/snowbrush_pf_*.sdc"

[[rebuilt]]
committed = "handoff/release_1_5/snowbrush_pf_*.lib"
built = "$build/views/snowbrush_pf_*.lib"

[[rebuilt]]
committed = "handoff/release_1_5/snowbrush_pf_spares.tsv"
built = "$build/views/snowbrush_pf_spares.tsv"

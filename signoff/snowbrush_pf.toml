# Snowbrush-PF sign-off configuration
include = "signoff/snowbrush_pf.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder; -D build=FOLDER judges another build of it
[vars]
build = "build/flow"

[files]
synth = "$build/synth/snowbrush_pf.v"
def = "$build/final/snowbrush_pf.def"
gds = "$build/final/snowbrush_pf.gds"

# Supply bumps, written by scripts/bump_sources.py from the final DEF
# One 50 um array centred on the die, VDD and VSS alternating. Each bump
# feeds the M9 straps of its net under its 16 um pad, given as points every
# 2 um along each strap.
[power]
sources.VDD = [
    # bump at (24.63, 26.68)
    ["M9", 18.36, 18.68], ["M9", 18.36, 20.68], ["M9", 18.36, 22.68], ["M9", 18.36, 24.68], ["M9", 18.36, 26.68], ["M9", 18.36, 28.68], ["M9", 18.36, 30.68], ["M9", 18.36, 32.68], ["M9", 18.36, 34.68],
    ["M9", 23.76, 18.68], ["M9", 23.76, 20.68], ["M9", 23.76, 22.68], ["M9", 23.76, 24.68], ["M9", 23.76, 26.68], ["M9", 23.76, 28.68], ["M9", 23.76, 30.68], ["M9", 23.76, 32.68], ["M9", 23.76, 34.68],
    ["M9", 29.16, 18.68], ["M9", 29.16, 20.68], ["M9", 29.16, 22.68], ["M9", 29.16, 24.68], ["M9", 29.16, 26.68], ["M9", 29.16, 28.68], ["M9", 29.16, 30.68], ["M9", 29.16, 32.68], ["M9", 29.16, 34.68],
    # bump at (24.63, 126.68)
    ["M9", 18.36, 118.68], ["M9", 18.36, 120.68], ["M9", 18.36, 122.68], ["M9", 18.36, 124.68], ["M9", 18.36, 126.68], ["M9", 18.36, 128.68], ["M9", 18.36, 130.68], ["M9", 18.36, 132.68], ["M9", 18.36, 134.68],
    ["M9", 23.76, 118.68], ["M9", 23.76, 120.68], ["M9", 23.76, 122.68], ["M9", 23.76, 124.68], ["M9", 23.76, 126.68], ["M9", 23.76, 128.68], ["M9", 23.76, 130.68], ["M9", 23.76, 132.68], ["M9", 23.76, 134.68],
    ["M9", 29.16, 118.68], ["M9", 29.16, 120.68], ["M9", 29.16, 122.68], ["M9", 29.16, 124.68], ["M9", 29.16, 126.68], ["M9", 29.16, 128.68], ["M9", 29.16, 130.68], ["M9", 29.16, 132.68], ["M9", 29.16, 134.68],
    # bump at (74.63, 76.68)
    ["M9", 66.96, 68.68], ["M9", 66.96, 70.68], ["M9", 66.96, 72.68], ["M9", 66.96, 74.68], ["M9", 66.96, 76.68], ["M9", 66.96, 78.68], ["M9", 66.96, 80.68], ["M9", 66.96, 82.68], ["M9", 66.96, 84.68],
    ["M9", 72.36, 68.68], ["M9", 72.36, 70.68], ["M9", 72.36, 72.68], ["M9", 72.36, 74.68], ["M9", 72.36, 76.68], ["M9", 72.36, 78.68], ["M9", 72.36, 80.68], ["M9", 72.36, 82.68], ["M9", 72.36, 84.68],
    ["M9", 77.76, 68.68], ["M9", 77.76, 70.68], ["M9", 77.76, 72.68], ["M9", 77.76, 74.68], ["M9", 77.76, 76.68], ["M9", 77.76, 78.68], ["M9", 77.76, 80.68], ["M9", 77.76, 82.68], ["M9", 77.76, 84.68],
    # bump at (124.63, 26.68)
    ["M9", 120.96, 18.68], ["M9", 120.96, 20.68], ["M9", 120.96, 22.68], ["M9", 120.96, 24.68], ["M9", 120.96, 26.68], ["M9", 120.96, 28.68], ["M9", 120.96, 30.68], ["M9", 120.96, 32.68], ["M9", 120.96, 34.68],
    ["M9", 126.36, 18.68], ["M9", 126.36, 20.68], ["M9", 126.36, 22.68], ["M9", 126.36, 24.68], ["M9", 126.36, 26.68], ["M9", 126.36, 28.68], ["M9", 126.36, 30.68], ["M9", 126.36, 32.68], ["M9", 126.36, 34.68],
    ["M9", 131.76, 18.68], ["M9", 131.76, 20.68], ["M9", 131.76, 22.68], ["M9", 131.76, 24.68], ["M9", 131.76, 26.68], ["M9", 131.76, 28.68], ["M9", 131.76, 30.68], ["M9", 131.76, 32.68], ["M9", 131.76, 34.68],
    # bump at (124.63, 126.68)
    ["M9", 120.96, 118.68], ["M9", 120.96, 120.68], ["M9", 120.96, 122.68], ["M9", 120.96, 124.68], ["M9", 120.96, 126.68], ["M9", 120.96, 128.68], ["M9", 120.96, 130.68], ["M9", 120.96, 132.68], ["M9", 120.96, 134.68],
    ["M9", 126.36, 118.68], ["M9", 126.36, 120.68], ["M9", 126.36, 122.68], ["M9", 126.36, 124.68], ["M9", 126.36, 126.68], ["M9", 126.36, 128.68], ["M9", 126.36, 130.68], ["M9", 126.36, 132.68], ["M9", 126.36, 134.68],
    ["M9", 131.76, 118.68], ["M9", 131.76, 120.68], ["M9", 131.76, 122.68], ["M9", 131.76, 124.68], ["M9", 131.76, 126.68], ["M9", 131.76, 128.68], ["M9", 131.76, 130.68], ["M9", 131.76, 132.68], ["M9", 131.76, 134.68],
    # bump at (174.63, 76.68)
    ["M9", 169.56, 68.68], ["M9", 169.56, 70.68], ["M9", 169.56, 72.68], ["M9", 169.56, 74.68], ["M9", 169.56, 76.68], ["M9", 169.56, 78.68], ["M9", 169.56, 80.68], ["M9", 169.56, 82.68], ["M9", 169.56, 84.68],
    ["M9", 174.96, 68.68], ["M9", 174.96, 70.68], ["M9", 174.96, 72.68], ["M9", 174.96, 74.68], ["M9", 174.96, 76.68], ["M9", 174.96, 78.68], ["M9", 174.96, 80.68], ["M9", 174.96, 82.68], ["M9", 174.96, 84.68],
    ["M9", 180.36, 68.68], ["M9", 180.36, 70.68], ["M9", 180.36, 72.68], ["M9", 180.36, 74.68], ["M9", 180.36, 76.68], ["M9", 180.36, 78.68], ["M9", 180.36, 80.68], ["M9", 180.36, 82.68], ["M9", 180.36, 84.68],
]
sources.VSS = [
    # bump at (24.63, 76.68)
    ["M9", 21.06, 68.68], ["M9", 21.06, 70.68], ["M9", 21.06, 72.68], ["M9", 21.06, 74.68], ["M9", 21.06, 76.68], ["M9", 21.06, 78.68], ["M9", 21.06, 80.68], ["M9", 21.06, 82.68], ["M9", 21.06, 84.68],
    ["M9", 26.46, 68.68], ["M9", 26.46, 70.68], ["M9", 26.46, 72.68], ["M9", 26.46, 74.68], ["M9", 26.46, 76.68], ["M9", 26.46, 78.68], ["M9", 26.46, 80.68], ["M9", 26.46, 82.68], ["M9", 26.46, 84.68],
    ["M9", 31.86, 68.68], ["M9", 31.86, 70.68], ["M9", 31.86, 72.68], ["M9", 31.86, 74.68], ["M9", 31.86, 76.68], ["M9", 31.86, 78.68], ["M9", 31.86, 80.68], ["M9", 31.86, 82.68], ["M9", 31.86, 84.68],
    # bump at (74.63, 26.68)
    ["M9", 69.66, 18.68], ["M9", 69.66, 20.68], ["M9", 69.66, 22.68], ["M9", 69.66, 24.68], ["M9", 69.66, 26.68], ["M9", 69.66, 28.68], ["M9", 69.66, 30.68], ["M9", 69.66, 32.68], ["M9", 69.66, 34.68],
    ["M9", 75.06, 18.68], ["M9", 75.06, 20.68], ["M9", 75.06, 22.68], ["M9", 75.06, 24.68], ["M9", 75.06, 26.68], ["M9", 75.06, 28.68], ["M9", 75.06, 30.68], ["M9", 75.06, 32.68], ["M9", 75.06, 34.68],
    ["M9", 80.46, 18.68], ["M9", 80.46, 20.68], ["M9", 80.46, 22.68], ["M9", 80.46, 24.68], ["M9", 80.46, 26.68], ["M9", 80.46, 28.68], ["M9", 80.46, 30.68], ["M9", 80.46, 32.68], ["M9", 80.46, 34.68],
    # bump at (74.63, 126.68)
    ["M9", 69.66, 118.68], ["M9", 69.66, 120.68], ["M9", 69.66, 122.68], ["M9", 69.66, 124.68], ["M9", 69.66, 126.68], ["M9", 69.66, 128.68], ["M9", 69.66, 130.68], ["M9", 69.66, 132.68], ["M9", 69.66, 134.68],
    ["M9", 75.06, 118.68], ["M9", 75.06, 120.68], ["M9", 75.06, 122.68], ["M9", 75.06, 124.68], ["M9", 75.06, 126.68], ["M9", 75.06, 128.68], ["M9", 75.06, 130.68], ["M9", 75.06, 132.68], ["M9", 75.06, 134.68],
    ["M9", 80.46, 118.68], ["M9", 80.46, 120.68], ["M9", 80.46, 122.68], ["M9", 80.46, 124.68], ["M9", 80.46, 126.68], ["M9", 80.46, 128.68], ["M9", 80.46, 130.68], ["M9", 80.46, 132.68], ["M9", 80.46, 134.68],
    # bump at (124.63, 76.68)
    ["M9", 118.26, 68.68], ["M9", 118.26, 70.68], ["M9", 118.26, 72.68], ["M9", 118.26, 74.68], ["M9", 118.26, 76.68], ["M9", 118.26, 78.68], ["M9", 118.26, 80.68], ["M9", 118.26, 82.68], ["M9", 118.26, 84.68],
    ["M9", 123.66, 68.68], ["M9", 123.66, 70.68], ["M9", 123.66, 72.68], ["M9", 123.66, 74.68], ["M9", 123.66, 76.68], ["M9", 123.66, 78.68], ["M9", 123.66, 80.68], ["M9", 123.66, 82.68], ["M9", 123.66, 84.68],
    ["M9", 129.06, 68.68], ["M9", 129.06, 70.68], ["M9", 129.06, 72.68], ["M9", 129.06, 74.68], ["M9", 129.06, 76.68], ["M9", 129.06, 78.68], ["M9", 129.06, 80.68], ["M9", 129.06, 82.68], ["M9", 129.06, 84.68],
    # bump at (174.63, 26.68)
    ["M9", 166.86, 18.68], ["M9", 166.86, 20.68], ["M9", 166.86, 22.68], ["M9", 166.86, 24.68], ["M9", 166.86, 26.68], ["M9", 166.86, 28.68], ["M9", 166.86, 30.68], ["M9", 166.86, 32.68], ["M9", 166.86, 34.68],
    ["M9", 172.26, 18.68], ["M9", 172.26, 20.68], ["M9", 172.26, 22.68], ["M9", 172.26, 24.68], ["M9", 172.26, 26.68], ["M9", 172.26, 28.68], ["M9", 172.26, 30.68], ["M9", 172.26, 32.68], ["M9", 172.26, 34.68],
    ["M9", 177.66, 18.68], ["M9", 177.66, 20.68], ["M9", 177.66, 22.68], ["M9", 177.66, 24.68], ["M9", 177.66, 26.68], ["M9", 177.66, 28.68], ["M9", 177.66, 30.68], ["M9", 177.66, 32.68], ["M9", 177.66, 34.68],
    # bump at (174.63, 126.68)
    ["M9", 166.86, 118.68], ["M9", 166.86, 120.68], ["M9", 166.86, 122.68], ["M9", 166.86, 124.68], ["M9", 166.86, 126.68], ["M9", 166.86, 128.68], ["M9", 166.86, 130.68], ["M9", 166.86, 132.68], ["M9", 166.86, 134.68],
    ["M9", 172.26, 118.68], ["M9", 172.26, 120.68], ["M9", 172.26, 122.68], ["M9", 172.26, 124.68], ["M9", 172.26, 126.68], ["M9", 172.26, 128.68], ["M9", 172.26, 130.68], ["M9", 172.26, 132.68], ["M9", 172.26, 134.68],
    ["M9", 177.66, 118.68], ["M9", 177.66, 120.68], ["M9", 177.66, 122.68], ["M9", 177.66, 124.68], ["M9", 177.66, 126.68], ["M9", 177.66, 128.68], ["M9", 177.66, 130.68], ["M9", 177.66, 132.68], ["M9", 177.66, 134.68],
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
reason = "the scan chains hold the shifted bit for half a cycle in a DLLx1 latch wherever they pass from one top-level clock branch to another"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

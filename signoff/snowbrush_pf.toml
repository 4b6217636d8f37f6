# Snowbrush-PF sign-off configuration
include = "signoff/snowbrush_pf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/snowbrush_pf.v"
def = "build/flow/final/snowbrush_pf.def"
gds = "build/flow/final/snowbrush_pf.gds"

# Supply bumps
# One 50 um array centred on the die, VDD and VSS alternating. Each bump feeds
# the M9 straps of its net under its 16 um pad, given as points every 2 um
# along each strap.
[power]
sources.VDD = [
    # bump at (24.63, 26.68)
    ["M9", 21.06, 18.68], ["M9", 21.06, 20.68], ["M9", 21.06, 22.68], ["M9", 21.06, 24.68], ["M9", 21.06, 26.68], ["M9", 21.06, 28.68], ["M9", 21.06, 30.68], ["M9", 21.06, 32.68], ["M9", 21.06, 34.68],
    ["M9", 31.86, 18.68], ["M9", 31.86, 20.68], ["M9", 31.86, 22.68], ["M9", 31.86, 24.68], ["M9", 31.86, 26.68], ["M9", 31.86, 28.68], ["M9", 31.86, 30.68], ["M9", 31.86, 32.68], ["M9", 31.86, 34.68],
    # bump at (24.63, 126.68)
    ["M9", 21.06, 118.68], ["M9", 21.06, 120.68], ["M9", 21.06, 122.68], ["M9", 21.06, 124.68], ["M9", 21.06, 126.68], ["M9", 21.06, 128.68], ["M9", 21.06, 130.68], ["M9", 21.06, 132.68], ["M9", 21.06, 134.68],
    ["M9", 31.86, 118.68], ["M9", 31.86, 120.68], ["M9", 31.86, 122.68], ["M9", 31.86, 124.68], ["M9", 31.86, 126.68], ["M9", 31.86, 128.68], ["M9", 31.86, 130.68], ["M9", 31.86, 132.68], ["M9", 31.86, 134.68],
    # bump at (74.63, 76.68)
    ["M9", 75.06, 68.68], ["M9", 75.06, 70.68], ["M9", 75.06, 72.68], ["M9", 75.06, 74.68], ["M9", 75.06, 76.68], ["M9", 75.06, 78.68], ["M9", 75.06, 80.68], ["M9", 75.06, 82.68], ["M9", 75.06, 84.68],
    # bump at (124.63, 26.68)
    ["M9", 118.26, 18.68], ["M9", 118.26, 20.68], ["M9", 118.26, 22.68], ["M9", 118.26, 24.68], ["M9", 118.26, 26.68], ["M9", 118.26, 28.68], ["M9", 118.26, 30.68], ["M9", 118.26, 32.68], ["M9", 118.26, 34.68],
    ["M9", 129.06, 18.68], ["M9", 129.06, 20.68], ["M9", 129.06, 22.68], ["M9", 129.06, 24.68], ["M9", 129.06, 26.68], ["M9", 129.06, 28.68], ["M9", 129.06, 30.68], ["M9", 129.06, 32.68], ["M9", 129.06, 34.68],
    # bump at (124.63, 126.68)
    ["M9", 118.26, 118.68], ["M9", 118.26, 120.68], ["M9", 118.26, 122.68], ["M9", 118.26, 124.68], ["M9", 118.26, 126.68], ["M9", 118.26, 128.68], ["M9", 118.26, 130.68], ["M9", 118.26, 132.68], ["M9", 118.26, 134.68],
    ["M9", 129.06, 118.68], ["M9", 129.06, 120.68], ["M9", 129.06, 122.68], ["M9", 129.06, 124.68], ["M9", 129.06, 126.68], ["M9", 129.06, 128.68], ["M9", 129.06, 130.68], ["M9", 129.06, 132.68], ["M9", 129.06, 134.68],
    # bump at (174.63, 76.68)
    ["M9", 172.26, 68.68], ["M9", 172.26, 70.68], ["M9", 172.26, 72.68], ["M9", 172.26, 74.68], ["M9", 172.26, 76.68], ["M9", 172.26, 78.68], ["M9", 172.26, 80.68], ["M9", 172.26, 82.68], ["M9", 172.26, 84.68],
]
sources.VSS = [
    # bump at (24.63, 76.68)
    ["M9", 26.46, 68.68], ["M9", 26.46, 70.68], ["M9", 26.46, 72.68], ["M9", 26.46, 74.68], ["M9", 26.46, 76.68], ["M9", 26.46, 78.68], ["M9", 26.46, 80.68], ["M9", 26.46, 82.68], ["M9", 26.46, 84.68],
    # bump at (74.63, 26.68)
    ["M9", 69.66, 18.68], ["M9", 69.66, 20.68], ["M9", 69.66, 22.68], ["M9", 69.66, 24.68], ["M9", 69.66, 26.68], ["M9", 69.66, 28.68], ["M9", 69.66, 30.68], ["M9", 69.66, 32.68], ["M9", 69.66, 34.68],
    ["M9", 80.46, 18.68], ["M9", 80.46, 20.68], ["M9", 80.46, 22.68], ["M9", 80.46, 24.68], ["M9", 80.46, 26.68], ["M9", 80.46, 28.68], ["M9", 80.46, 30.68], ["M9", 80.46, 32.68], ["M9", 80.46, 34.68],
    # bump at (74.63, 126.68)
    ["M9", 69.66, 118.68], ["M9", 69.66, 120.68], ["M9", 69.66, 122.68], ["M9", 69.66, 124.68], ["M9", 69.66, 126.68], ["M9", 69.66, 128.68], ["M9", 69.66, 130.68], ["M9", 69.66, 132.68], ["M9", 69.66, 134.68],
    ["M9", 80.46, 118.68], ["M9", 80.46, 120.68], ["M9", 80.46, 122.68], ["M9", 80.46, 124.68], ["M9", 80.46, 126.68], ["M9", 80.46, 128.68], ["M9", 80.46, 130.68], ["M9", 80.46, 132.68], ["M9", 80.46, 134.68],
    # bump at (124.63, 76.68)
    ["M9", 123.66, 68.68], ["M9", 123.66, 70.68], ["M9", 123.66, 72.68], ["M9", 123.66, 74.68], ["M9", 123.66, 76.68], ["M9", 123.66, 78.68], ["M9", 123.66, 80.68], ["M9", 123.66, 82.68], ["M9", 123.66, 84.68],
    # bump at (174.63, 26.68)
    ["M9", 166.86, 18.68], ["M9", 166.86, 20.68], ["M9", 166.86, 22.68], ["M9", 166.86, 24.68], ["M9", 166.86, 26.68], ["M9", 166.86, 28.68], ["M9", 166.86, 30.68], ["M9", 166.86, 32.68], ["M9", 166.86, 34.68],
    ["M9", 177.66, 18.68], ["M9", 177.66, 20.68], ["M9", 177.66, 22.68], ["M9", 177.66, 24.68], ["M9", 177.66, 26.68], ["M9", 177.66, 28.68], ["M9", 177.66, 30.68], ["M9", 177.66, 32.68], ["M9", 177.66, 34.68],
    # bump at (174.63, 126.68)
    ["M9", 166.86, 118.68], ["M9", 166.86, 120.68], ["M9", 166.86, 122.68], ["M9", 166.86, 124.68], ["M9", 166.86, 126.68], ["M9", 166.86, 128.68], ["M9", 166.86, 130.68], ["M9", 166.86, 132.68], ["M9", 166.86, 134.68],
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

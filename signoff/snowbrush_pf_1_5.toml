# Snowbrush-PF sign-off configuration, release 1.5
include = "signoff/snowbrush_pf.limits.toml"
design = "build/r15/design/design.json"
patience = 3

# Release 1.5 is an all-layer revision of release 1.4 with new identifiers.
# Its RTL, bench, cases and model are the checkout's with the patches of
# eco/release_1_4 and then those of eco/release_1_5 applied, in
# build/r15/design. It has no layout yet, so this configuration judges the
# sources and the bench alone. The synthesised netlist, the final DEF and GDS,
# the supply bumps on the new grid, the parts frozen against release 1.4's layout,
# the scan ports inserted by the layout and the hand-off views come with
# release 1.5's layout.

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

# Snowbrush-PF flow settings

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = snowbrush_pf
export DESIGN_NICKNAME = snowbrush_pf

# Design
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/snowbrush_pf.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
# The stock flow unsets SDC_FILE after synthesis: the hooks read every mode's
# constraints from here
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
export NUM_CORES ?= 4

# Cells
# LVT is the base threshold and gives the flops and clock buffers; SLVT is
# taken only where a path needs it.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Macros
SRAM_NAMES = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The macros have one typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers
# Signals stay on M1 to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Barred cells
# The Makefile's list (DONT_USE_CELLS) bars the platform's fractional-drive
# cells (*xp*, *x1p*), the hold delay cells among them, the flops without a
# scan twin and the cells placed only by hand; flow/scripts/dont_use.tcl sets
# it in every stage that repairs, so hold repair buffers with BUF cells. The
# cells below are the only barred ones the final netlist may hold, each by
# name, and scripts/check_cells.py fails on any other.
#
# Cells placed by hand, never by synthesis or repair: the scan flops of the
# swap (flow/scripts/scan_swap.tcl, same drive as the flop they replace, and
# repair may size them), the lockup latches of the stitch
# (flow/scripts/scan_stitch.tcl), and the clock gates, asynchronous-reset
# flops and scan muxes that the RTL instantiates (rtl/sb_clock_gate.sv and
# rtl/sb_async_flop.sv).
export HAND_PLACED_CELLS = SDFHx1_ASAP7_75t_* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_* \
	DLLx1_ASAP7_75t_L DHLx1_ASAP7_75t_L ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_* AOI22xp5_ASAP7_75t_L

# Repair
# Every repair after the tree aims at these margins, in ps, in every mode.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Reports
export SKIP_REPORT_METRICS = 1

# Stage settings
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk

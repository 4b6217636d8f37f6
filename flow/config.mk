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

# Floorplan
export OUTLINE_UTILIZATION = 56
export OUTLINE_ASPECT_RATIO = 1.3
# Cell area of the placed and repaired design over the synthesized netlist's,
# from the last placement: scan flops, taps, port buffers and repair.
export OUTLINE_CELL_GROWTH = 1.16
export OUTLINE_MARGIN = 1.08
export MACRO_CHANNEL = 14.0
export MACRO_HALO = 1.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/pins.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export PIN_LAYER_VERTICAL = M5
export PIN_LAYER_HORIZONTAL = M4

# Routing layers
# Signals stay on M1 to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains, stitched by location after global placement
export SCAN_CHAINS = 20
export SCAN_CHAIN_MAP = $(RESULTS_DIR)/scan_chains.tsv
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl


# Clock tree and repair
# The constraints are read again once the tree is built, so that port budgets
# follow the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Reports
export SKIP_REPORT_METRICS = 1

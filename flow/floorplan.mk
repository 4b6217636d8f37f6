# Snowbrush-PF floorplan settings

export OUTLINE_UTILIZATION = 56
export OUTLINE_ASPECT_RATIO = 1.3
# Cell area of the routed block (cells and taps) over the synthesized
# netlist's: scan flops, taps, port buffers, the clock tree, hold repair and
# the ECO. Measured on the final layout of the run third_route: 10,340 um2
# over 8,621 um2 is 1.199 (runs/third_route.rst). It was 1.16 from the
# placed area alone, which left that layout at 57.5%.
export OUTLINE_CELL_GROWTH = 1.20
export OUTLINE_MARGIN = 2.16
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

# Snowbrush-PF floorplan settings

export OUTLINE_UTILIZATION = 56
export OUTLINE_ASPECT_RATIO = 1.3
# Cell area of the placed and repaired design over the synthesized netlist's,
# from the last placement: scan flops, taps, port buffers and repair.
export OUTLINE_CELL_GROWTH = 1.16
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

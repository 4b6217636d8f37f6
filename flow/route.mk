# Snowbrush-PF routing settings

# Global routing
# Clock trunks stay on M5 and above, as their estimate assumes. Repair on the
# global routes runs in every mode, so the stock single-mode repair is off.
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_repair.tcl

# Detailed routing and fill cells
# The platform adds its other threshold's filler and decap cells to this list,
# so the rows of releases 1.0 to 1.2 hold DECAPx*_SL cells laid as fill.
# Release 1.3 gives plain filler alone on the command line.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

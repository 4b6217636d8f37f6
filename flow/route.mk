# Snowbrush-PF routing settings

# Global routing
# Clock trunks stay on M5 and above, as their estimate assumes. Repair on the
# global routes runs in every mode, so the stock single-mode repair is off.
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_repair.tcl

# Detailed routing and fill cells
# Rows are filled with plain fillers of the base threshold, since decaps laid
# after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

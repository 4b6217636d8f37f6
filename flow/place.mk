# Snowbrush-PF placement settings

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains, stitched by location after global placement
export SCAN_CHAINS = 20
export SCAN_CHAIN_MAP = $(RESULTS_DIR)/scan_chains.tsv
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

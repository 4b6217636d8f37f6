# Snowbrush-PF release 1.5 settings

# Floorplan, placement, decap and fill as release 1.3
R15_FLOORPLAN_VARS = $(R13_FLOORPLAN_VARS)
R15_PLACE_VARS = $(R13_PLACE_VARS)

# Clock tree and the repairs after it
# Once the tree stands, each chain is stitched again in its own cells, in
# order of clock leaf, ahead of the repair, and the chain map is written
# again. The hold passes of the tree's and the global routes' repairs may use
# the kit's hold buffers, permitted by name for those passes alone, and list
# the ones they put in (hold_cells_cts.tsv and hold_cells_grt.tsv in the
# results).
R15_CTS_VARS = LEAF_ORDER_TCL=$(CURDIR)/flow/release_1_5/leaf_order.tcl \
	HOLD_REPAIR_TCL=$(CURDIR)/flow/release_1_5/hold_repair.tcl \
	HOLD_CELLS='HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L'

# Detailed routing and fill
R15_ROUTE_VARS = $(R13_ROUTE_VARS)

# Routed repair
R15_ECO_VARS = $(R13_ROUTE_VARS)

R15_FLOW_VARS = $(R15_FLOORPLAN_VARS) $(R15_PLACE_VARS) $(R15_CTS_VARS) $(R15_ROUTE_VARS)

# Threshold swap after the routed repair, and the RVT cells in the final
# report and GDS merge
R15_SWAP_VARS = VT_SWAP_MARGIN=15 VT_SWAP_HOLD_MARGIN=0 VT_SWAP_ROUNDS=8 VT_SWAP_THREADS=4
R15_FINAL_VARS = ASAP7_USE_VT='LVT SLVT RVT'

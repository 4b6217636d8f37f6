# Snowbrush-PF release 1.5 settings

# Floorplan, placement, decap and fill as release 1.3
R15_FLOORPLAN_VARS = $(R13_FLOORPLAN_VARS)
R15_PLACE_VARS = $(R13_PLACE_VARS)

# Clock tree
R15_CTS_VARS =

# Detailed routing and fill
R15_ROUTE_VARS = $(R13_ROUTE_VARS)

# Routed repair
R15_ECO_VARS = $(R13_ROUTE_VARS)

R15_FLOW_VARS = $(R15_FLOORPLAN_VARS) $(R15_PLACE_VARS) $(R15_CTS_VARS) $(R15_ROUTE_VARS)

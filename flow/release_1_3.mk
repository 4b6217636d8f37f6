# Snowbrush-PF release 1.3 settings

# Floorplan
# Die, core, pins and macro places are release 1.1's, read from a table
# written once from its final DEF. The outline script would size the core
# from this synthesis's area and could move it by a site.
R13_TABLE = $(CURDIR)/flow/release_1_3/floorplan.tsv
R13_FLOORPLAN_VARS = FLOORPLAN_TABLE=$(R13_TABLE) \
	PRE_FLOORPLAN_TCL=$(CURDIR)/flow/scripts/table_outline.tcl \
	MACRO_PLACEMENT_TCL=$(CURDIR)/flow/scripts/table_macros.tcl \
	POST_MACRO_PLACE_TCL=$(CURDIR)/flow/scripts/table_pins.tcl

# Placement
# Spare cells go in after the first global placement and before the stitch,
# which keeps the scan pins where the table puts them
R13_PLACE_VARS = POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/scripts/place_spares.tcl SCAN_PINS_FIXED=1

# Detailed routing and fill
# Decap goes into free sites before detailed routing, locked so that the
# routed repair's filler removal keeps it. Plain filler of both thresholds
# takes the rest, since the filler placer fills each threshold's rows with
# its own: the platform adds the other threshold's filler and decap to
# FILL_CELLS, which in releases 1.0 to 1.2 laid DECAPx*_SL cells as fill.
R13_ROUTE_VARS = PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/decap.tcl \
	FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL'

R13_FLOW_VARS = $(R13_FLOORPLAN_VARS) $(R13_PLACE_VARS) $(R13_ROUTE_VARS)

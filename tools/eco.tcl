# ECO on the routed design

# Time every mode on extracted wires
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/dont_use.tcl
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes routed

# Repair the last misses of setup, hold, slew and load, routing and
# extracting again after each round
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -verbose 1]

# Mend the router's markers that are left
finish_route

# Fill the rows again
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes eco
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

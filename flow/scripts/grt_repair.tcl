# Repair on global routes

# Time every mode on the global routes
source $::env(FLOW_SCRIPTS)/modes.tcl
estimate_parasitics -global_routing
report_modes global_route

# Repair slew and load, then setup and hold, rerouting what moved
source $::env(FLOW_SCRIPTS)/dont_use.tcl
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    set hold_stage grt
    set hold_from cts
    source $::env(HOLD_REPAIR_TCL)
} else {
    repair_timing_helper
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

# Report what detailed routing starts from
estimate_parasitics -global_routing
report_modes global_route_repaired
report_checks -path_delay max -scene func_slow -group_path_count 5 -digits 1
report_checks -path_delay min -scene func_fast -group_path_count 3 -digits 1
report_design_area

# Timing of the final layout in every mode

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
report_modes final

# Write the worst paths and the tree of each mode and corner
set out [open $::env(REPORTS_DIR)/6_modes.rpt w]
foreach mode $::timing_modes {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        puts $out [format "TIMING final %-13s setup %8.1f ps tns %10.1f  hold %8.1f ps tns %9.1f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
}
close $out
foreach mode $::timing_modes {
    report_checks -path_delay max -scene ${mode}_slow -group_path_count 3 -digits 1 >> $::env(REPORTS_DIR)/6_modes.rpt
    report_checks -path_delay min -scene ${mode}_fast -group_path_count 3 -digits 1 >> $::env(REPORTS_DIR)/6_modes.rpt
}
report_clock_skew -setup >> $::env(REPORTS_DIR)/6_modes.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/6_modes.rpt

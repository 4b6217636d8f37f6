# Timing modes and corners

# Read every mode's constraints and time each at both corners, so that
# repair sees the shift chains, the TAP on clk and the BIST buses as well as
# the functional paths.
set ::timing_modes {func capture shift mbist}
foreach mode $::timing_modes {
    read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
}
foreach mode $::timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func

proc report_modes {label} {
    foreach scene [lmap mode $::timing_modes {list ${mode}_slow ${mode}_fast}] {
        foreach name $scene {
            puts [format "TIMING %s %-13s setup %8.1f ps tns %10.1f  hold %8.1f ps tns %9.1f" $label $name \
                [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
                [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
        }
    }
}

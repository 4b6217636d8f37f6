# Port timing under one constraint file

source [file join [file dirname [info script]] timing_read.tcl]

# Write every data port's late and early timing
set out [open $::env(VIEW_OUT).ports.tsv w]
puts $out [join {port direction setup_slack_ps hold_slack_ps late_arrival_ps early_arrival_ps late_required_ps early_required_ps} \t]
set ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {list [get_full_name $port] $port}]
foreach port [lsort -dictionary -index 0 $ports] {
    lassign $port name port
    set row [list $name [get_property $port direction]]
    foreach property {slack_max slack_min arrival_max arrival_min required_max required_min} {
        set value [get_property $port $property]
        lappend row [expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.3f $value] : "-"}]
    }
    puts $out [join $row \t]
}
close $out

# Group the port paths apart from the others, and write each group's worst
# setup and hold path
group_path -name input_ports -from [all_inputs -no_clocks]
group_path -name output_ports -to [all_outputs]
report_checks -path_delay max -group_path_count 1 -format json > $::env(VIEW_OUT).setup.json
report_checks -path_delay min -group_path_count 1 -format json > $::env(VIEW_OUT).hold.json
puts [format "TIMING %s %s setup %.2f ps hold %.2f ps" $::env(VIEW_MODE) $corner [sta::worst_slack -max] [sta::worst_slack -min]]

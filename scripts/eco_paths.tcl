# Paths through the nets of a metal-only ECO

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]

# Read the layout at one corner, as sign-off times it
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
    read_liberty -corner $corner $lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
read_spef $::env(CHECK_SPEF)

# Report the worst path through each changed net
set list [open $::env(ECO_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
set timed 0
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        puts "ECO_PATH FAIL $name: no such net"
        exit 1
    }
    set paths [find_timing_paths -through $net -path_delay $check -group_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        puts [format "ECO_PATH %-8s %-5s %-5s %-26s none" $mode $corner \
            [expr {$check eq "max" ? "setup" : "hold"}] $name]
        continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "ECO_PATH %-8s %-5s %-5s %-26s %8.1f ps  %s -> %s" $mode $corner \
        [expr {$check eq "max" ? "setup" : "hold"}] $name $slack $start $end]
    incr timed
}
puts "ECO_PATH $mode $corner: $timed of [llength $names] nets on a timed path"

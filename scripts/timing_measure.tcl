# Clock insertion delay at the registers

source [file join [file dirname [info script]] timing_read.tcl]

# Measure the rising edge at every rising-edge register of each clock. Macros
# and clock gates are no sinks of the tree, so they are left out, as are
# registers that another clock reaches too.
set out [open $::env(VIEW_OUT) w]
puts $out [join {mode corner clock registers mean_ps low_ps high_ps reference early_ps late_ps} \t]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        if {[lsearch [lmap output [get_pins -quiet -of_objects $inst -filter "direction == output"] {get_property $output is_clock}] 1] >= 0} {
            continue
        }
        if {[lmap other [get_property $pin clocks] {get_name $other}] ne [list $name]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        lappend sinks [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
    }
    if {![llength $sinks]} {
        puts "FAIL $name reaches no register at the $corner corner"
        exit 1
    }
    set mids [lmap sink $sinks {lindex $sink 3}]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]

    # Take the register nearest the mean as the reference, by name on a tie
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap sink $sinks {list [expr {abs([lindex $sink 3] - $mean)}] {*}$sink}]]]
    lassign [lindex $ranked 0] - reference early late
    puts $out [join [list $::env(VIEW_MODE) $corner $name [llength $sinks] [format %.3f $mean] \
        [format %.3f [tcl::mathfunc::min {*}$mids]] [format %.3f [tcl::mathfunc::max {*}$mids]] \
        $reference [format %.3f $early] [format %.3f $late]] \t]
    puts [format "INSERTION %s %s %s %d registers mean %.1f ps, %.1f to %.1f, reference %s %.1f:%.1f" \
        $::env(VIEW_MODE) $corner $name [llength $sinks] $mean [tcl::mathfunc::min {*}$mids] \
        [tcl::mathfunc::max {*}$mids] $reference $early $late]
}
close $out

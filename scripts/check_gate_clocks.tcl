# Clocks through the clock gates in one mode

# The sign-off timer takes a gate whose enable a held input makes constant
# as closed, even where its test enable opens it, and every register behind
# it then goes untimed in that mode. Run this in that timer once for each
# mode. It fails where a gate passes no clock although its clock input has
# one, or where a clock pin behind a clocked gate has no clock.

set failures 0
proc judge {ok check detail} {
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
}

# Read the netlist
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set block [ord::get_db_block]

# Clock loads behind a gate, through the buffers of its subtree
proc loads_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend found "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    return $found
}

# Find the gates and the clock pins that each drives
set gates {}
set behind {}
set loads 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    lappend gates $name
    dict set behind $name [loads_behind [[$inst findITerm GCLK] getNet]]
    incr loads [llength [dict get $behind $name]]
}
judge [expr {[llength $gates] > 0}] gates "[llength $gates] clock gates driving $loads clock pins"

# Judge the mode
set mode $::env(CHECK_MODE)
puts "Reading $::env(CHECK_SDC) as the $mode mode"
read_sdc $::env(CHECK_SDC)

# A gate must pass the clock that reaches it
set closed {}
set unclocked {}
foreach gate $gates {
    if {![llength [get_property [get_pins $gate/CLK] clocks]]} {
        continue
    }
    if {![llength [get_property [get_pins $gate/GCLK] clocks]]} {
        lappend closed [format "%s (ENA %s, SE %s)" $gate \
            [sta::pin_sim_logic_value [get_pins $gate/ENA]] [sta::pin_sim_logic_value [get_pins $gate/SE]]]
    }
    foreach load [dict get $behind $gate] {
        if {![llength [get_property [get_pins $load] clocks]]} {
            lappend unclocked "$load behind $gate"
        }
    }
}
judge [expr {![llength $closed]}] "$mode/gates" \
    "[expr {[llength $gates] - [llength $closed]}] of [llength $gates] gates pass their clock[expr {[llength $closed] ? ", not [join [lrange $closed 0 4] {, }]" : ""}]"
judge [expr {![llength $unclocked]}] "$mode/clock_pins" \
    "[llength $unclocked] clock pins behind clocked gates have no clock[expr {[llength $unclocked] ? ", the first [lindex $unclocked 0]" : ""}]"

puts [format "Gate clock check: %s" [expr {$failures ? "$failures failed" : "all passed"}]]
exit [expr {$failures ? 1 : 0}]

# Macro clocks and repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaves of a branch's tree: the nets behind its buffers that reach
# register clock pins, with the branch's own polarity
proc leaves {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set sinks 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^INV} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } else {
                incr sinks
            }
        }
        if {$sinks && !$inverted} {
            lappend found $net
        }
    }
    return $found
}

proc driver_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set box [[$pin getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

# Hang each macro clock pin on the nearest leaf of its own branch, so that
# the macro is clocked with the registers around it
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set branch [$block findNet $net_name]
    if {$branch eq "NULL"} {
        utl::error FLW 40 "The clock net $net_name of $inst_name/$pin_name is gone after the tree."
    }
    lassign [$pin getAvgXY] - x y
    set best ""
    foreach leaf [leaves $branch] {
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best eq ""} {
        utl::error FLW 41 "The branch $net_name has no leaf for $inst_name/$pin_name."
    }
    lassign $best distance leaf
    $pin connect $leaf
    puts [format "Clock: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$leaf getName] \
        [expr {double($distance) / $dbu}]]
}

# Time every mode with the tree's latencies, so that port budgets follow the
# registers' mean clock arrival, and repair setup and hold at both corners
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
estimate_parasitics -placement
report_clock_skew -setup
report_modes tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_modes repaired
report_clock_skew -setup
report_clock_skew -hold

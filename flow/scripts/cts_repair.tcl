# Macro clocks and repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaves of a branch's tree: the nets behind its buffers that reach
# register or macro clock pins, with the branch's own polarity. A net whose
# only other sinks are clock gates is no leaf, since a macro hung there would
# be clocked ahead of the gated banks below it; a leaf that feeds a gate as
# well as registers is marked, to be taken last.
proc leaves {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set registers 0
        set gates 0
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
            } elseif {[regexp {^ICG} $master]} {
                incr gates
            } elseif {[[$inst getMaster] isBlock] || [[$pin getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            lappend found [list $net [expr {$gates > 0}]]
        }
    }
    return $found
}

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc driver_location {net} {
    set box [[driver $net] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each macro clock pin on a buffer of its own at the pin, the same cell
# as the nearest leaf buffer of its branch and driven from the same net, so
# that the macro is clocked with the registers around it. A macro clock pin
# on the leaf itself slows that leaf's edges past the slew limit. A gated pin
# keeps its gate, which takes the buffer's place: its clock input goes on the
# leaf buffer's input net.
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name gate_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set branch [$block findNet $net_name]
    if {$branch eq "NULL"} {
        utl::error FLW 40 "The clock net $net_name of $inst_name/$pin_name is gone after the tree."
    }
    if {$gate_name eq ""} {
        lassign [$pin getAvgXY] - x y
    } else {
        set gate [$block findInst $gate_name]
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best ""
    foreach found [leaves $branch] {
        lassign $found leaf mixed
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $mixed < [lindex $best 2] || ($mixed == [lindex $best 2] && $distance < [lindex $best 0])} {
            set best [list $distance $leaf $mixed]
        }
    }
    if {$best eq ""} {
        utl::error FLW 41 "The branch $net_name has no leaf for $inst_name/$pin_name."
    }
    lassign $best distance leaf mixed
    set leaf_buffer [driver $leaf]
    set input_net ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set input_net [$input getNet]
        }
    }
    if {$gate_name ne ""} {
        [$gate findITerm CLK] connect $input_net
        puts [format "Clock: %s/%s through its gate %s, on the input of %s, %.1f um from it%s" $inst_name $pin_name \
            $gate_name [$leaf_buffer getName] [expr {double($distance) / $dbu}] \
            [expr {$mixed ? ", a leaf that also feeds a clock gate" : ""}]]
        continue
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[string map {. _} $inst_name]_$pin_name"]
    set net [odb::dbNet_create $block "clknet_macro_[string map {. _} $inst_name]_$pin_name"]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $input_net
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    $pin connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s/%s on its own %s beside %s, %.1f um from it%s" $inst_name $pin_name \
        [[$leaf_buffer getMaster] getName] [$leaf_buffer getName] [expr {double($distance) / $dbu}] \
        [expr {$mixed ? ", a leaf that also feeds a clock gate" : ""}]]
}

# Order each chain by clock leaf, now that the leaves stand
if {[info exists ::env(LEAF_ORDER_TCL)]} {
    source $::env(LEAF_ORDER_TCL)
}
global_connect
detailed_placement

# Time every mode with the tree's latencies, so that port budgets follow the
# registers' mean clock arrival, and repair setup and hold at both corners
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
estimate_parasitics -placement
report_clock_skew -setup
report_modes tree
source $::env(FLOW_SCRIPTS)/dont_use.tcl
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    set hold_stage cts
    set hold_from ""
    source $::env(HOLD_REPAIR_TCL)
} else {
    repair_timing_helper
}
detailed_placement
estimate_parasitics -placement
report_modes repaired
report_clock_skew -setup
report_clock_skew -hold

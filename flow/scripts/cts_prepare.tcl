# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move each branch and bank clock gate and the TAP's clock mux to the middle
# of the cells that it clocks. The placer leaves high-fanout nets out, so these
# cells stand where their enables pulled them, near the die's centre.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICGx8DC* $master]} {
        continue
    } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
    } elseif {[$inst getName] eq "u_tap_clock_mux.u_mux"} {
        set output [$inst findITerm Y]
    } else {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [[$output getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set box [[$pin getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        puts [format "Clock: %s moved to (%.1f, %.1f), the middle of its %d sinks" [$inst getName] \
            [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
    }
}

# Put each macro gate at the clock pin that it drives, its only load
proc macro_gate {pin} {
    foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICGx8DC* [[[$other getInst] getMaster] getName]]} {
            return [$other getInst]
        }
    }
    return ""
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] in {clk wclk rclk} && [$pin getNet] ne "NULL"} {
            set gate [macro_gate $pin]
            if {$gate ne ""} {
                lassign [$pin getAvgXY] - x y
                $gate setLocation [expr {round($x)}] [expr {round($y)}]
                puts [format "Clock: %s placed at %s/%s, (%.1f, %.1f)" [$gate getName] [$inst getName] \
                    [[$pin getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
}
detailed_placement

# Take the macros' clock pins off the tree, to be hung on the registers'
# leaves once it is built. The tree builder would otherwise give the macros a
# tree of their own, clocked well apart from the registers beside them. A
# gated pin stays on its gate, whose clock input comes off instead.
set ::macro_clock_pins {}
set gated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk wclk rclk} || [$pin getNet] eq "NULL"} {
            continue
        }
        set gate [macro_gate $pin]
        if {$gate eq ""} {
            lappend ::macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
            $pin disconnect
        } else {
            set gate_clock [$gate findITerm CLK]
            lappend ::macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$gate_clock getNet] getName] \
                [$gate getName]]
            $gate_clock disconnect
            incr gated
        }
    }
}
if {$gated} {
    puts "Clock: [llength $::macro_clock_pins] macro clock pins taken off the tree, $gated of them by their gates"
} else {
    puts "Clock: [llength $::macro_clock_pins] macro clock pins taken off the tree"
}

# Estimate clock wires on M5, where they are routed
set_wire_rc -clock -layer M5

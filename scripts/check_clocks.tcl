# Clock tree check

# Limits of the tree. It is built to a skew bound of 30 ps, and the tree
# builder keeps about 25 ps back for what routing adds, so the registers of a
# clock may lie 55 ps apart. Insertion stays within 30% of the core period
# (core_period of the constraints: 300 ps at 1.0 GHz, 272.7 ps at 1.1 GHz).
# A macro's clock pin hangs on its branch's leaves and must lie within 30 ps
# of the mean arrival at its branch's registers within 25 um of it, sign-off's
# bar for port registers on this kit.
set skew_limit 55.0
set macro_limit 30.0
set neighbourhood 25.0

# A macro gate drives its macro's 25 fF clock pin within the clock-pin slew
# bar, which ICGx1 misses by far (design review J2)
set macro_gate_slew_limit 60.0

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failures 0
proc judge {ok check detail} {
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
}

# Read the layout at one corner, as sign-off times it
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
    read_liberty -corner $corner $lib
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
if {![info exists ::core_period]} {
    puts "FAIL the constraints set no core_period"
    exit 1
}
set insertion_limit [expr {0.3 * $::core_period}]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
puts "Checking the clocks of [file tail $::env(CHECK_DEF)] in $mode at the $corner corner"

# Find the gate, mux or port that starts a clock pin's top-level branch,
# through the tree's buffers and inverters and through bank and macro gates:
# the topmost gate below the port starts the branch. Returns the root, its
# kind (gate, mux, port, or none where the trace ends on an undriven net or
# on another cell) and the gates passed below the root.
proc trace_clock {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            if {[llength $gates]} {
                return [list [lindex $gates end] gate [lrange $gates 0 end-1]]
            }
            return [list [[lindex [$net getBTerms] 0] getName] port {}]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" none $gates]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            lappend gates [$driver getName]
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            set kind [expr {[regexp {(^|\.)u_\w*clock_mux\.u_mux$} [$driver getName]] ? "mux" : "other"}]
            return [list [$driver getName] $kind $gates]
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return [list "" none $gates]
}
proc branch_of {iterm} {
    return [lindex [trace_clock $iterm] 0]
}

# Sort the clock gates: a macro gate is known by its master, a bank gate hangs
# below another gate, and the rest start the top-level branches
set block [ord::get_db_block]
set macro_gates {}
set bank_gates {}
set gate_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^ICG} $master]} {
        continue
    }
    lappend gate_clocks [$inst findITerm CLK]
    if {[regexp {^ICGx8DC} $master]} {
        lappend macro_gates $inst
    } elseif {[lindex [trace_clock [$inst findITerm CLK]] 1] eq "gate"} {
        lappend bank_gates $inst
    }
}
set gated [expr {[llength $macro_gates] || [llength $bank_gates]}]
set bank_gate_names [lmap gate $bank_gates {$gate getName}]

# Trace every register and gate clock pin to its top-level branch, since a
# register whose clock comes from nothing has no arrival and would not be
# measured below
set untraced {}
set behind_bank 0
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
    set inst [$block findInst [get_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_name [get_property $pin liberty_port]]]
    lassign [trace_clock $iterm] root kind below
    if {$kind ni {gate mux port}} {
        lappend untraced "[get_full_name $pin] ([expr {$root eq "" ? "no driver" : $root}])"
    } else {
        foreach gate $below {
            if {$gate in $bank_gate_names} {
                incr behind_bank
                break
            }
        }
    }
}
foreach iterm $gate_clocks {
    lassign [trace_clock $iterm] root kind below
    if {$kind ni {gate mux port}} {
        lappend untraced "[[$iterm getInst] getName]/CLK ([expr {$root eq "" ? "no driver" : $root}])"
    }
}
if {[llength $untraced]} {
    judge 0 "$mode/$corner/traced" "[llength $untraced] clock pins trace to no gate, mux or port: [join [lrange $untraced 0 4] {, }]"
} elseif {$gated} {
    judge 1 "$mode/$corner/traced" [format "%d register and %d gate clock pins traced to a top-level branch, %d registers through %d bank gates" \
        [llength $register_pins] [llength $gate_clocks] $behind_bank [llength $bank_gates]]
}

# The macro clock pins behind the macro gates, with those of the read ports,
# which have no register timing of their own
set gated_pins {}
foreach gate $macro_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend gated_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

# Measure the rising edge at every register and macro clock pin that only
# this clock reaches
set all_places {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set places {}
    set macros {}
    set half_period [expr {[get_property $clock period] / 2.0}]
    set pins [all_registers -clock_pins -clock $clock]
    if {[llength $gated_pins]} {
        set listed [lmap pin $pins {get_full_name $pin}]
        foreach pin $gated_pins {
            if {[get_full_name $pin] ni $listed} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        if {[lmap other [get_property $pin clocks] {get_name $other}] ne [list $name]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
            continue
        }
        # Count a register behind an inverted clock from its own edge
        set arrival [expr {fmod($arrival, $half_period)}]
        set inst [[ord::get_db_block] findInst [get_name [get_property $pin instance]]]
        set iterm [$inst findITerm [get_name [get_property $pin liberty_port]]]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] - x y
            lappend macros [list [get_full_name $pin] $arrival $x $y [branch_of $iterm]]
        } else {
            lappend arrivals $arrival
            lappend places [list $arrival $x $y [branch_of $iterm]]
        }
    }
    if {![llength $arrivals]} {
        judge 0 "$mode/$corner/$name" "no register clock pin has an arrival"
        continue
    }
    lappend all_places {*}$places
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    puts [format "CLOCK %s %s %s registers %d insertion %.1f to %.1f mean %.1f skew %.1f ps" \
        $mode $corner $name [llength $arrivals] $low $high $mean [expr {$high - $low}]]

    # Report the insertion of each branch, which the census of hold buffers weighs
    set by_branch [dict create]
    foreach place $places {
        dict lappend by_branch [lindex $place 3] [lindex $place 0]
    }
    foreach branch [lsort [dict keys $by_branch]] {
        set values [dict get $by_branch $branch]
        puts [format "BRANCH %s %s %s %s registers %d insertion %.1f to %.1f mean %.1f ps" $mode $corner $name \
            $branch [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]]
    }
    judge [expr {$high - $low <= $skew_limit}] "$mode/$corner/$name/skew" \
        [format "%.1f ps over %d registers, at most %.0f" [expr {$high - $low}] [llength $arrivals] $skew_limit]
    judge [expr {$high <= $insertion_limit}] "$mode/$corner/$name/insertion" \
        [format "%.1f ps at the latest register, at most %.1f" $high $insertion_limit]

    # Macros against the registers around them
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set worst ""
    foreach macro $macros {
        lassign $macro pin arrival x y branch
        set near {}
        foreach place $places {
            lassign $place other other_x other_y other_branch
            if {$other_branch eq $branch && abs($other_x - $x) + abs($other_y - $y) <= $neighbourhood * $dbu} {
                lappend near $other
            }
        }
        if {![llength $near]} {
            judge 0 "$mode/$corner/$name/macros" "no register of its branch stands within $neighbourhood um of $pin"
            continue
        }
        set offset [expr {$arrival - [::tcl::mathop::+ {*}$near] / double([llength $near])}]
        if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
            set worst [list $pin $offset [llength $near]]
        }
    }
    if {$worst ne ""} {
        lassign $worst pin offset count
        judge [expr {abs($offset) <= $macro_limit}] "$mode/$corner/$name/macros" \
            [format "%d macro clock pins, the furthest %s %+.1f ps from the mean of the %d registers of its branch within %.0f um, at most %.0f" \
                [llength $macros] $pin $offset $count $neighbourhood $macro_limit]
    }
}

# Macro gates (design review J1): each drives one macro clock pin and
# nothing else, hangs on a leaf of its branch's tree and never behind a bank
# gate, starts from the branch that synthesis gave it, stands within the
# neighbourhood of a register of that branch and keeps the pin's slew within
# the bar
proc synthesis_branches {path} {
    set handle [open $path]
    set master ""
    set name ""
    set clock_input [dict create]
    set gate_of [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*([A-Za-z_]\w*)\s+(\S+)\s*\($} $line -> master name]} {
            set name [string map {\\ {}} $name]
            continue
        }
        if {![string match ICG* $master]} {
            continue
        }
        if {[regexp {^\s*\.(CLK|GCLK)\((.*)\),?\s*$} $line -> pin net]} {
            set net [string trim [string map {\\ {}} $net]]
            if {$pin eq "CLK"} {
                dict set clock_input $name $net
            } else {
                dict set gate_of $net $name
            }
        }
    }
    close $handle
    set branches [dict create]
    dict for {gate net} $clock_input {
        set root $net
        for {set step 0} {$step < 16 && [dict exists $gate_of $net]} {incr step} {
            set root [dict get $gate_of $net]
            set net [expr {[dict exists $clock_input $root] ? [dict get $clock_input $root] : ""}]
        }
        dict set branches $gate $root
    }
    return $branches
}
# Count the register clock pins on a net and on the nets of the buffers and
# inverters that it drives. The tree scripts hang a macro gate where they hung
# the pin's own clock buffer, beside the nearest leaf buffer on its input net.
proc register_clocks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^ICG} [$master getName]] &&
            [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}
proc registers_near {net} {
    set count [register_clocks $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    incr count [register_clocks [$pin getNet]]
                }
            }
        }
    }
    return $count
}
if {[llength $macro_gates]} {
    set dbu [$block getDbUnitsPerMicron]
    set problems {}
    if {![info exists ::env(CHECK_SYNTH)] || ![file isfile $::env(CHECK_SYNTH)]} {
        set expected ""
        lappend problems "no synthesized netlist (CHECK_SYNTH) to take each gate's branch from"
    } else {
        set expected [synthesis_branches $::env(CHECK_SYNTH)]
    }
    set worst_slew ""
    foreach gate $macro_gates {
        set name [$gate getName]
        set output [[$gate findITerm GCLK] getNet]
        set loads {}
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
        }
        set load_names [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            lappend problems "$name drives [llength $loads] loads ([join [lrange $load_names 0 3] {, }]), not one macro clock pin"
            continue
        }
        set pin [get_pins [lindex $load_names 0]]
        lassign [trace_clock [$gate findITerm CLK]] root kind below
        if {$kind ni {gate mux port}} {
            lappend problems "$name has a clock input that traces to no gate, mux or port"
            continue
        }
        if {[llength $below]} {
            lappend problems "$name hangs behind the bank gate [lindex $below 0], not on its branch's tree"
        }
        set input [[$gate findITerm CLK] getNet]
        if {![registers_near $input]} {
            lappend problems "$name hangs on [$input getName], which clocks no register directly or through one buffer"
        }
        if {$expected ne ""} {
            set wanted [expr {[dict exists $expected $name] ? [dict get $expected $name] : ""}]
            if {$wanted eq ""} {
                lappend problems "$name is not a clock gate of the synthesized netlist"
            } elseif {$wanted ne $root} {
                lappend problems "$name starts from $root, and synthesis gave it $wanted"
            }
        }
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near 0
        foreach place $all_places {
            lassign $place - other_x other_y other_branch
            if {$other_branch eq $root && abs($other_x - $x) + abs($other_y - $y) <= $neighbourhood * $dbu} {
                incr near
            }
        }
        if {!$near} {
            lappend problems "$name: no register of its branch $root stands within [format %.0f $neighbourhood] um"
        }
        set slew [tcl::mathfunc::max [get_property $pin slew_max] [get_property [get_pins $name/GCLK] slew_max]]
        if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew [get_full_name $pin]]
        }
    }
    foreach problem $problems {
        judge 0 "$mode/$corner/macro_gates" $problem
    }
    if {$worst_slew ne ""} {
        lassign $worst_slew slew pin
        judge [expr {$slew <= $macro_gate_slew_limit}] "$mode/$corner/macro_gates/slew" \
            [format "%d macro gates, the worst slew %.1f ps at %s, at most %.0f" [llength $macro_gates] $slew $pin $macro_gate_slew_limit]
    }
    if {![llength $problems]} {
        judge 1 "$mode/$corner/macro_gates" \
            "[llength $macro_gates] macro gates, each the one driver of a macro clock pin, hung at a leaf of the branch synthesis gave it, within [format %.0f $neighbourhood] um of one of its registers"
    }
}

if {$failures} {
    puts "Clock check: $failures failed"
    exit 1
}
puts "Clock check: all passed"

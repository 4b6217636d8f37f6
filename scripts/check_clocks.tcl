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
# through the tree's buffers and inverters
proc branch_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return ""
}

# Measure the rising edge at every register and macro clock pin that only
# this clock reaches
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set places {}
    set macros {}
    set half_period [expr {[get_property $clock period] / 2.0}]
    foreach pin [all_registers -clock_pins -clock $clock] {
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

if {$failures} {
    puts "Clock check: $failures failed"
    exit 1
}
puts "Clock check: all passed"

# Electrical figures of the hold delay cells
# Seen to fail (exit 1, no HB delay cell) on the third route's database with every HB cell swapped for a BUFx2.

# One corner a session: both corners with every mode take over 7 GB
set corner $::env(HOLD_CORNER)
if {$corner ni {slow fast}} {
    puts "HOLD FIGURES FAIL: HOLD_CORNER is $corner, not slow or fast"
    exit 1
}
set libs $::env([string toupper $corner]_LIBS)
set modes [expr {[info exists ::env(HOLD_MODES)] ? $::env(HOLD_MODES) : {func capture shift mbist}}]
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set_thread_count 2

# Read the layout with every mode on the extracted wires
set ::clock_tree_built 1
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(DESIGN_DB)
foreach mode $modes {
    read_sdc -mode $mode $constraints/$mode.sdc
}
read_spef -name routed $::env(DESIGN_SPEF)
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef routed
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Hold delay cells of [file tail $::env(DESIGN_DB)] with [file tail $::env(DESIGN_SPEF)] at the $corner corner, modes $modes"
foreach mode $modes {
    puts [format "Hold slack %-8s %6.1f ps" $mode [sta::worst_slack -min -scene ${mode}_$corner]]
}

# Find the delay cells
set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^HB\dxp\d+_} [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    puts "HOLD FIGURES FAIL: no HB delay cell in the layout"
    exit 1
}
set masters [lsort -unique [lmap inst $cells {[$inst getMaster] getName}]]
puts "[llength $cells] delay cells: $masters"

# Read each cell's output limits from the library, the pin's own
# max_transition or else the library's default
proc liberty_text {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc output_limits {text master} {
    if {![regexp -indices "\\ycell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text span]} {
        return ""
    }
    set text [string range $text [lindex $span 1] end]
    if {[regexp -indices {\n\s*cell\s*\(} $text next]} {
        set text [string range $text 0 [lindex $next 0]]
    }
    if {![regexp -indices {\ypin\s*\(\s*"?Y"?\s*\)\s*\{} $text span]} {
        return ""
    }
    set depth 0
    set start [lindex $span 1]
    for {set at $start} {$at < [string length $text]} {incr at} {
        set char [string index $text $at]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}" && [incr depth -1] == 0} {
            break
        }
    }
    set pin [string range $text $start $at]
    set transition ""
    set capacitance ""
    regexp {\n\s*max_transition\s*:\s*([0-9.eE+-]+)} $pin -> transition
    regexp {\n\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $pin -> capacitance
    return [list $transition $capacitance]
}

foreach master $masters {
    foreach lib $libs {
        set text [liberty_text $lib]
        set limits [output_limits $text $master]
        if {$limits eq ""} {
            continue
        }
        if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $text]} {
            puts "HOLD FIGURES FAIL: [file tail $lib] is not in ps and fF"
            exit 1
        }
        lassign $limits transition capacitance
        if {$transition eq ""} {
            regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> transition
        }
        set limit($master) [list $transition $capacitance [file tail $lib]]
        break
    }
    if {![info exists limit($master)] || [lindex $limit($master) 0] eq "" || [lindex $limit($master) 1] eq ""} {
        puts "HOLD FIGURES FAIL: no max_transition or max_capacitance of $master/Y in the $corner libraries"
        exit 1
    }
}

# Measure every cell in every mode. A mode that leaves a cell untimed, as
# shift does the data inputs, gives it slews and delays of zero, which are
# left out of the delay range.
set untimed {}
foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set group [expr {[regexp {^hold\d+$} $name] ? "hold<N>" : "other names"}]
    set output [get_pins $name/Y]
    set net [get_nets -of_objects $output]
    set db_net [[$inst findITerm Y] getNet]
    set fanout [expr {[llength [$db_net getITerms]] - 1 + [llength [$db_net getBTerms]]}]
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set vertex [lindex [sta::Pin_vertices $output] 0]
    set edge [lindex [get_timing_edges -from [get_pins $name/A] -to $output] 0]
    set slew 0.0
    set load 0.0
    set early ""
    set late ""
    foreach mode $modes {
        set scene [get_scenes ${mode}_$corner]
        foreach rf {rise fall} {
            set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $rf $scene max 0 3])}]
        }
        set load [expr {max($load, [sta::Net_capacitance $net $scene max] * 1e15)}]
        foreach arc [sta::Edge_timing_arcs $edge] {
            set minimum [expr {[sta::Edge_arc_delay $edge $arc $scene min] * 1e12}]
            set maximum [expr {[sta::Edge_arc_delay $edge $arc $scene max] * 1e12}]
            if {$minimum > 0 && ($early eq "" || $minimum < $early)} {
                set early $minimum
            }
            if {$maximum > 0 && ($late eq "" || $maximum > $late)} {
                set late $maximum
            }
        }
    }
    if {$late eq ""} {
        lappend untimed $name
        continue
    }
    lappend rows($master,$group) [list $name $slew $load $fanout $length $early $late]
    lappend rows(all) [list $name $slew $load $fanout $length $early $late]
}

# Report the worst of each cell against its limits
proc worst {rows index} {
    return [lindex [lsort -real -decreasing -index $index $rows] 0]
}

proc least {rows index} {
    return [lindex [lsort -real -increasing -index $index $rows] 0]
}

puts ""
puts [format "%-20s %-12s %5s %9s %7s %9s %7s %6s %8s %14s" cell names count "slew ps" limit "load fF" limit fanout "wire um" "delay ps"]
set over 0
foreach master $masters {
    lassign $limit($master) transition capacitance library
    foreach group {hold<N> "other names"} {
        if {![info exists rows($master,$group)]} {
            continue
        }
        set these $rows($master,$group)
        puts [format "%-20s %-12s %5d %9.1f %7.1f %9.2f %7.2f %6d %8.2f %6.1f to %4.1f" $master $group [llength $these] \
            [lindex [worst $these 1] 1] $transition [lindex [worst $these 2] 2] $capacitance \
            [lindex [worst $these 3] 3] [lindex [worst $these 4] 4] [lindex [least $these 5] 5] [lindex [worst $these 6] 6]]
        foreach row $these {
            if {[lindex $row 1] > $transition || [lindex $row 2] > $capacitance} {
                incr over
            }
        }
    }
}
set every $rows(all)
puts [format "%-20s %-12s %5d %9.1f %7s %9.2f %7s %6d %8.2f %6.1f to %4.1f" all "" [llength $every] \
    [lindex [worst $every 1] 1] "" [lindex [worst $every 2] 2] "" \
    [lindex [worst $every 3] 3] [lindex [worst $every 4] 4] [lindex [least $every 5] 5] [lindex [worst $every 6] 6]]
puts ""
foreach {label index} {"worst slew" 1 "worst load" 2 "largest fanout" 3 "longest wire" 4 "longest delay" 6} {
    set row [worst $every $index]
    puts [format "%-15s %-12s %s, slew %.1f ps, load %.2f fF, fanout %d, wire %.2f um, delay %.1f to %.1f ps" $label \
        [lindex $row 0] [[[$block findInst [lindex $row 0]] getMaster] getName] {*}[lrange $row 1 end]]
}
set row [least $every 5]
puts [format "%-15s %-12s %s, delay %.1f ps" "shortest delay" [lindex $row 0] [[[$block findInst [lindex $row 0]] getMaster] getName] [lindex $row 5]]
foreach master $masters {
    lassign $limit($master) transition capacitance library
    puts "Limits of $master/Y: max_transition $transition ps, max_capacitance $capacitance fF ($library)"
}

# Show the router's own check on the net of the worst slew
report_check_types -max_slew -max_capacitance -verbose -net [get_nets -of_objects [get_pins [lindex [worst $every 1] 0]/Y]]

if {$over} {
    puts "Hold figures: $over delay cells over a limit at the $corner corner"
}
if {[llength $untimed]} {
    puts "HOLD FIGURES FAIL: [llength $untimed] delay cells untimed in every mode, first [lindex $untimed 0]"
    exit 1
}
puts "Hold figures: [llength $every] delay cells measured at the $corner corner"

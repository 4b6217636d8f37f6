# Floorplan and scan check

# Targets of the floorplan and test plan
set target_utilization 56.0
set utilization_tolerance 1.0
set target_aspect 1.3
set aspect_tolerance 0.02
set least_channel 14.0
set top_signal_layer M7
set supply_layers {M8 M9}
set target_chains 20
set longest_stitch 40.0
set slvt_share 35.0

# The plan's utilization holds for the final layout. A placed design has no
# clock tree, hold repair or ECO yet, so its cell area is taken forward by the
# growth from placement to the final layout, measured on the run
# final_outline (cells and taps 9,983 um2 placed, 10,374 um2 final).
set placed_growth 1.039
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]

set failures 0
proc report {verdict check detail} {
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    puts [format "%-4s %-22s %s" $verdict $check $detail]
}
proc judge {ok check detail} {
    report [expr {$ok ? "PASS" : "FAIL"}] $check $detail
}

# Read the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}
set track_pitch [expr {round(0.048 * $dbu)}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Read the flow's settings
set settings {}
foreach file $::env(CHECK_CONFIG) {
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $in
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        return ""
    }
    return [dict get $::settings $name]
}
puts "Checking [file tail $::env(CHECK_DEF)] and [join [lmap file $::env(CHECK_CONFIG) {file tail $file}] {, }]"

# Settings
judge [expr {[setting OUTLINE_UTILIZATION] == $target_utilization}] settings/utilization \
    "OUTLINE_UTILIZATION [setting OUTLINE_UTILIZATION], plan $target_utilization"
judge [expr {[setting OUTLINE_ASPECT_RATIO] == $target_aspect}] settings/aspect \
    "OUTLINE_ASPECT_RATIO [setting OUTLINE_ASPECT_RATIO], plan $target_aspect"
judge [expr {[setting MACRO_CHANNEL] ne "" && [setting MACRO_CHANNEL] >= $least_channel}] settings/channel \
    "MACRO_CHANNEL [setting MACRO_CHANNEL] um, plan at least $least_channel"
judge [expr {[setting MAX_ROUTING_LAYER] eq $top_signal_layer}] settings/routing \
    "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], plan $top_signal_layer"
judge [expr {[setting SCAN_CHAINS] == $target_chains}] settings/chains \
    "SCAN_CHAINS [setting SCAN_CHAINS], plan $target_chains"

# Utilization and outline
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "placed"} {
    set projected [expr {100.0 * ($cell_area * $placed_growth + $macro_area) / ($core_width * $core_height)}]
    judge [expr {abs($projected - $target_utilization) <= $utilization_tolerance}] utilization \
        [format "%.1f%% expected at the end, %.1f%% placed (cells %.0f um2 times %.3f, macros %.0f um2, core %.1f x %.1f um), plan %.0f%% within %.1f" \
            $projected $utilization $cell_area $placed_growth $macro_area $core_width $core_height $target_utilization $utilization_tolerance]
} elseif {$stage eq "final"} {
    judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
        [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), plan %.0f%% within %.1f" \
            $utilization $cell_area $macro_area $core_width $core_height $target_utilization $utilization_tolerance]
} else {
    report FAIL utilization "CHECK_STAGE is $stage, neither placed nor final"
}
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] aspect [format "%.3f:1, plan %.1f:1" $aspect $target_aspect]
if {$cells} {
    set share [expr {100.0 * $slvt / $cells}]
    judge [expr {$share <= $slvt_share}] slvt [format "%.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_share]
}

# Macros: flush with the north or south edge, R0 or MY, pins facing a channel
set halo [setting MACRO_HALO]
set spans {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    # A macro whose height is off the M4 track grid stands less than one
    # track pitch off its edge, so that its pins lie on the tracks
    set edge ""
    if {abs([$box yMin] - [$core yMin]) < $track_pitch} {
        set edge south
    } elseif {abs([$box yMax] - [$core yMax]) < $track_pitch} {
        set edge north
    }
    judge [expr {$edge ne ""}] macro/edge "$name at y [microns [$box yMin]] to [microns [$box yMax]]"
    judge [expr {[$inst getOrient] in {R0 MY}}] macro/orientation "$name [$inst getOrient]"

    # Find the side that holds the macro's signal pins
    set sum 0.0
    set count 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach shape [[$pin getMTerm] getMPins] {
            foreach geometry [$shape getGeometry] {
                set sum [expr {$sum + [$geometry xMin] + [$geometry xMax]}]
                incr count 2
            }
        }
    }
    set pins_west [expr {$sum / $count < [[$inst getMaster] getWidth] / 2.0}]
    if {[$inst getOrient] eq "MY"} {
        set pins_west [expr {!$pins_west}]
    }
    lappend spans [list $name $edge [microns [$box xMin]] [microns [$box xMax]] [expr {$pins_west ? "west" : "east"}] \
        [microns [$box yMin]] [microns [$box yMax]]]
}

# Channels: the free width on the pin side of each macro, and between macros
foreach span $spans {
    lassign $span name edge low high side
    set free [expr {$side eq "west" ? $low - [microns [$core xMin]] : [microns [$core xMax]] - $high}]
    foreach other $spans {
        lassign $other other_name other_edge other_low other_high
        if {$other_name eq $name || $other_edge ne $edge} {
            continue
        }
        if {$side eq "west" && $other_high <= $low} {
            set free [expr {min($free, $low - $other_high)}]
        } elseif {$side eq "east" && $other_low >= $high} {
            set free [expr {min($free, $other_low - $high)}]
        }
        if {$other_low < $high && $other_high > $low} {
            judge 0 macro/overlap "$name and $other_name overlap"
        }
    }
    judge [expr {$free >= $least_channel}] channel [format "%s pins %s onto %.2f um" $name $side $free]
}
set north_low [microns [$core yMax]]
set south_high [microns [$core yMin]]
foreach span $spans {
    lassign $span name edge low high side bottom top
    if {$edge eq "north"} {
        set north_low [expr {min($north_low, $bottom)}]
    } elseif {$edge eq "south"} {
        set south_high [expr {max($south_high, $top)}]
    }
}
judge [expr {$north_low - $south_high >= $least_channel}] channel/middle \
    [format "%.2f um between the north and south macros" [expr {$north_low - $south_high}]]

# Keep-outs: no row within the halo of a macro
set intrusions 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set reach [expr {round($halo * $dbu) - 1}]
        if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach &&
            [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
            incr intrusions
        }
    }
}
judge [expr {$halo ne "" && $intrusions == 0}] keepout "$intrusions rows inside a halo of $halo um"

# Pins: samples west, points east, clock, reset, TAP and scan south and never behind a macro
set misplaced {}
set behind {}
set pins 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side north
    }
    set want [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "south"}]
    if {$side ne $want} {
        lappend misplaced "$name ($side)"
    }
    if {$side eq "south"} {
        foreach span $spans {
            lassign $span macro edge low high
            if {$edge eq "south" && [microns $x] > $low - $halo && [microns $x] < $high + $halo} {
                lappend behind "$name ($macro)"
            }
        }
    }
    foreach shape [$term getBPins] {
        foreach geometry [$shape getBoxes] {
            set layer [[$geometry getTechLayer] getName]
            if {[regexp {^M(\d+)$} $layer -> level] && $level > [string range $top_signal_layer 1 end]} {
                lappend misplaced "$name ($layer)"
            }
        }
    }
    incr pins
}
judge [expr {![llength $misplaced]}] pins/side "$pins pins; wrong side or layer: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "none"}]"
judge [expr {![llength $behind]}] pins/free_edge "behind a macro: [expr {[llength $behind] ? [join [lrange $behind 0 9] {, }] : "none"}]"

# Routing layers: signal wires up to M7, supply wires only on M8 and M9 above it
# Read the routing of the DEF's regular nets, where a layer names itself
# after each ROUTED, NEW or FIXED keyword
set high_signals 0
set top_level [string range $top_signal_layer 1 end]
set in [open $::env(CHECK_DEF)]
set in_nets 0
set counted 0
while {[gets $in line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[string match "*- *" $line] && [regexp {^\s*- } $line]} {
        set counted 0
    }
    if {!$counted && [regexp {(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)\s} $line -> level] && $level > $top_level} {
        incr high_signals
        set counted 1
    }
}
close $in
judge [expr {$high_signals == 0}] routing/signals "$high_signals signal nets above $top_signal_layer"
set supply_layers_found {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} {
                lappend supply_layers_found [$layer getName]
            }
        }
    }
}
set supply_layers_found [lsort -unique $supply_layers_found]
judge [expr {[llength $supply_layers_found] && [lsort $supply_layers] eq [lsort [lsearch -all -inline -regexp $supply_layers_found {^M[89]$}]]}] \
    routing/supply "supply wires on [join $supply_layers_found { }]"

# Scan chains: trace each from scan_in to scan_out
# Follow a chain link through buffers, inverters and lockup latches to the
# scan inputs it reaches, counting the inverters on the way. Repair may swap
# the two pins of a scan mux's AND term, so the shift data of a flop with an
# asynchronous reset reaches B1 or B2.
proc scan_inputs {net} {
    set found {}
    set seen {}
    set nets [list [list $net 0 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted latches
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set mterm [[$pin getMTerm] getName]
            if {[$pin isOutputSignal]} {
                continue
            }
            if {[regexp {^SDF} $master] && $mterm eq "SI"} {
                lappend found [list $inst [$inst findITerm QN] $inverted $latches]
            } elseif {[regexp {^AOI22} $master] && $mterm in {B1 B2} && [regexp {^(.*)\.u_scan_mux$} [$inst getName] -> prefix]} {
                set flop [[ord::get_db_block] findInst "$prefix.u_flop"]
                lappend found [list $flop [$flop findITerm QN] $inverted $latches]
            } elseif {[regexp {^(DLL|DHL)} $master] && $mterm eq "D"} {
                lappend nets [list [[$inst findITerm Q] getNet] $inverted [expr {$latches + 1}]]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $inverted $latches]
            } elseif {[regexp {^INV} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}] $latches]
            }
        }
    }
    return $found
}
# Trace a scan cell's clock back through buffers and inverters to the gate,
# mux or port that starts its top-level branch, with the polarity on the way.
# Bank and macro gates are passed on to the gate above them, so that a chain
# step into or out of a gated bank keeps its branch.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    set gate ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [expr {$gate ne "" ? $gate : "[[lindex [$net getBTerms] 0] getName]/$inverted"}]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^ICG} $master]} {
            set gate "[$driver getName]/$inverted"
            set net [[$driver findITerm CLK] getNet]
        } else {
            return "[$driver getName]/$inverted"
        }
    }
    return ""
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_center {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc drives_port {net port} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} {
                return 1
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} {
                lappend nets [[[$pin getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

set scan_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFFASRHQN)} [[$inst getMaster] getName]]} {
        incr scan_cells
    }
}
set lengths {}
set odd_links {}
set chained 0
set worst_stitch 0.0
set worst_place ""
set broken {}
set unlatched {}
set extra_latches {}
set unclocked {}
set crossings 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$term getNet]
    set previous [pin_center $term]
    set previous_cell ""
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_cells} {
        set next [scan_inputs $net]
        if {[llength $next] != 1} {
            if {[drives_port $net "scan_out\[$chain\]"]} {
                set ended 1
                set stitch [manhattan $previous [pin_center [$block findBTerm "scan_out\[$chain\]"]]]
                if {$stitch > $worst_stitch} {
                    set worst_stitch $stitch
                    set worst_place [format "chain %d, (%.1f, %.1f) to scan_out" $chain {*}$previous]
                }
            } else {
                lappend broken "chain $chain after $length cells reaches [llength $next] scan inputs"
            }
            break
        }
        lassign [lindex $next 0] inst output inverted latches
        if {$inverted} {
            lappend odd_links [$inst getName]
        }
        set branch [clock_branch $inst]
        if {$branch eq ""} {
            lappend unclocked [$inst getName]
        }
        if {$previous_cell ne ""} {
            set crossing [expr {$branch ne [clock_branch $previous_cell]}]
            if {$crossing} {
                incr crossings
            }
            if {$crossing && !$latches} {
                lappend unlatched "[$previous_cell getName] to [$inst getName]"
            } elseif {!$crossing && $latches} {
                lappend extra_latches "[$previous_cell getName] to [$inst getName]"
            }
        }
        set previous_cell $inst
        set here [center $inst]
        set stitch [manhattan $previous $here]
        if {$stitch > $worst_stitch} {
            set worst_stitch $stitch
            set worst_place [format "chain %d, (%.1f, %.1f) to %s at (%.1f, %.1f)" $chain {*}$previous [$inst getName] {*}$here]
        }
        set previous $here
        incr length
        set net [$output getNet]
    }
    if {$ended} {
        lappend lengths $length
        incr chained $length
    }
}
judge [expr {[llength $lengths] == $target_chains && ![llength $broken]}] chains/count \
    "[llength $lengths] chains traced from scan_in to scan_out[expr {[llength $broken] ? "; [join [lrange $broken 0 4] {; }]" : ""}]"
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    judge [expr {$longest - $shortest <= 1 && $chained == $scan_cells}] chains/balance \
        "$chained of $scan_cells scan cells, chains of $shortest to $longest"
    judge [expr {![llength $odd_links]}] chains/polarity \
        "[llength $odd_links] links through an odd number of inverters[expr {[llength $odd_links] ? ": [join [lrange $odd_links 0 4] {, }]" : ""}]"
    judge [expr {![llength $unlatched] && ![llength $unclocked]}] chains/lockups \
        "[expr {$crossings}] links between clock branches, [llength $unlatched] without a lockup latch[expr {[llength $unlatched] ? ": [join [lrange $unlatched 0 2] {; }]" : ""}], [llength $extra_latches] latches within a branch, [llength $unclocked] cells with no traced clock"
    judge [expr {$worst_stitch <= $longest_stitch}] chains/stitch \
        [format "longest stitch %.1f um (%s), at most %.0f" $worst_stitch $worst_place $longest_stitch]
} else {
    judge 0 chains/balance "no chain traced"
}

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"

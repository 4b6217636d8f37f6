# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set ::site_width [expr {double([$site getWidth]) / $dbu}]
set site_width $::site_width
set channel $::env(MACRO_CHANNEL)

# Find the macros by their wrapper
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper]} {
        utl::error FLW 1 "Macro [$inst getName] is not the u_macro of a wrapper."
    }
    dict set macros $wrapper $inst
}

# Sections from west to east. Each edge holds groups: a mirrored pair, whose
# pins face each other across a shared channel, or a macro alone with its own
# channel to the west.
set sections {
    fft       {north {{u_dl512 u_dl256}}                     south {{u_dl128 u_dl64} {u_dl32}}}
    canceller {north {{u_spec_pos_a u_spec_pos_b} {u_coef_pos}} south {{u_spec_neg_a u_spec_neg_b} {u_coef_neg}}}
    pairing   {north {{u_cand_pos}}                          south {{u_cand_neg}}}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc group_width {group macros channel} {
    set width $channel
    foreach name $group {
        set width [expr {$width + [lindex [macro_size [dict get $macros $name]] 0]}]
    }
    return $width
}

# Check that the plan names every macro once
set planned {}
dict for {section edges} $sections {
    dict for {edge groups} $edges {
        foreach name [concat {*}$groups] {
            lappend planned $name
            dict set edge_of $name $edge
        }
    }
}
if {[lsort $planned] ne [lsort [dict keys $macros]]} {
    utl::error FLW 2 "The floorplan plans [lsort $planned], the netlist has [lsort [dict keys $macros]]."
}

# Size each section by its wider edge
set used 0.0
set section_widths {}
dict for {section edges} $sections {
    set widest 0.0
    dict for {edge groups} $edges {
        set width 0.0
        foreach group $groups {
            set width [expr {$width + [group_width $group $macros $channel]}]
        }
        set widest [expr {max($widest, $width)}]
    }
    dict set section_widths $section $widest
    set used [expr {$used + $widest}]
}

# Share the free width equally west of, between and east of the sections
set gap [expr {($core_urx - $core_llx - $used) / ([dict size $sections] + 1)}]
if {$gap < 0} {
    utl::error FLW 3 [format "The sections need %.1f um, the core is %.1f um wide." $used [expr {$core_urx - $core_llx}]]
}
puts [format "Macros: sections of %s um, gaps of %.2f um" [dict values $section_widths] $gap]

# Keep the macro rows apart by a channel at least
set tallest_north 0.0
set tallest_south 0.0
dict for {name inst} $macros {
    set height [lindex [macro_size $inst] 1]
    set tallest_[dict get $edge_of $name] [expr {max([set tallest_[dict get $edge_of $name]], $height)}]
}
if {$core_ury - $core_lly - $tallest_north - $tallest_south < $channel} {
    utl::error FLW 4 "The core is too low for a channel between the north and south macros."
}

# Place the groups flush with their edge, on the site grid
proc on_grid {x step} {
    return [expr {ceil($x / $step - 1e-6) * $step}]
}

# Move a macro east by sites until its column of M4 pins holds a crossing
# track, which is where the router reaches a pin of a horizontal layer
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternX 0] ::track_origin - ::track_step
proc on_track {x inst orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    set low ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach shape [$mterm getMPins] {
            foreach box [$shape getGeometry] {
                if {$low eq "" || [$box xMax] - [$box xMin] < $high - $low} {
                    lassign [list [$box xMin] [$box xMax]] low high
                }
            }
        }
    }
    if {$orientation eq "MY"} {
        lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high
    }
    set x [on_grid $x $::site_width]
    for {set step 0} {$step < 20} {incr step} {
        set left [expr {round($x * $dbu) + $low}]
        set track [expr {$::track_origin + int(ceil(double($left - $::track_origin) / $::track_step)) * $::track_step}]
        if {$track <= round($x * $dbu) + $high} {
            return $x
        }
        set x [expr {$x + $::site_width}]
    }
    utl::error FLW 5 "No site puts the pins of [$inst getName] on an M4 track."
}

# Move a macro off its edge by the least that centres its M4 pins on the
# tracks. Only a macro whose height is off the 48 nm track grid moves, by
# less than one track, so it stays flush for all that rows and channels see.
lassign [$m4_grid getGridPatternY 0] ::row_track_origin - ::row_track_step
proc on_pin_rows {y inst edge} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            break
        }
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {round($y * $dbu) + ([$box yMin] + [$box yMax]) / 2}]
    set off [expr {($centre - $::row_track_origin) % $::row_track_step}]
    if {$off == 0} {
        return $y
    }
    set shift [expr {$edge eq "north" ? -$off : $::row_track_step - $off}]
    return [expr {(round($y * $dbu) + $shift) / double($dbu)}]
}

set x0 [expr {$core_llx + $gap}]
dict for {section edges} $sections {
    dict for {edge groups} $edges {
        set x $x0
        foreach group $groups {
            if {[llength $group] == 2} {
                lassign $group west east
                lassign [macro_size [dict get $macros $west]] west_width west_height
                set x [on_track $x [dict get $macros $west] MY]
                set y [on_pin_rows [expr {$edge eq "north" ? $core_ury - $west_height : $core_lly}] [dict get $macros $west] $edge]
                place_macro -macro_name [[dict get $macros $west] getName] -location [list $x $y] -orientation MY -exact
                set x [on_grid [expr {$x + $west_width + $channel}] $site_width]
                set names [list $east]
            } else {
                set x [on_grid [expr {$x + $channel}] $site_width]
                set names $group
            }
            lassign [macro_size [dict get $macros [lindex $names 0]]] width height
            set x [on_track $x [dict get $macros [lindex $names 0]] R0]
            set y [on_pin_rows [expr {$edge eq "north" ? $core_ury - $height : $core_lly}] [dict get $macros [lindex $names 0]] $edge]
            place_macro -macro_name [[dict get $macros [lindex $names 0]] getName] -location [list $x $y] -orientation R0 -exact
            set x [expr {$x + $width}]
        }
    }
    set x0 [expr {$x0 + [dict get $section_widths $section] + $gap}]
}

# Fix the macros where they stand
dict for {name inst} $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-14s %-3s %8.3f %8.3f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

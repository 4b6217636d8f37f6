# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo $::env(MACRO_HALO)

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the band between the north and south macros, and what the south macros cover
set band_low [microns [$core yMin]]
set band_high [microns [$core yMax]]
set covered {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_low [expr {max($band_low, [microns [$box yMax]])}]
        lappend covered [list [expr {[microns [$box xMin]] - $halo - 1.0}] [expr {[microns [$box xMax]] + $halo + 1.0}]]
    } else {
        set band_high [expr {min($band_high, [microns [$box yMin]])}]
    }
}

# Collect the free stretches of the south edge, channel mouths included
set free {}
set from [expr {[microns [$core xMin]] + 2.0}]
foreach span [lsort -real -index 0 $covered] {
    lassign $span low high
    if {$low > $from} {
        lappend free [list $from $low]
    }
    set from [expr {max($from, $high)}]
}
if {[microns [$core xMax]] - 2.0 > $from} {
    lappend free [list $from [expr {[microns [$core xMax]] - 2.0}]]
}

# Order the south pins: half the chains, the clock, reset and TAP, then the other half
set south {}
for {set chain 0} {$chain < 10} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south tap_trst_n tap_tck tap_tms tap_tdi tap_tdo scan_mode clk rst_n scan_en
for {set chain 10} {$chain < 20} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Spread them evenly over the free stretches
set length 0.0
foreach span $free {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
}
set step [expr {$length / [llength $south]}]
set position [expr {$step / 2}]
set die_bottom [microns [$die yMin]]
foreach name $south {
    set offset $position
    foreach span $free {
        lassign $span low high
        if {$offset <= $high - $low} {
            break
        }
        set offset [expr {$offset - ($high - $low)}]
    }
    place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr {$low + $offset}] $die_bottom] -force_to_die_boundary
    set position [expr {$position + $step}]
}

# Spread the streams over the band between the macro rows: samples west, points east
proc spread {names x low high} {
    set step [expr {($high - $low) / [llength $names]}]
    set y [expr {$low + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

set west {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west "s_axis_tdata\[$bit\]"
}
lappend west s_axis_tvalid s_axis_tlast s_axis_tready
spread $west [microns [$die xMin]] [expr {$band_low + 2.0}] [expr {$band_high - 2.0}]

set east {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend east "m_axis_tdata\[$bit\]"
}
lappend east m_axis_tvalid m_axis_tlast m_axis_tready
spread $east [microns [$die xMax]] [expr {$band_low + 2.0}] [expr {$band_high - 2.0}]

# Stop on a port that has no place
foreach term [$block getBTerms] {
    set shapes [$term getBPins]
    if {![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 10 "Port [$term getName] has no pin."
    }
}
puts [format "Pins: %d south over %.1f um of free edge, %d west, %d east" \
    [llength $south] $length [llength $west] [llength $east]]

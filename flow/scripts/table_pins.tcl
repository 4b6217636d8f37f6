# Pin placement from the floorplan table

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Read the pins
set table [open $::env(FLOORPLAN_TABLE)]
set pins [dict create]
foreach line [split [read $table] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        units {
            set units [lindex $fields 1]
        }
        pin {
            dict set pins [lindex $fields 1] [lrange $fields 2 end]
        }
    }
}
close $table
if {![info exists units] || [dict size $pins] == 0} {
    utl::error FLW 87 "The floorplan table $::env(FLOORPLAN_TABLE) has no units or no pin lines."
}

# Check that the table and the netlist name the same signal ports; the supply
# ports come from the power grid
set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend ports [$term getName]
    }
}
set unplaced {}
foreach name $ports {
    if {![dict exists $pins $name]} {
        lappend unplaced $name
    }
}
set absent {}
foreach name [dict keys $pins] {
    if {$name ni $ports} {
        lappend absent $name
    }
}
if {[llength $unplaced] || [llength $absent]} {
    set missing [expr {[llength $unplaced] ? [join [lsort $unplaced] {, }] : "none"}]
    set extra [expr {[llength $absent] ? [join [lsort $absent] {, }] : "none"}]
    utl::error FLW 88 "Ports with no row in the table: $missing. Table rows with no port: $extra."
}

# Draw each pin's rectangle at its origin and fix it (the database's FIRM,
# written as FIXED in DEF), so that the pin placer leaves it where it is
dict for {name pin} $pins {
    lassign $pin direction layer_name x1 y1 x2 y2 x y orientation
    set term [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $orientation ne "N" || [$term getIoType] ne $direction || [llength [$term getBPins]]} {
        utl::error FLW 89 "Pin $name cannot be made as the table gives it: $direction $layer_name $orientation, port [$term getIoType] with [llength [$term getBPins]] pins."
    }
    set box {}
    foreach value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
        if {($value * $dbu) % $units} {
            utl::error FLW 89 "Pin $name lies off the database grid."
        }
        lappend box [expr {$value * $dbu / $units}]
    }
    set shape [odb::dbBPin_create $term]
    odb::dbBox_create $shape $layer {*}$box
    $shape setPlacementStatus FIRM
}
puts "Pins: [dict size $pins] placed from $::env(FLOORPLAN_TABLE)"

# Macro placement from the floorplan table

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the macros
set table [open $::env(FLOORPLAN_TABLE)]
set places [dict create]
foreach line [split [read $table] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        units {
            set units [lindex $fields 1]
        }
        macro {
            lassign $fields - name master x y orientation
            dict set places $name [list $master $x $y $orientation]
        }
    }
}
close $table
if {![info exists units] || [dict size $places] == 0} {
    utl::error FLW 83 "The floorplan table $::env(FLOORPLAN_TABLE) has no units or no macro lines."
}

# Check that the table and the netlist name the same macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set unplaced {}
foreach name $macros {
    if {![dict exists $places $name]} {
        lappend unplaced $name
    }
}
set absent {}
foreach name [dict keys $places] {
    if {$name ni $macros} {
        lappend absent $name
    }
}
if {[llength $unplaced] || [llength $absent]} {
    set missing [expr {[llength $unplaced] ? [join [lsort $unplaced] {, }] : "none"}]
    set extra [expr {[llength $absent] ? [join [lsort $absent] {, }] : "none"}]
    utl::error FLW 84 "Macros not in the table: $missing. Table macros not in the netlist: $extra."
}

# Place each macro at its origin and orientation, in the database's units
set orient_names {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
dict for {name place} $places {
    lassign $place master x y orientation
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 85 "Macro $name is a [[$inst getMaster] getName] in the netlist and a $master in the table."
    }
    if {![dict exists $orient_names $orientation] || ($x * $dbu) % $units || ($y * $dbu) % $units} {
        utl::error FLW 86 "Macro $name has a place that the database cannot hold: $x $y $orientation."
    }
    $inst setOrient [dict get $orient_names $orientation]
    $inst setLocation [expr {$x * $dbu / $units}] [expr {$y * $dbu / $units}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-22s %-5s %9.3f %9.3f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts "Macros: [dict size $places] placed from $::env(FLOORPLAN_TABLE)"

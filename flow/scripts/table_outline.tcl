# Outline from the floorplan table

# Read the units, die and core
set table [open $::env(FLOORPLAN_TABLE)]
foreach line [split [read $table] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        units {
            set units [lindex $fields 1]
        }
        die - core {
            set outline([lindex $fields 0]) [lrange $fields 1 end]
        }
    }
}
close $table
foreach {name line} {units units outline(die) die outline(core) core} {
    if {![info exists $name]} {
        utl::error FLW 81 "The floorplan table $::env(FLOORPLAN_TABLE) has no $line line."
    }
}

# Write microns with as many decimals as the units need, so nothing is rounded
if {![regexp {^10*$} $units]} {
    utl::error FLW 82 "The floorplan table's units, $units a micron, are not a power of ten."
}
set places [expr {[string length $units] - 1}]
foreach kind {die core} {
    set microns {}
    foreach value $outline($kind) {
        lappend microns [format "%.${places}f" [expr {double($value) / $units}]]
    }
    set area($kind) $microns
}
set ::env(DIE_AREA) $area(die)
set ::env(CORE_AREA) $area(core)
puts "Outline from $::env(FLOORPLAN_TABLE): die $::env(DIE_AREA), core $::env(CORE_AREA)"

# The floorplan's repair of the synthesized netlist follows: bar the same
# cells for it as for every later repair
source $::env(FLOW_SCRIPTS)/dont_use.tcl

# Core outline from the cell area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the target utilization and aspect ratio
set growth $::env(OUTLINE_CELL_GROWTH)
set core_area [expr {($cell_area * $growth + $macro_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
set aspect $::env(OUTLINE_ASPECT_RATIO)
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]

# Take the row count nearest the aspect ratio that is a multiple of 8. With
# the core's foot on a multiple of 2.16 um, both core edges then lie on the
# 48 nm grid of the M4 tracks, and so do the M4 pins of the macros that stand
# flush with them. Off the tracks the router finds no way into those pins.
set exact_rows [expr {$width / $aspect / $row_height}]
set rows [expr {8 * round($exact_rows / 8.0)}]
set height [expr {$rows * $row_height}]

# Place the core inside the die with a margin for the pins
set margin $::env(OUTLINE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

puts [format "Outline: cells %.0f um2 times %.2f, macros %.0f um2, core %.2f x %.2f um at %s%% and %s:1" \
    $cell_area $growth $macro_area $width $height $::env(OUTLINE_UTILIZATION) $aspect]

# The floorplan's repair of the synthesized netlist follows: bar the same
# cells for it as for every later repair
source $::env(FLOW_SCRIPTS)/dont_use.tcl

# Decap insertion

# Free sites kept for the routed repair: every gap keeps keep_sites and
# keep_share of its length, a register or a cell of a late path keeps
# keep_sites beside it, and any other cell or row end side_sites, so that a
# cell can grow by one size. The repair puts its hold buffers in the rows
# just above and below the registers they feed, within about a micron, so
# every gap there must still hold a buffer.
set ::decap(keep_sites) 8
set ::decap(keep_share) 0.5
set ::decap(side_sites) 2
set ::decap(masters) {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set late_share 0.05
set dense_units {*u_canceller.* u_fft*butterfly* u_pair*comparator*}
set bin_rows 20

set block [ord::get_db_block]
if {[$block findInst decap_0] ne "NULL"} {
    error "decap: the design already holds decap cells"
}
foreach name $::decap(masters) {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        error "decap: no master $name"
    }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Time the loaded constraints on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set period [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]

# Mark the cells of paths within late_share of the period
set ::decap(late) [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$late_share * $period}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm ne "NULL"} {
            dict set ::decap(late) [$iterm getInst] 1
        }
    }
}

# Mark the drivers of the clock nets
set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [$iterm getInst] 1
        }
    }
}

# Collect what stands in each row
set taken [dict create]
foreach row [$block getRows] {
    dict set taken [lindex [$row getOrigin] 1] {}
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $taken $y]} {
            dict lappend taken $y [list [$box xMin] [$box xMax] $inst]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $taken] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax] NULL]
        }
    }
}

# List the free gaps of every row with the cells on either side
set gaps {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set x $row_x
    set left NULL
    foreach span [lsort -integer -index 0 [dict get $taken $row_y]] {
        lassign $span x0 x1 inst
        if {$x1 <= $row_x || $x0 >= $row_end} continue
        if {$x0 > $x} {
            lappend gaps [list $row $x [expr {($x0 - $x) / $site_width}] $left $inst]
        }
        if {$x1 > $x} {
            set x $x1
            set left $inst
        }
    }
    if {$x < $row_end} {
        lappend gaps [list $row $x [expr {($row_end - $x) / $site_width}] $left NULL]
    }
}

# Rank the bins where the busiest units fill more than half the cell area,
# densest first, keeping those at or above the median density
set bin_size [expr {$bin_rows * $row_height}]
set bin_sites [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    for {set x $row_x} {$x < $row_end} {set x $next} {
        set next [expr {min($row_end, ($x / $bin_size + 1) * $bin_size)}]
        dict incr bin_sites [list [expr {$x / $bin_size}] [expr {$row_y / $bin_size}]] [expr {($next - $x) / $site_width}]
    }
}
set bin_cells [dict create]
set bin_units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]]
    set sites [expr {[$master getWidth] / $site_width}]
    dict incr bin_cells $key $sites
    foreach pattern $dense_units {
        if {[string match $pattern [$inst getName]]} {
            dict incr bin_units $key $sites
            break
        }
    }
}
set density {}
dict for {key sites} $bin_sites {
    set cells [expr {[dict exists $bin_cells $key] ? [dict get $bin_cells $key] : 0}]
    lappend density [list $key [expr {double($cells) / $sites}]]
}
set density [lsort -real -decreasing -index 1 $density]
set median [lindex $density [expr {[llength $density] / 2}] 1]
set dense_bins [dict create]
foreach item $density {
    lassign $item key share
    if {$share < $median} break
    if {[dict exists $bin_units $key] && 2 * [dict get $bin_units $key] >= [dict get $bin_cells $key]} {
        dict set dense_bins $key [dict size $dense_bins]
    }
}

# Return the free sites that a gap keeps beside a neighbour
proc decap_margin {inst abut} {
    if {$inst ne "NULL" && $inst eq $abut} {
        return 0
    }
    if {$inst ne "NULL" && ([[$inst getMaster] isSequential] || [dict exists $::decap(late) $inst])} {
        return $::decap(keep_sites)
    }
    return $::decap(side_sites)
}

# Fill a gap from its side with the smaller margin, largest cells first
proc decap_fill {gap abut} {
    lassign $gap row x length left right
    set site_width [[$row getSite] getWidth]
    set margin_left [decap_margin $left $abut]
    set margin_right [decap_margin $right $abut]
    set keep [expr {max($::decap(keep_sites), int(ceil($length * $::decap(keep_share))), $margin_left + $margin_right)}]
    set room [expr {$length - $keep}]
    if {$margin_left <= $margin_right} {
        set edge [expr {$x + $margin_left * $site_width}]
        set step 1
    } else {
        set edge [expr {$x + ($length - $margin_right) * $site_width}]
        set step -1
    }
    foreach name $::decap(masters) {
        set master [[ord::get_db] findMaster $name]
        set width [expr {[$master getWidth] / $site_width}]
        while {$room >= $width} {
            set inst [odb::dbInst_create [ord::get_db_block] $master decap_[llength $::decap(placed)]]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$step > 0 ? $edge : $edge - [$master getWidth]}] [lindex [$row getOrigin] 1]
            # Lock it, since the routed repair starts by removing every
            # unlocked spacer cell
            $inst setPlacementStatus LOCKED
            lappend ::decap(placed) $inst
            set edge [expr {$edge + $step * [$master getWidth]}]
            incr room -$width
        }
    }
}
set ::decap(placed) {}

# Place decap beside the clock drivers first
set used [dict create]
set index 0
foreach gap $gaps {
    lassign $gap row x length left right
    foreach side [list $left $right] {
        if {$side ne "NULL" && [dict exists $clock_drivers $side]} {
            decap_fill $gap $side
            dict set used $index 1
            break
        }
    }
    incr index
}
set clock_count [llength $::decap(placed)]

# Then between the cells of the dense bins, densest first
set ranked {}
set index 0
foreach gap $gaps {
    lassign $gap row x length left right
    set key [list [expr {$x / $bin_size}] [expr {[lindex [$row getOrigin] 1] / $bin_size}]]
    if {![dict exists $used $index] && [dict exists $dense_bins $key] && $left ne "NULL" && $right ne "NULL"} {
        lappend ranked [list [dict get $dense_bins $key] $gap]
    }
    incr index
}
foreach item [lsort -integer -index 0 $ranked] {
    decap_fill [lindex $item 1] NULL
}

# Write the decap list and report count and area
set dbu [$block getDefUnits]
set out [open $::env(RESULTS_DIR)/decap.tsv w]
puts $out "name\tmaster\tx_um\ty_um"
set area(clock) 0.0
set area(logic) 0.0
set index 0
foreach inst $::decap(placed) {
    set box [$inst getBBox]
    puts $out [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set kind [expr {$index < $clock_count ? "clock" : "logic"}]
    set area($kind) [expr {$area($kind) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    incr index
}
close $out
puts [format "decap: %d cells, %.2f um2; beside clock drivers %d cells, %.2f um2; in %d dense bins %d cells, %.2f um2" \
    [llength $::decap(placed)] [expr {$area(clock) + $area(logic)}] $clock_count $area(clock) \
    [dict size $dense_bins] [expr {[llength $::decap(placed)] - $clock_count}] $area(logic)]

# Join the supply pins to the grid and check the rows
global_connect
check_placement

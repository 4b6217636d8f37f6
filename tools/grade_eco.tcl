# Speed-grade ECO on the routed design of release 1.1

# Time every mode at the grade's clock on extracted wires
set ::clock_tree_built 1
global block start_cells
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/dont_use.tcl
set block [ord::get_db_block]
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes start

# Note every cell, where it stands and its master
set start_cells {}
set start_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [$master getName] [$inst getOrient]]
        if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            set start_area [expr {$start_area + [$master getWidth] * [$master getHeight]}]
        }
    }
}

# Swap thresholds on the late paths first
# LVT and SLVT cells share their footprints, so a swap moves no cell and no
# wire. The clock tree keeps its cells.
repair_timing -setup -sequence vt_swap -setup_margin $::env(GRADE_SWAP_MARGIN) -skip_last_gasp
report_modes swapped

# Repair what the swaps left on extracted wires, routing each round
repair_routed_timing -setup_margin $::env(GRADE_REPAIR_MARGIN) -hold_margin $::env(GRADE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -verbose 1]
finish_route
report_modes repaired
orfs_write_db $::env(RESULTS_DIR)/6_1_repaired.odb

# Put back every cell of release 1.1 that the repair moved
# Up-sizing made room by moving the resized cell or its neighbours by a site.
# The grade keeps 1.1's placement, so each moved cell returns to its place,
# and a resized one to its old size at its new threshold.
proc hold_start_cells {status} {
    set from [expr {$status eq "LOCKED" ? "PLACED" : "LOCKED"}]
    foreach {name entry} $::start_cells {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq $from} {
            $inst setPlacementStatus $status
        }
    }
}
follow_edits
set returned 0
foreach {name entry} $start_cells {
    lassign $entry location master orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ([$inst getLocation] eq $location && [$inst getOrient] eq $orient)} {
        continue
    }
    set now [[$inst getMaster] getName]
    regexp {_(L|SL)$} $now threshold
    set back [regsub {_(L|SL)$} $master $threshold]
    if {$back ne $now} {
        $inst swapMaster [[ord::get_db] findMaster $back]
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr returned
}
puts "GRADE returned $returned cells to their places in release 1.1"

# A cell that grew where it stands may now overlap a returned neighbour: it
# goes back to its old size as well. A swap keeps a flipped cell's origin,
# which is its right edge, so the cell is set in its old place again.
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] [$inst getName]]
    }
}
set shrunk 0
foreach {name entry} $start_cells {
    lassign $entry location master orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} {
        continue
    }
    set now [[$inst getMaster] getName]
    regexp {_(L|SL)$} $now threshold
    set back [regsub {_(L|SL)$} $master $threshold]
    if {$back eq $now} {
        continue
    }
    lassign [$inst getLocation] x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    foreach other [dict get $rows $y] {
        lassign $other low high other_name
        if {$other_name ne $name && $low < $right && $high > $x} {
            $inst swapMaster [[ord::get_db] findMaster $back]
            $inst setLocation {*}$location
            incr shrunk
            break
        }
    }
}
puts "GRADE returned $shrunk more cells to their old size"

# Legalize only the cells that the repair added
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED
check_placement -verbose
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -verbose 1]]
puts "GRADE returned cells routed: $result"
report_modes returned

# Mend what the return cost with every cell of 1.1 held in place
hold_start_cells LOCKED
repair_routed_timing -setup_margin $::env(GRADE_SETUP_MARGIN) -hold_margin $::env(GRADE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -verbose 1]
finish_route
hold_start_cells PLACED

# Fill the rows again
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Count what the ECO did to the cells that were there
set moved 0
set resized 0
set swapped 0
set removed 0
foreach {name entry} $start_cells {
    lassign $entry location master orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
        if {[regsub {_(L|SL)$} $now {}] eq [regsub {_(L|SL)$} $master {}]} {
            incr swapped
        } else {
            incr resized
        }
    }
}
set added 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {![dict exists $start_cells [$inst getName]]} {
        incr added
    }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "GRADE cells added %d removed %d swapped %d resized %d moved %d, cell area %+.1f um2" \
    $added $removed $swapped $resized $moved [expr {($area - $start_area) / $um2}]]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes grade
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

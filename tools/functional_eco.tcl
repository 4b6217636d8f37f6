# Functional ECO on the routed design of the previous release

# Time every mode on extracted wires
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/dont_use.tcl
set block [ord::get_db_block]
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes start

# Note every cell and where it stands, to hold them while the new cells go in
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] || [[$inst getMaster] isBlock]} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# Take on the target netlist: cells and wires that still serve stay
follow_edits
set changed [update_netlist $::env(ECO_TARGET)]
puts "ECO nets with other pins: $changed"

# Clock each new register from the branch of its chain neighbours
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string match "change*" $line]} {
        continue
    }
    lassign [split $line "\t"] kind register chain position after before clock_net cost near_x near_y
    if {$kind ne "new"} {
        continue
    }
    set inst [$block findInst $register]
    set net [$block findNet $clock_net]
    if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 60 "ECO plan names $register on $clock_net, which the design lacks."
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    puts "ECO $register clocked from $clock_net"

    # Start it between its chain neighbours, a third of the way to its logic,
    # so that both stitches stay short
    set dbu [$block getDbUnitsPerMicron]
    set left [[$block findInst $after] getLocation]
    set right [[$block findInst $before] getLocation]
    set x [expr {round((([lindex $left 0] + [lindex $right 0]) / 2.0) * 2.0 / 3.0 + $near_x * $dbu / 3.0)}]
    set y [expr {round((([lindex $left 1] + [lindex $right 1]) / 2.0) * 2.0 / 3.0 + $near_y * $dbu / 3.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $plan

# Hold every cell that was there before, so that only new cells are placed
set held 0
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
            incr held
        }
    } else {
        dict incr statuses [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
    }
}
puts "ECO new cells by placement status: $statuses"
puts "ECO held $held cells in place"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -verbose 1]]
puts "ECO placed and routed: $result"
report_modes patched

# Repair what the change cost, routing and extracting again after each round
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(PATCH_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -verbose 1]
finish_route

# Fill the rows again
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Count what the ECO did to the cells that were there
set moved 0
set resized 0
set removed 0
foreach {name entry} $start_cells {
    lassign $entry location master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } else {
        if {[$inst getLocation] ne $location} {
            incr moved
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
    }
}
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {([$master isCore] || [$master isBlock]) && ![dict exists $start_cells [$inst getName]]} {
        incr added
    }
}
puts "ECO cells added $added removed $removed resized $resized moved $moved"

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes eco
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

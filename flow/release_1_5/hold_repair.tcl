# Setup and hold repair with hold buffers

# Repair setup with the don't-use list as it stands
repair_timing_helper -setup

# Note the hold buffers already in place
set hold_block [ord::get_db_block]
set hold_masters $::env(HOLD_CELLS)
set hold_before {}
foreach inst [$hold_block getInsts] {
    if {[[$inst getMaster] getName] in $hold_masters} {
        dict set hold_before [$inst getName] 1
    }
}

# Free the hold buffers for the hold pass alone. Setup repair took HB1xp67 as
# a buffer with ten loads once, which broke the slew limit, so they are
# barred again before anything else repairs.
unset_dont_use $hold_masters
repair_timing_helper -hold
set_dont_use $hold_masters

# Write the hold buffers that this pass put in, after those of the earlier
# stages that still stand, so that the barred-cell check admits an HB cell
# only where a hold pass put it
set hold_rows {}
set hold_kept 0
set hold_new 0
if {$hold_from ne ""} {
    set listing [open $::env(RESULTS_DIR)/hold_cells_$hold_from.tsv]
    gets $listing
    while {[gets $listing line] >= 0} {
        lassign [split $line \t] name - stage
        set inst [$hold_block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] in $hold_masters} {
            lappend hold_rows [list $name [[$inst getMaster] getName] $stage]
            incr hold_kept
        }
    }
    close $listing
}
foreach inst [$hold_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $hold_masters && ![dict exists $hold_before [$inst getName]]} {
        lappend hold_rows [list [$inst getName] $master $hold_stage]
        incr hold_new
    }
}
set listing [open $::env(RESULTS_DIR)/hold_cells_$hold_stage.tsv w]
puts $listing "instance\tcell\tstage"
foreach row $hold_rows {
    puts $listing [join $row \t]
}
close $listing
puts "Hold: $hold_new hold buffers put in by this stage's hold pass, $hold_kept kept from earlier stages"

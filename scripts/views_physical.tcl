# Abstract of the final layout

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set layout [file tail $::env(VIEW_DEF)]
set layout_sha [lindex [exec sha256sum $::env(VIEW_DEF)] 0]

# Check the supply pins on the top straps
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        puts "FAIL supply: the layout has no $name pin"
        exit 1
    }
    set straps 0
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                incr straps
            }
        }
    }
    if {$straps == 0} {
        puts "FAIL supply: $name has no shape on M9"
        exit 1
    }
    puts "Views: $name has $straps pin shapes on M9"
}

# Write the abstract with every used layer blocked over the block
set raw $::env(VIEW_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# Replace the writer's header with the layout's, and take M9 out of the
# obstruction. The block's only M9 shapes are the supply straps, which are
# pins, and an obstruction over them would bar the bumps' connections.
set in [open $raw r]
set text [read $in]
close $in
set out [open $::env(VIEW_LEF) w]
puts $out "# Abstract of snowbrush_pf"
puts $out "# Written by scripts/views_physical.tcl from [file tail $::env(VIEW_ODB)] of the layout $layout (sha256 $layout_sha)."
puts $out "# VDD and VSS are the M9 straps, where the bumps land. M1 to M8 are blocked over the whole block."
set section ""
set skipping 0
set removed 0
set supply_pins {}
set supply ""
foreach line [split [string trimright $text "\n"] "\n"] {
    if {[string match "#*" $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]

    # Hold the supply pins back and write them after the signal pins, since
    # the writer keeps the database's pin order, which differs between a
    # database built by the flow and one read from a DEF
    if {$first eq "PIN" && [lindex $words 1] in {VDD VSS}} {
        set supply [lindex $words 1]
    }
    if {$supply ne ""} {
        lappend supply_pins $line
        if {$first eq "END" && [lindex $words 1] eq $supply} {
            set supply ""
        }
        continue
    }
    if {$first eq "OBS"} {
        foreach held $supply_pins {
            puts $out $held
        }
        set supply_pins {}
        set section OBS
    } elseif {$first eq "END" && $section eq "OBS" && [llength $words] == 1} {
        set section ""
        set skipping 0
    } elseif {$section eq "OBS" && $first eq "LAYER"} {
        set skipping [expr {[lindex $words 1] eq "M9"}]
        incr removed $skipping
    }
    if {!$skipping} {
        puts $out $line
    }
}
close $out
file delete $raw
if {[llength $supply_pins] > 0} {
    puts "FAIL abstract: the supply pins were not written, no OBS section"
    exit 1
}
if {$removed != 1} {
    puts "FAIL obstruction: expected one M9 obstruction in the abstract, found $removed"
    exit 1
}
puts "Views: wrote $::env(VIEW_LEF)"

# Metal-only ECO from a table

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Read the table
set rows {}
set table [open $::env(ECO_TABLE)]
set header 1
while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {$header} {
        set header 0
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        error "ECO table: row without five fields: $line"
    }
    lappend rows $fields
}
close $table
puts "ECO: [llength $rows] rows in $::env(ECO_TABLE)"

# Check every row against the start before changing anything
set cells {}
set touched {}
set created {}
foreach row $rows {
    lassign $row change name pin from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO table: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO table: $name has no pin $pin"
    }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$current ne $from} {
        error "ECO table: $name/$pin is on $current in the start, the table says $from"
    }
    if {$to eq "-"} {
        error "ECO table: $name/$pin is left without a net"
    }
    if {[$block findNet $to] eq "NULL"} {
        if {![string match eco14_* $to]} {
            error "ECO table: no net $to"
        }
        dict set created $to 1
    }
    dict set cells $name 1
    if {$from ne "-"} {
        dict set touched $from 1
    }
    dict set touched $to 1
}

# Create the new nets
foreach name [dict keys $created] {
    odb::dbNet_create $block $name
}

# Clear dont_touch on exactly the cells and nets that a row touches, since
# the database refuses to change their connections otherwise
set cleared_cells {}
foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend cleared_cells $name
    }
}
set cleared_nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend cleared_nets $name
    }
}
puts "ECO: dont_touch cleared on [llength $cleared_cells] cells and [llength $cleared_nets] nets"

# Move the pins
foreach row $rows {
    lassign $row change name pin from to
    set iterm [[$block findInst $name] findITerm $pin]
    if {$from ne "-"} {
        $iterm disconnect
    }
    $iterm connect [$block findNet $to]
    puts "ECO row $change: $name/$pin $from -> $to"
}

# Drop the wiring of every net whose pins changed: the router gives each
# its whole route again
set unrouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend unrouted $name
}
puts "ECO: [llength $unrouted] nets to route"

# Restore dont_touch on the tie nets, which still feed the cluster's free
# spares; the spares that a row uses stay free of it, as any logic
set restored 0
foreach name $cleared_nets {
    if {[regexp {^spare_\d+_(hi|lo)$} $name]} {
        [$block findNet $name] setDoNotTouch 1
        incr restored
    }
}
set free_spares 0
set loose {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $cells $name]} {
        continue
    }
    if {[string match *_flop $name]} {
        continue
    }
    incr free_spares
    if {![$inst isDoNotTouch]} {
        lappend loose $name
    }
}
if {[llength $loose] > 0} {
    error "ECO: free spares without dont_touch: [lrange $loose 0 9]"
}
puts "ECO: dont_touch restored on $restored tie nets, held by all $free_spares free spare gates and ties"

set out [open $::env(ECO_NETS) w]
puts $out [join $unrouted "\n"]
close $out
write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
puts "ECO: applied [llength $rows] rows to [dict size $cells] cells, [dict size $created] new nets"

# Database of a metal-only ECO from its spliced DEF

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the cells that the table uses
set used {}
set table [open $::env(ECO_TABLE)]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] == 5 && [string index $line 0] ne "#" && [lindex $fields 0] ne "change"} {
        dict set used [lindex $fields 1] 1
    }
}
close $table

# Mark the free spare gates and ties and the tie nets dont_touch again, as
# in the start database: the DEF does not carry the flag
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_\d+_} $name] && ![string match *_flop $name] && ![dict exists $used $name]} {
        $inst setDoNotTouch 1
        incr cells
    }
}
set nets 0
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(hi|lo)$} [$net getName]]} {
        $net setDoNotTouch 1
        incr nets
    }
}
puts "ECO database: dont_touch on $cells free spare gates and ties and $nets tie nets"
write_db $::env(ECO_OUT_DB)

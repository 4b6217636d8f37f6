# Dont_touch marks of the spare cells

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# Count the instances and signal nets, so that the check can match the layout
set nets 0
set ties {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    incr nets
    if {[regexp {^spare_\d+_(hi|lo)$} [$net getName]]} {
        lappend ties $net
    }
}
set cells {}
set insts [$block getInsts]
foreach inst $insts {
    if {[regexp {^spare_\d+_\w+$} [$inst getName]]} {
        lappend cells $inst
    }
}

# Write one line for each spare cell and tie net
set partial $::env(SPARE_DONT_TOUCH).partial
set out [open $partial w]
puts $out "design [$block getName] instances [llength $insts] nets $nets"
set marked 0
foreach inst $cells {
    puts $out "cell [$inst getName] [expr {[$inst isDoNotTouch] ? 1 : 0}]"
    incr marked [expr {[$inst isDoNotTouch] ? 1 : 0}]
}
foreach net $ties {
    puts $out "net [$net getName] [expr {[$net isDoNotTouch] ? 1 : 0}]"
    incr marked [expr {[$net isDoNotTouch] ? 1 : 0}]
}
close $out
file rename -force $partial $::env(SPARE_DONT_TOUCH)
puts "Spares: [llength $cells] spare cells and [llength $ties] tie nets of [$block getName] listed,\
 $marked of them dont_touch, in $::env(SPARE_DONT_TOUCH)"

# Routing of the changed nets of a metal-only ECO

# The router also moves untouched neighbours and clock trunks of a routed
# design, whatever their wire type. This session therefore starts from the
# DEF, holds every other net as special wiring with its own shapes, routes
# the changed nets alone, and writes a DEF from which their wiring is taken.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
set list [open $::env(ECO_NETS)]
while {[gets $list name] >= 0} {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $list
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "ECO route: $name still has wiring"
    }
}

# Hold every other routed net as special wiring
set held 0
set shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# Route the changed nets on the flow's layers
set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set begin [clock seconds]
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
puts "ECO route: routed in [expr {[clock seconds] - $begin}] s"

foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "ECO route: $name was not routed"
    }
}
write_def $::env(ECO_ROUTED_DEF)

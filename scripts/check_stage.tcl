# Stage check: constraints, macros and supplies of a placed design

define_corners slow
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0
proc judge {ok check detail} {
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
}

# Constraints: the flow's file leaves no endpoint unconstrained. A name that
# matches nothing shows as an STA warning in the log, which the caller reads.
puts "Reading $::env(FLOW_SDC)"
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}

# An endpoint that only the asynchronous inputs reach is bounded by their
# set_max_delay, which check_setup does not count
set unconstrained {}
set asynchronous {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set starts [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]]
    if {[llength $starts] && ![llength [lsearch -all -inline -not -regexp $starts "^([join $::env(ASYNC_INPUTS) |])\$"]]} {
        lappend asynchronous $name
    } else {
        lappend unconstrained $name
    }
}
judge [expr {![llength $unconstrained]}] constraints \
    "[llength $unconstrained] unconstrained endpoints[expr {[llength $unconstrained] ? ": [join [lrange $unconstrained 0 9] {, }]" : ""}]"
if {[llength $asynchronous]} {
    puts "note: bounded by set_max_delay from an asynchronous input alone: [join $asynchronous {, }]"
}

# Macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
judge [expr {![llength $faults]}] macros "[expr {[llength $faults] ? [join $faults {; }] : {all placed, fixed, inside the core and apart}}]"
set legal [catch {check_placement -verbose} why]
judge [expr {!$legal}] placement [expr {$legal ? $why : "check_placement clean"}]

# Supplies: every supply pin on its net, and each net's grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
judge [expr {$open_pins == 0}] supply/pins "$open_pins supply pins without a net"
foreach net {VDD VSS} {
    set broken [catch {check_power_grid -net $net} why]
    judge [expr {!$broken}] supply/$net [expr {$broken ? $why : "grid in one piece"}]
}

if {$failures} {
    puts "Stage check: $failures failed"
    exit 1
}
puts "Stage check: all passed"

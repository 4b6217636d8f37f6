# Early static IR drop of the floorplanned grid

define_corners typical
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty -corner typical $lib
}
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load the rows evenly: take out the unplaced cells of this copy and fill
# every row with filler cells, which the power is spread over by area
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
        odb::dbInst_destroy $inst
    }
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect

# Spread the estimated power evenly over the cells and macros, so that the
# core's rows carry all of it at one density
set power $::env(IR_POWER_W)
set loaded_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set loaded_area [expr {$loaded_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set density [expr {$power / $loaded_area}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$density * $area}] -corner typical
}
set core [$block getCoreArea]
puts [format "IR: %.1f mW over %d instances and %.0f um2 of a %.0f um2 core, %.2f mW per 1000 um2" \
    [expr {$power * 1e3}] [llength [$block getInsts]] $loaded_area \
    [expr {[microns [$core dx]] * [microns [$core dy]]}] [expr {$density * 1e6}]]

# Feed each rail from its bumps: a 50 um array centred on the die, VDD and
# VSS alternating, each bump a pad-sized source on the top straps under it
set die [$block getDieArea]
set pitch $::env(IR_BUMP_PITCH)
set pad $::env(IR_BUMP_SIZE)
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set columns [expr {max(1, round($die_width / $pitch))}]
set rows [expr {max(1, round($die_height / $pitch))}]
set voltage $::env(IR_SUPPLY_V)
set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$die_width / 2 + ($column - ($columns - 1) / 2.0) * $pitch}]
        set y [expr {$die_height / 2 + ($row - ($rows - 1) / 2.0) * $pitch}]
        dict lappend sources [expr {($column + $row) % 2 ? "VSS" : "VDD"}] [list $x $y]
    }
}
set_pdnsim_net_voltage -net VDD -voltage $voltage -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0 -corner typical

set worst 0.0
foreach net {VDD VSS} {
    set file $::env(IR_OUT)/$net.vsrc
    set out [open $file w]
    foreach bump [dict get $sources $net] {
        puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}$bump $pad [expr {$net eq "VDD" ? $voltage : 0.0}]]
    }
    close $out
    analyze_power_grid -net $net -corner typical -vsrc $file -voltage_file $::env(IR_OUT)/$net.voltage.csv
    set drop 0.0
    set in [open $::env(IR_OUT)/$net.voltage.csv]
    foreach line [lrange [split [read $in] \n] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 4} {
            continue
        }
        set value [lindex $fields end]
        set drop [expr {max($drop, $net eq "VDD" ? $voltage - $value : $value)}]
    }
    close $in
    set percent [expr {100.0 * $drop / $voltage}]
    set worst [expr {max($worst, $percent)}]
    puts [format "IR %s: %d bumps, worst drop %.1f mV, %.2f%% of %.2f V" $net [llength [dict get $sources $net]] \
        [expr {$drop * 1e3}] $percent $voltage]
}
puts [format "IR early: worst drop %.2f%%, limit %.1f%%" $worst $::env(IR_LIMIT_PCT)]
if {$worst > $::env(IR_LIMIT_PCT)} {
    exit 1
}

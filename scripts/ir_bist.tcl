# Static IR drop of the final layout under the BIST load

define_corners typical
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty -corner typical $lib
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/mbist.sdc
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give M8 and M9 the sheet resistance of M7, as sign-off does, because the
# kit gives these layers none
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# Set the activity of a BIST run on all 13 macros at once. Every branch
# clock runs, because the gates are held open while BIST holds the datapath
# in reset, so the tree and every register's clock pin switch each cycle.
# The datapath's registers hold their reset values. The controller and the
# collars switch a march word every cycle, taken as half their pins.
set_power_activity -global -activity 0.0
set bist_cells [get_cells {u_mbist.* u_*.u_collar.*}]
puts "IR: [llength $bist_cells] cells of the BIST controller and collars"
set_power_activity -pins [get_pins -of_objects $bist_cells -filter "direction == output"] -activity 0.5

# Count each macro at 3 mW, accessed every cycle
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_MACRO_W) -corner typical
        incr macros
    }
}
report_power -corner typical
puts [format "IR: %d macros at %.1f mW each" $macros [expr {$::env(IR_MACRO_W) * 1e3}]]

# Feed each rail from its bumps: a 50 um array centred on the die, VDD and
# VSS alternating, each bump a pad-sized source on the top straps under it
set die [$block getDieArea]
set pitch $::env(IR_BUMP_PITCH)
set pad $::env(IR_BUMP_SIZE)
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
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
foreach net {VDD VSS} {
    if {![llength [dict get $sources $net]]} {
        puts "IR BIST: $net has no bump on this die"
        exit 1
    }
}
set_pdnsim_net_voltage -net VDD -voltage $voltage -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0 -corner typical

# Solve each rail and take its worst drop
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
puts [format "IR BIST: worst drop %.2f%%, limit %.1f%%" $worst $::env(IR_LIMIT_PCT)]
if {$worst > $::env(IR_LIMIT_PCT)} {
    exit 1
}

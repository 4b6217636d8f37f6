# Shift timing behind the bank gates

# In shift the tester holds the stream inputs still, so a bank gate whose
# enable comes from them has a constant low enable, and only its test enable
# (scan_en, high in shift) lets the clock through. This check times the
# shift mode in the router, which follows the gate's test enable, and fails
# where a register behind a bank gate has no clock or the core reset
# synchronizer's first stage, whose D is timed in shift alone, has no path.

set corner $::env(CHECK_CORNER)
set failures 0
proc judge {ok check detail} {
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
}

# Read the layout at one corner in shift
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
    read_liberty -corner $corner $lib
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
puts "Checking shift timing behind the bank gates of [file tail $::env(CHECK_DEF)] at the $corner corner"

# Registers behind each bank gate, through the buffers of its subtree
proc registers_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set gates 0
set registers 0
set unclocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
        continue
    }
    if {[regexp {^u_gate_(aon|fft|back|pair|bist)\.} [$inst getName]]} {
        continue
    }
    incr gates
    foreach register [registers_behind [[$inst findITerm GCLK] getNet]] {
        incr registers
        set clock_pin [get_pins -quiet "[$register getName]/CLK"]
        if {$clock_pin eq "" || ![llength [get_property $clock_pin clocks]]} {
            lappend unclocked "[$register getName] behind [$inst getName]"
        }
    }
}
judge [expr {$gates > 0}] "shift/$corner/bank_gates" "$gates bank gates found"
judge [expr {![llength $unclocked]}] "shift/$corner/clocked" \
    "[expr {$registers - [llength $unclocked]}] of $registers registers behind bank gates clocked in shift[expr {[llength $unclocked] ? ", none at [lindex $unclocked 0]" : ""}]"

# The synchronizer's first stage, whose D only the chain drives in shift
set endpoint u_core_reset_sync.u_first.u_flop/D
foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        judge 0 "shift/$corner/$kind" "$endpoint has no timed path"
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    judge [expr {$slack >= 0}] "shift/$corner/$kind" [format "%s from %s, slack %.1f ps" $endpoint $start $slack]
}

puts [format "Shift gate check: %s" [expr {$failures ? "$failures failed" : "all passed"}]]
exit [expr {$failures ? 1 : 0}]

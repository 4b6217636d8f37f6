# Threshold swap on the routed design

set margin $::env(VT_SWAP_MARGIN)
set hold_margin $::env(VT_SWAP_HOLD_MARGIN)
set rounds $::env(VT_SWAP_ROUNDS)
set_thread_count $::env(VT_SWAP_THREADS)

# Read the routed design with the views of every threshold
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(VT_SWAP_IN)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef $::env(VT_SWAP_LEF)
}

# Time every mode on extracted wires
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

proc vt_class {master} {
    switch -regexp -- $master {
        {^(BUF|HB)} { return buffers }
        {^INV} { return inverters }
        {^(DFF|SDF|DHL|DLL|ICG)} { return flops }
        default { return logic }
    }
}

# Worst setup at the slow corner and hold at the fast one, by mode
# A lockup latch borrows time, which reads as zero slack at its D pin, so the
# setup figure is taken over the other endpoints.
proc report_vt_timing {label} {
    foreach mode $::timing_modes {
        set setup ""
        foreach path [find_timing_paths -path_delay max -scenes ${mode}_slow -sort_by_slack \
                          -group_path_count 200 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            if {![regexp {^(DLL|DHL)} [get_property [get_cells -of_objects $end] ref_name]]} {
                set setup [get_property $path slack]
                set setup_end [get_full_name $end]
                break
            }
        }
        set hold [lindex [find_timing_paths -path_delay min -scenes ${mode}_fast -sort_by_slack] 0]
        set hold_count [llength [find_timing_paths -path_delay min -scenes ${mode}_fast -slack_max $::hold_margin \
                                     -group_path_count 100000 -endpoint_path_count 1]]
        puts [format "VT_SWAP timing %-7s %-8s setup %8.1f ps (%s)  hold %6.1f ps, %d hold ends below %s ps" \
                  $label $mode $setup $setup_end [get_property $hold slack] $hold_count $::hold_margin]
    }
    puts [format "VT_SWAP limits %-7s max slew %d, max capacitance %d violations" $label \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Leakage of each group at both corners
proc report_vt_leakage {label} {
    set groups {total 2 sequential 6 combinational 10 clock 14 macro 18}
    foreach corner {slow fast} {
        set power [sta::design_power [lindex [get_scenes func_$corner] 0]]
        set line [format "VT_SWAP leakage %-7s %-4s" $label $corner]
        foreach {group index} $groups {
            append line [format "  %s %.4f" $group [expr {[lindex $power $index] * 1e3}]]
        }
        puts "$line mW"
    }
}

# List the hold ends below the hold margin at the fast corner
proc hold_misses {} {
    set ends {}
    foreach mode $::timing_modes {
        foreach path [find_timing_paths -path_delay min -scenes ${mode}_fast -slack_max $::hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path endpoint]] $path
        }
    }
    return $ends
}

report_vt_timing start
report_vt_leakage start
set start_misses [dict keys [hold_misses]]

# Note the pins on a clock network in any mode
set clock_cells {}
foreach mode $::timing_modes {
    set_mode $mode
    foreach pin [get_pins -hierarchical *] {
        if {[llength [get_property $pin clocks]] > 0} {
            dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
set_mode func

# Choose the cells that may take RVT
# Every cell that a check admits by its LVT name (lockups, scan muxes, hold
# delay cells, clock gates) is barred for repair, so a barred master is left
# alone. Flops are left too: their clock pins are the tree's loads.
proc is_barred {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}
set candidates {}
set outputs {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set master_name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base vt]} {
        continue
    }
    set twin ${base}_ASAP7_75t_R
    if {[$master getType] ne "CORE" || [regexp {^(TIE|DECAP|FILLER|TAPCELL)} $base]} {
        set reason tie_decap_fill
    } elseif {[string match spare_* $name]} {
        set reason spare
    } elseif {[string match scan_lockup_* $name]} {
        set reason lockup
    } elseif {[string match *u_scan_mux $name]} {
        set reason scan_mux
    } elseif {[regexp {^(clkbuf|u_tap_clock_mux\.)} $name] || [dict exists $clock_cells $name]} {
        set reason clock
    } elseif {[vt_class $base] eq "flops"} {
        set reason flop
    } elseif {[$inst isDoNotTouch]} {
        set reason dont_touch
    } elseif {[is_barred $master_name] || [is_barred $twin]} {
        set reason barred
    } else {
        set reason ""
    }
    if {$reason ne ""} {
        dict incr kept $reason
        continue
    }

    # Check that the twin has the same footprint and pin shapes
    set other [$db findMaster $twin]
    if {$other eq "NULL"} {
        error "vt_swap: no master $twin"
    }
    if {![dict exists $outputs $master_name]} {
        if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
            error "vt_swap: $twin and $master_name differ in size"
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            set twin_term [$other findMTerm [$mterm getName]]
            if {$twin_term eq "NULL"} {
                error "vt_swap: $twin has no pin [$mterm getName]"
            }
            set twin_shapes {}
            foreach mpin [$twin_term getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend twin_shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            if {$shapes ne $twin_shapes} {
                error "vt_swap: pin [$mterm getName] of $twin differs from $master_name"
            }
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                lappend pins [$mterm getName]
            }
        }
        dict set outputs $master_name $pins
    }
    dict set candidates $name [list $master_name $twin [dict get $outputs $master_name]]
}
foreach reason [lsort [dict keys $kept]] {
    puts [format "VT_SWAP kept %-14s %6d cells" $reason [dict get $kept $reason]]
}
puts "VT_SWAP candidates [dict size $candidates] cells"

# Worst setup slack of the paths through a cell, over every mode and corner
# Every path through a gate leaves by an output, so its outputs suffice.
proc cell_slack {name} {
    set slack 1e30
    foreach pin [lindex [dict get $::candidates $name] 2] {
        set value [get_property [get_pins $name/$pin] slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# Leave out the cells without a timed path
# Nearly all of them buffer the scan enable or the scan mode, which every
# mode holds constant, so no slack can show that the swap keeps them in time.
set untimed 0
foreach name [dict keys $candidates] {
    if {[cell_slack $name] >= 1e29} {
        dict unset candidates $name
        incr untimed
    }
}
puts "VT_SWAP kept untimed        $untimed cells"

proc swap {name to} {
    if {![replace_cell $name $to]} {
        error "vt_swap: $name did not take $to"
    }
}

# Return the swapped cells whose paths miss the margin, or whose nets break
# a slew or load limit
proc late_swaps {names} {
    set late {}
    foreach name $names {
        if {[cell_slack $name] < $::margin} {
            lappend late $name
        }
    }
    return $late
}
proc limit_swaps {} {
    set found {}
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
        return $found
    }
    set report [file rootname $::env(VT_SWAP_TABLE)]_limits.rpt
    report_check_types -violators -max_slew -max_capacitance > $report
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins $pin_name]
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            if {[dict exists $::swapped $name]} {
                dict set found $name 1
            }
        }
    }
    close $handle
    return [dict keys $found]
}

# Rank the candidates by the leakage that the swap saves
# At the slow corner RVT leaks about a seventh of LVT and a fiftieth of SLVT.
set scene [lindex [get_scenes func_slow] 0]
set gain {}
set tries {}
foreach name [dict keys $candidates] {
    set leakage [lindex [sta::instance_power [get_cells $name] $scene] 2]
    set left [expr {[string match *_SL [lindex [dict get $candidates $name] 0]] ? 0.02 : 0.15}]
    dict set gain $name [expr {$leakage * (1.0 - $left)}]
    dict set tries $name 0
}

# Swap in rounds
# Each round takes a random half of the cells whose paths still have more
# than the margin, so that a path seldom takes all of its cells at once. Where
# a path then misses the margin, the swapped cells on it go back half at a
# time, those that save least first, until every swapped cell meets it. A
# cell is tried twice at most.
expr {srand(1)}
set swapped {}
for {set round 1} {$round <= $rounds} {incr round} {
    set share [expr {$round == $rounds ? 1.0 : 0.5}]
    set ready {}
    foreach name [dict keys $candidates] {
        if {![dict exists $swapped $name] && [dict get $tries $name] < 2 && [cell_slack $name] >= $margin} {
            lappend ready $name
        }
    }
    if {[llength $ready] == 0} {
        break
    }
    set batch {}
    foreach name $ready {
        if {rand() < $share} {
            lappend batch $name
        }
    }
    foreach name $batch {
        swap $name [lindex [dict get $candidates $name] 1]
        dict set swapped $name $round
        dict incr tries $name
    }

    # Undo the swaps that break the margin or a limit
    # A cell that goes back loads its drivers more again, which can take
    # an earlier swap below the margin, so the round ends with a check of all.
    set undone 0
    set scope $batch
    set whole 0
    while {1} {
        set late [lsort -unique [concat [late_swaps $scope] [limit_swaps]]]
        if {[llength $late] == 0} {
            if {$whole} {
                break
            }
            set whole 1
            set scope [dict keys $swapped]
            continue
        }
        set ranked [lsort -real -index 0 [lmap name $late {list [dict get $gain $name] $name}]]
        foreach entry [lrange $ranked 0 [expr {([llength $ranked] - 1) / 2}]] {
            set name [lindex $entry 1]
            swap $name [lindex [dict get $candidates $name] 0]
            dict unset swapped $name
            incr undone
        }
        set scope [lmap name $scope {if {[dict exists $swapped $name]} {set name} else continue}]
    }
    puts [format "VT_SWAP round %d: %d ready, %d swapped, %d undone, %d swapped in all" \
              $round [llength $ready] [llength $batch] $undone [dict size $swapped]]
}

# Keep hold met at the fast corner
# A swapped cell loads its drivers a little less, which speeds the other paths
# through them. An end that this takes below the hold margin gets the swapped
# cells on the nets of its path back.
for {set pass 1} {1} {incr pass} {
    set fresh {}
    dict for {end path} [hold_misses] {
        if {$end ni $start_misses} {
            lappend fresh $path
        }
    }
    if {[llength $fresh] == 0} {
        break
    }
    if {$pass > 5} {
        error "vt_swap: [llength $fresh] hold ends below $hold_margin ps after the swap"
    }
    set back 0
    foreach path $fresh {
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            foreach pin [get_pins -quiet -of_objects $net] {
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $swapped $name]} {
                    swap $name [lindex [dict get $candidates $name] 0]
                    dict unset swapped $name
                    incr back
                }
            }
        }
    }
    puts "VT_SWAP hold pass $pass: [llength $fresh] new hold ends below $hold_margin ps, $back cells back"
}

# Check every swapped cell once more over the whole design
set late [late_swaps [dict keys $swapped]]
if {[llength $late] > 0} {
    error "vt_swap: [llength $late] swapped cells below the margin, first [lindex $late 0]"
}

report_vt_timing swapped
report_vt_leakage swapped

# Count the swaps by class and threshold
set counts {}
set table [open $::env(VT_SWAP_TABLE) w]
puts $table "instance\tfrom\tto"
foreach name [lsort [dict keys $swapped]] {
    lassign [dict get $candidates $name] from to
    puts $table "$name\t$from\t$to"
    regexp {^(.*)_ASAP7_75t_(L|SL)$} $from -> base vt
    dict incr counts "[vt_class $base] $vt"
}
close $table
foreach class {buffers inverters logic flops} {
    set line [format "VT_SWAP swapped %-9s" $class]
    set total 0
    foreach vt {L SL} {
        set count [expr {[dict exists $counts "$class $vt"] ? [dict get $counts "$class $vt"] : 0}]
        append line [format "  from %-2s %6d" $vt $count]
        incr total $count
    }
    puts "$line  total $total"
}
puts "VT_SWAP swapped [dict size $swapped] of [dict size $candidates] timed candidates"

write_db $::env(VT_SWAP_OUT)

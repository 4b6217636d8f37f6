# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# A stitch between cells on different leaves is a hold path across the
# leaves' skew, and a stitch within one leaf is not. Each link of an order is
# priced in um: its length, 25 for a change of leaf, 40 more for a change of
# branch (a lockup latch), and far more for a stitch over the limit.
set ::leaf_price [expr {25.0 * $dbu}]
set ::branch_price [expr {40.0 * $dbu}]
set ::stitch_limit [expr {40.0 * $dbu}]
set ::over_price [expr {10000.0 * $dbu}]

# A leaf's cells in one chain are cut into pieces where its own path has a
# gap over 15 um, so that a leaf that the strip crosses twice is stitched
# twice rather than across the gap
set piece_gap [expr {15.0 * $dbu}]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to the
# gate, mux or port that starts its top-level branch, as the stitch does
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set inversions 0
    set gate ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            if {$gate ne ""} {
                return $gate
            }
            return [branch_key [[lindex [$net getBTerms] 0] getName] $inversions]
        }
        set pin [driver_of $net]
        if {$pin eq ""} {
            return $gate
        }
        set driver [$pin getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set gate [branch_key [$driver getName] $inversions]
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [branch_key [$driver getName] $inversions]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return $gate
}

proc branch_key {root inversions} {
    if {$inversions % 2} {
        return [list "$root/inverted" 1]
    }
    return [list $root 0]
}

# Choose the lockup latch as the stitch does: it holds the source cell's bit
# for half a cycle of the source branch
proc lockup_master {source sink} {
    if {[dict get $source rising] || ![dict get $sink rising]} {
        set open_low [expr {[dict get $source rising]}]
    } else {
        set open_low 1
    }
    if {$open_low != [dict get $source parity]} {
        return [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    }
    return [[ord::get_db] findMaster DHLx1_ASAP7_75t_L]
}

proc first_stage {cell} {
    return [regexp {first_stage|[./]u_first[./]} [dict get $cell name]]
}

proc distance {a b} {
    return [expr {abs([dict get $a x] - [dict get $b x]) + abs([dict get $a y] - [dict get $b y])}]
}

# Tell whether a net carries scan_en, through the buffers of its tree
proc scan_enable {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
        }
        set pin [driver_of $net]
        if {$pin eq "" || ![regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$pin getInst] findITerm A] getNet]
    }
    return 0
}

# Describe a scan cell: its scan input, output, leaf, branch and place. The
# scan mux of an asynchronous-reset flop takes the shifted bit on B1, but
# repair may swap its B inputs, so the one that scan_en does not drive is
# taken.
proc scan_cell {inst} {
    set block [ord::get_db_block]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF([HL])x} $master -> edge]} {
        set scan_in [$inst findITerm SI]
        set inverting 1
    } elseif {[regexp {^DFFASRHQN} $master]} {
        regexp {^(.*)[./]u_flop$} [$inst getName] -> prefix
        set mux [$block findInst "$prefix.u_scan_mux"]
        set scan_in [$mux findITerm B1]
        if {[scan_enable [$scan_in getNet]]} {
            set scan_in [$mux findITerm B2]
        }
        set edge H
        set inverting 0
    } else {
        return ""
    }
    set clock [$inst findITerm CLK]
    lassign [clock_branch $clock] branch parity
    lassign [center $inst] x y
    return [dict create inst $inst name [$inst getName] scan_in $scan_in output [$inst findITerm QN] \
        clock $clock leaf [[$clock getNet] getName] branch $branch parity $parity \
        rising [expr {($edge eq "H") != $parity}] inverting $inverting x $x y $y]
}

# Trace a chain back from its scan-out port through buffers, inverters and
# lockup latches, noting every buffer and latch on the way
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set order {}
    set passed {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while 1 {
        set pin [driver_of $net]
        if {$pin eq ""} {
            utl::error FLW 80 "Chain $chain has an undriven stitch on [$net getName]."
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFFASRHQN)} $master]} {
            set cell [scan_cell $inst]
            set order [linsert $order 0 $cell]
            set net [[dict get $cell scan_in] getNet]
        } elseif {[regexp {^(DLL|DHL)} $master]} {
            lappend passed $inst
            set net [[$inst findITerm D] getNet]
        } elseif {[string match scan_in_buffer_* [$inst getName]]} {
            return [list $order $passed [$inst findITerm Y]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend passed $inst
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 81 "Chain $chain passes [$inst getName] ($master)."
        }
    }
}

# Price an order of cells between its two pins
proc link_price {a b} {
    set length [distance $a $b]
    set price $length
    if {[dict exists $a leaf] && [dict exists $b leaf]} {
        if {[dict get $a leaf] ne [dict get $b leaf]} {
            set price [expr {$price + $::leaf_price}]
        }
        if {[dict get $a branch] ne [dict get $b branch]} {
            set price [expr {$price + $::branch_price}]
        }
    }
    if {$length > $::stitch_limit} {
        set price [expr {$price + $::over_price}]
    }
    return $price
}

# Order a piece's cells as an open path from the cell nearest a point
proc path_from {cells point} {
    set rest $cells
    set path {}
    set here $point
    while {[llength $rest]} {
        set best 0
        set best_length ""
        set index 0
        foreach cell $rest {
            set length [distance $here $cell]
            if {$best_length eq "" || $length < $best_length} {
                set best $index
                set best_length $length
            }
            incr index
        }
        set here [lindex $rest $best]
        lappend path $here
        set rest [lreplace $rest $best $best]
    }
    return $path
}

# Shorten an open path by reversing stretches, its first cell fixed
proc two_opt {path} {
    set count [llength $path]
    for {set round 0} {$round < 50} {incr round} {
        set changed 0
        for {set i 0} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set a [lindex $path $i]
                set b [lindex $path [expr {$i + 1}]]
                set c [lindex $path $j]
                set before [distance $a $b]
                set after [distance $a $c]
                if {$j < $count - 1} {
                    set d [lindex $path [expr {$j + 1}]]
                    set before [expr {$before + [distance $c $d]}]
                    set after [expr {$after + [distance $b $d]}]
                }
                if {$after < $before} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set changed 1
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    return $path
}

# Improve the sequence of pieces while its price falls: reverse stretches of
# it, and move single pieces elsewhere in either direction. Only the links
# between pieces change, and the price of a link is the same both ways.
proc piece_head {pieces index end} {
    if {$index < 0 || $index >= [llength $pieces]} {
        return $end
    }
    return [lindex $pieces $index 0]
}

proc piece_tail {pieces index end} {
    if {$index < 0 || $index >= [llength $pieces]} {
        return $end
    }
    return [lindex $pieces $index end]
}

proc improve {first pieces last} {
    for {set round 0} {$round < 30} {incr round} {
        set changed 0
        set count [llength $pieces]
        for {set i 0} {$i < $count} {incr i} {
            set before [piece_tail $pieces [expr {$i - 1}] $first]
            for {set j $i} {$j < $count} {incr j} {
                set after [piece_head $pieces [expr {$j + 1}] $last]
                set old [expr {[link_price $before [lindex $pieces $i 0]] + [link_price [lindex $pieces $j end] $after]}]
                set new [expr {[link_price $before [lindex $pieces $j end]] + [link_price [lindex $pieces $i 0] $after]}]
                if {$new < $old - 1} {
                    set pieces [concat [lrange $pieces 0 [expr {$i - 1}]] \
                        [lmap piece [lreverse [lrange $pieces $i $j]] {lreverse $piece}] [lrange $pieces [expr {$j + 1}] end]]
                    set changed 1
                }
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            set piece [lindex $pieces $i]
            set before [piece_tail $pieces [expr {$i - 1}] $first]
            set after [piece_head $pieces [expr {$i + 1}] $last]
            set gain [expr {[link_price $before [lindex $piece 0]] + [link_price [lindex $piece end] $after] -
                [link_price $before $after]}]
            set rest [lreplace $pieces $i $i]
            set best ""
            for {set k 0} {$k <= [llength $rest]} {incr k} {
                set left [piece_tail $rest [expr {$k - 1}] $first]
                set right [piece_head $rest $k $last]
                set opened [link_price $left $right]
                foreach way {0 1} {
                    set way_piece [expr {$way ? [lreverse $piece] : $piece}]
                    set cost [expr {[link_price $left [lindex $way_piece 0]] + [link_price [lindex $way_piece end] $right] - $opened}]
                    if {$cost < $gain - 1 && ($best eq "" || $cost < [lindex $best 0])} {
                        set best [list $cost $k $way_piece]
                    }
                }
            }
            if {$best ne ""} {
                set pieces [linsert $rest [lindex $best 1] [lindex $best 2]]
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
    }
    return $pieces
}

# Keep every synchronizer's first stage ahead of a cell of its own branch,
# as the stitch does: a lockup latch or scan_out after it would load the
# first stage outside its scan mux
proc sheltered {order} {
    for {set i 0} {$i < [llength $order]} {incr i} {
        set cell [lindex $order $i]
        if {[first_stage $cell] && ($i == [llength $order] - 1 ||
                [dict get [lindex $order [expr {$i + 1}]] branch] ne [dict get $cell branch])} {
            return 0
        }
    }
    return 1
}

proc shelter {order} {
    for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
        set cell [lindex $order $i]
        if {![first_stage $cell]} {
            continue
        }
        if {$i < [llength $order] - 1 && [dict get [lindex $order [expr {$i + 1}]] branch] eq [dict get $cell branch]} {
            continue
        }
        set previous [lindex $order [expr {$i - 1}]]
        if {[dict get $previous branch] eq [dict get $cell branch] && ![first_stage $previous]} {
            lset order $i $previous
            lset order [expr {$i - 1}] $cell
        }
    }
    return $order
}

proc figures {order first last} {
    set leaves 0
    set lockups 0
    set longest 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set a [lindex $order [expr {$i - 1}]]
        set b [lindex $order $i]
        incr leaves [expr {[dict get $a leaf] ne [dict get $b leaf]}]
        incr lockups [expr {[dict get $a branch] ne [dict get $b branch]}]
        set longest [expr {max($longest, [distance $a $b])}]
    }
    set pins [expr {max([distance $first [lindex $order 0]], [distance [lindex $order end] $last])}]
    set length 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        incr length [distance [lindex $order [expr {$i - 1}]] [lindex $order $i]]
    }
    return [list $leaves $lockups $longest $pins $length]
}

proc pin_point {name} {
    lassign [center [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]] x y
    return [dict create x $x y $y]
}

# Order every chain
set chain_orders {}
set totals {0 0 0 0 0 0 0}
set longest_before 0
set longest_after 0
set kept_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain] order passed scan_in_driver
    set first [pin_point "scan_in\[$chain\]"]
    set last [pin_point "scan_out\[$chain\]"]

    # Gather each leaf's cells in the chain's present order
    set leaves {}
    foreach cell $order {
        dict lappend leaves [dict get $cell leaf] $cell
    }

    # Cut each leaf's path into pieces at its gaps
    set pieces {}
    dict for {leaf cells} $leaves {
        set path [two_opt [path_from $cells [lindex $cells 0]]]
        set piece [list [lindex $path 0]]
        for {set i 1} {$i < [llength $path]} {incr i} {
            if {[distance [lindex $path [expr {$i - 1}]] [lindex $path $i]] > $piece_gap} {
                lappend pieces $piece
                set piece {}
            }
            lappend piece [lindex $path $i]
        }
        lappend pieces $piece
    }

    # Open a piece at the cell nearest to each pin, so that the chain can
    # start and end there
    foreach pin [list $first $last] {
        set nearest [lindex [lsort -integer -index 0 [lmap cell $order {list [distance $pin $cell] [dict get $cell name]}]] 0 1]
        set split {}
        foreach piece $pieces {
            set at [lsearch -exact [lmap cell $piece {dict get $cell name}] $nearest]
            if {$at > 0} {
                lappend split [lrange $piece 0 [expr {$at - 1}]] [lrange $piece $at end]
            } else {
                lappend split $piece
            }
        }
        set pieces $split
    }

    # Start from the pieces in the order in which the present chain meets
    # them, then improve
    set rank {}
    set index 0
    foreach cell $order {
        dict set rank [dict get $cell name] $index
        incr index
    }
    set pieces [lmap piece $pieces {
        set head [dict get $rank [dict get [lindex $piece 0] name]]
        set tail [dict get $rank [dict get [lindex $piece end] name]]
        if {$tail < $head} {
            set piece [lreverse $piece]
        }
        list [expr {min($head, $tail)}] $piece
    }]
    set pieces [lmap entry [lsort -integer -index 0 $pieces] {lindex $entry 1}]
    set pieces [improve $first $pieces $last]
    set reordered [shelter [concat {*}$pieces]]

    # Keep the present order where the new one breaks a rule that the
    # present one keeps
    lassign [figures $order $first $last] leaves_before lockups_before stitch_before pins_before length_before
    lassign [figures $reordered $first $last] leaves_after lockups_after stitch_after pins_after length_after
    set keep [expr {![sheltered $reordered] ||
        ($stitch_after > $::stitch_limit && $stitch_after > $stitch_before) ||
        ($pins_after > $::stitch_limit && $pins_after > $pins_before)}]
    if {$keep} {
        lassign [list $leaves_before $lockups_before $stitch_before $pins_before $length_before] \
            leaves_after lockups_after stitch_after pins_after length_after
        set reordered $order
        incr kept_chains
    }
    puts [format "Scan: chain %d, %d cells on %d leaves, %d leaf changes (was %d), %d lockup latches (was %d),\
 longest stitch %.1f um (was %.1f), %.1f um from a pin (was %.1f)%s" $chain [llength $order] [dict size $leaves] \
        $leaves_after $leaves_before $lockups_after $lockups_before [expr {$stitch_after / double($dbu)}] \
        [expr {$stitch_before / double($dbu)}] [expr {$pins_after / double($dbu)}] [expr {$pins_before / double($dbu)}] \
        [expr {$keep ? ", present order kept" : ""}]]
    set totals [lmap total $totals value [list [llength $order] $leaves_before $leaves_after $lockups_before $lockups_after \
            $length_before $length_after] {
        expr {$total + $value}
    }]
    set longest_before [expr {max($longest_before, $stitch_before)}]
    set longest_after [expr {max($longest_after, $stitch_after)}]
    lappend chain_orders [list $order $reordered $passed $scan_in_driver]
}

# Take the old stitches apart: the scan inputs and scan-out buffers off
# their nets, then the lockup latches, and every buffer that repair put on a
# stitch once it drives nothing
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            incr count
        }
    }
    return $count
}

set removed 0
set clock_nets {}
set chain 0
foreach entry $chain_orders {
    lassign $entry order reordered passed
    if {$order eq $reordered} {
        incr chain
        continue
    }
    foreach cell $order {
        [dict get $cell scan_in] disconnect
    }
    [[$block findInst "scan_out_buffer_$chain"] findITerm A] disconnect
    set nets {}
    foreach inst $passed {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL"} {
                continue
            }
            if {[[$pin getMTerm] getName] eq "CLK"} {
                lappend clock_nets [[$pin getNet] getName]
            } elseif {[[$pin getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$pin getNet]
            }
        }
    }
    set waiting $passed
    while {[llength $waiting]} {
        set still {}
        set done 0
        foreach inst $waiting {
            set output [expr {[regexp {^(DLL|DHL)} [[$inst getMaster] getName]] ? "Q" : "Y"}]
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL" || ![loads $net]} {
                odb::dbInst_destroy $inst
                incr removed
                set done 1
            } else {
                lappend still $inst
            }
        }
        set waiting $still
        if {!$done} {
            break
        }
    }
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    incr chain
}

# Remove the tree's buffers that clocked only the old lockup latches
set clock_buffers 0
foreach name [lsort -unique $clock_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![loads $net]} {
        set pin [driver_of $net]
        if {$pin eq "" || ![regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
            break
        }
        set buffer [$pin getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr clock_buffers
        set net $input
    }
}

# Stitch each chain in its new order, with a lockup latch at every change of
# branch, and write the chain map again
set map [open $::env(SCAN_CHAIN_MAP) w]
puts $map "chain\tposition\tinstance\tscan_in_pin\tinverting\tlockup"
set lockups 0
set chain 0
foreach entry $chain_orders {
    lassign $entry order reordered passed scan_in_driver
    set changed [expr {$order ne $reordered}]
    set net [$scan_in_driver getNet]
    set previous ""
    set position 0
    foreach cell $reordered {
        set lockup [expr {$previous ne "" && [dict get $previous branch] ne [dict get $cell branch]}]
        if {$changed && $lockup} {
            set latch [odb::dbInst_create $block [lockup_master $previous $cell] "scan_lockup_${chain}_$position"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
            if {$latch eq "NULL" || $latch_net eq "NULL"} {
                utl::error FLW 82 "The name scan_lockup_${chain}_$position is taken."
            }
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[dict get $previous clock] getNet]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation [expr {([dict get $previous x] + [dict get $cell x]) / 2}] \
                [expr {([dict get $previous y] + [dict get $cell y]) / 2}]
            $latch setPlacementStatus PLACED
            set net $latch_net
        }
        if {$changed} {
            [dict get $cell scan_in] connect $net
        }
        incr lockups $lockup
        puts $map "$chain\t$position\t[dict get $cell name]\t[[[dict get $cell scan_in] getMTerm] getName]\t[dict get $cell inverting]\t$lockup"
        set net [[dict get $cell output] getNet]
        set previous $cell
        incr position
    }
    if {$changed} {
        [[$block findInst "scan_out_buffer_$chain"] findITerm A] connect $net
    }
    incr chain
}
close $map
lassign $totals cells leaves_before leaves_after lockups_before lockups_after length_before length_after
puts [format "Scan: %d cells reordered by clock leaf in %d of %d chains, %d leaf changes (was %d), %d lockup latches (was %d),\
 longest stitch %.1f um (was %.1f), stitches %.0f um in all (was %.0f), %d cells of the old stitches and %d clock buffers removed" $cells \
    [expr {$chain_count - $kept_chains}] $chain_count $leaves_after $leaves_before $lockups_after $lockups_before \
    [expr {$longest_after / double($dbu)}] [expr {$longest_before / double($dbu)}] [expr {$length_after / double($dbu)}] \
    [expr {$length_before / double($dbu)}] $removed $clock_buffers]

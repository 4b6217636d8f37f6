# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock pin back through buffers and inverters to the gate, mux or
# port that starts its top-level branch. The trace goes on through clock
# gates up to the last one below the port, so that a bank gate's cells share
# the branch of the gate above it and a chain step into or out of a gated
# bank needs no lockup latch.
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
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return $gate
        }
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
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
                break
            }
        }
    }
    return $gate
}

# Cells behind an odd number of inverters shift on the other edge of their
# branch, so they form a branch of their own and get a lockup latch.
proc branch_key {root inversions} {
    if {$inversions % 2} {
        return [list "$root/inverted" 1]
    }
    return [list $root 0]
}

# Choose the lockup latch, clocked from the source cell's clock pin. After a
# rising-edge source it is open while the core clock is low, so it holds the
# shifted bit for half a cycle. After a falling-edge source it is open while
# the clock is high, unless a rising-edge cell follows: that cell already
# samples half a cycle after the launch, and a latch closed across the rising
# edge would add a shift cycle.
proc lockup_master {source sink} {
    if {[dict get $source rising] || ![dict get $sink rising]} {
        set open_low [expr {[dict get $source rising]}]
    } else {
        set open_low 1
    }
    # A low-open latch on a clock net of odd parity is open while the core
    # clock is high
    if {$open_low != [dict get $source parity]} {
        return [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    }
    return [[ord::get_db] findMaster DHLx1_ASAP7_75t_L]
}

# Collect the scan cells. A scan flop shifts from SI and inverts; a flop with
# an asynchronous reset shifts through the scan mux in front of it and keeps
# the polarity.
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF([HL])x} $master -> edge]} {
        set scan_in [$inst findITerm SI]
        set inverting 1
    } elseif {[regexp {^DFFASRHQN} $master]} {
        if {![regexp {^(.*)[./]u_flop$} [$inst getName] -> prefix]} {
            utl::error FLW 30 "[$inst getName] has an asynchronous reset but no scan mux."
        }
        set mux [$block findInst "$prefix.u_scan_mux"]
        if {$mux eq "NULL"} {
            utl::error FLW 31 "[$inst getName] has no scan mux $prefix.u_scan_mux."
        }
        set scan_in [$mux findITerm B1]
        set edge H
        set inverting 0
    } else {
        continue
    }
    set clock [$inst findITerm CLK]
    set traced [clock_branch $clock]
    if {$traced eq ""} {
        utl::error FLW 32 "[$inst getName] has no clock."
    }
    lassign $traced branch parity
    set rising [expr {($edge eq "H") != $parity}]
    lassign [center $inst] x y
    lappend cells [dict create inst $inst scan_in $scan_in clock $clock branch $branch edge $edge \
        parity $parity rising $rising \
        inverting $inverting x $x y $y]
}

# Fold the cells above each south macro into the channels beside it: a cell
# over the macro's west half sorts as if it stood in the channel to the west,
# the nearer the macro's middle the further in, and clear of the halo where no
# cell stands. Strips of the folded order then reach the south edge through a
# channel.
set fold [expr {$::env(MACRO_CHANNEL) / 2.0 * $dbu}]
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set south_macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [[$block getCoreArea] yMin]} {
        lappend south_macros [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set cells [lmap cell $cells {
    set x [dict get $cell x]
    set u $x
    foreach span $south_macros {
        lassign $span low high top
        if {$x > $low && $x < $high && [dict get $cell y] > $top} {
            set middle [expr {($low + $high) / 2.0}]
            if {$x < $middle} {
                set u [expr {$low - $dbu - $fold * ($x - $low) / ($middle - $low)}]
            } else {
                set u [expr {$high + $dbu + $fold * ($high - $x) / ($high - $middle)}]
            }
        }
    }
    dict set cell u $u
}]

# Cut the folded die into strips of equal cell count from west to east, one a
# chain, each to be stitched as a loop from the south edge and back.
set cells [lsort -command {apply {{a b} {expr {[dict get $a u] < [dict get $b u] ? -1 : [dict get $a u] > [dict get $b u]}}}} $cells]
set total [llength $cells]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    lappend chains [lrange $cells $first [expr {$first + $size - 1}]]
    incr first $size
}

# Loops turn 1 um above the shorter half, branches group within 4 um bands,
# stitches over 20 um are undone where the order allows, and a cell with a
# stitch over 30 um on either side may move to another chain
set ::turn_margin [expr {1.0 * $dbu}]
set ::band_height [expr {4.0 * $dbu}]
set untangle_limit 20.0
set stray_limit 30.0

proc by_y {direction cells} {
    return [lsort -$direction -command {apply {{a b} {expr {[dict get $a y] - [dict get $b y]}}}} $cells]
}

proc extent {cells key fold} {
    return [tcl::mathfunc::$fold {*}[lmap cell $cells {dict get $cell $key}]]
}

# Order a strip as a loop that starts and ends at its foot: up the west half
# and down the east half. Cells above the shorter half, as in a channel beside
# a macro, form a loop of their own at the turn.
proc loop {cells} {
    if {[llength $cells] < 4} {
        return [by_y increasing $cells]
    }
    set us [lsort -real [lmap cell $cells {dict get $cell u}]]
    set middle [lindex $us [expr {[llength $us] / 2}]]
    set west {}
    set east {}
    foreach cell $cells {
        if {[dict get $cell u] < $middle} {
            lappend west $cell
        } else {
            lappend east $cell
        }
    }
    if {![llength $west] || ![llength $east]} {
        return [by_y increasing $cells]
    }
    set turn [expr {min([extent $west y max], [extent $east y max]) + $::turn_margin}]
    set upper {}
    set lower_west {}
    set lower_east {}
    foreach cell $west {
        if {[dict get $cell y] > $turn} {
            lappend upper $cell
        } else {
            lappend lower_west $cell
        }
    }
    foreach cell $east {
        if {[dict get $cell y] > $turn} {
            lappend upper $cell
        } else {
            lappend lower_east $cell
        }
    }
    return [concat [by_y increasing $lower_west] [loop $upper] [by_y decreasing $lower_east]]
}

# Group the clock branches within short bands of the loop, so that a chain
# changes branch, and needs a lockup latch, only a few times.
proc group_branches {order} {
    set grouped {}
    set last ""
    set index 0
    while {$index < [llength $order]} {
        set base [dict get [lindex $order $index] y]
        set band {}
        while {$index < [llength $order] && abs([dict get [lindex $order $index] y] - $base) < $::band_height} {
            lappend band [lindex $order $index]
            incr index
        }
        set branches [lsort -unique [lmap cell $band {dict get $cell branch}]]
        if {$last in $branches} {
            set branches [linsert [lsearch -all -inline -not -exact $branches $last] 0 $last]
        }
        foreach branch $branches {
            foreach cell $band {
                if {[dict get $cell branch] eq $branch} {
                    lappend grouped $cell
                }
            }
        }
        set last [dict get [lindex $grouped end] branch]
    }
    return $grouped
}

# The chain's pins are the fixed ends of its order: from either, a cell lies
# as far as the nearest free stretch of the south edge
proc distance {a b} {
    if {[dict exists $a pin]} {
        lassign [list $b $a] a b
    }
    if {[dict exists $b pin] && [dict exists $b x]} {
        return [expr {abs([dict get $a x] - [dict get $b x]) + abs([dict get $a y] - [dict get $b y])}]
    }
    if {[dict exists $b pin]} {
        set x [dict get $a x]
        return [expr {abs($x - [on_free_edge $x $::free]) + [dict get $a y] - $::die_bottom}]
    }
    return [expr {abs([dict get $a x] - [dict get $b x]) + abs([dict get $a y] - [dict get $b y])}]
}

# Undo long stitches. Reverse the stretch behind a long one where that
# shortens the longer stitch at its ends; failing that, move the stretch
# between two long stitches, as a loop that stands apart, to where it fits.
# No move may leave a stitch to a scan pin longer than the limit, else it
# trades a long stitch inside the chain for a longer one at its end.
proc pin_stitch_ok {a b limit} {
    set pins [expr {[dict exists $a pin] + [dict exists $b pin]}]
    return [expr {$pins != 1 || [distance $a $b] <= $limit}]
}

proc reverse_move {order i limit} {
    set count [llength $order]
    set best ""
    for {set j 0} {$j < $count - 1} {incr j} {
        if {$j == $i} {
            continue
        }
        set low [expr {min($i, $j)}]
        set high [expr {max($i, $j)}]
        set before [expr {max([distance [lindex $order $low] [lindex $order [expr {$low + 1}]]], \
            [distance [lindex $order $high] [lindex $order [expr {$high + 1}]]])}]
        set after [expr {max([distance [lindex $order $low] [lindex $order $high]], \
            [distance [lindex $order [expr {$low + 1}]] [lindex $order [expr {$high + 1}]]])}]
        if {![pin_stitch_ok [lindex $order $low] [lindex $order $high] $limit] ||
            ![pin_stitch_ok [lindex $order [expr {$low + 1}]] [lindex $order [expr {$high + 1}]] $limit]} {
            continue
        }
        if {$after < $before && ($best eq "" || $after < [lindex $best 0])} {
            set best [list $after $low $high]
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best - low high
    return [concat [lrange $order 0 $low] [lreverse [lrange $order [expr {$low + 1}] $high]] \
        [lrange $order [expr {$high + 1}] end]]
}

proc segment_move {order i limit} {
    set count [llength $order]
    for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        if {[distance [lindex $order $j] [lindex $order [expr {$j + 1}]]] > $limit} {
            break
        }
    }
    if {$j >= $count - 1} {
        return ""
    }
    set segment [lrange $order [expr {$i + 1}] $j]
    if {![pin_stitch_ok [lindex $order $i] [lindex $order [expr {$j + 1}]] $limit]} {
        return ""
    }
    set rest [concat [lrange $order 0 $i] [lrange $order [expr {$j + 1}] end]]
    set worst [expr {max([distance [lindex $order $i] [lindex $order [expr {$i + 1}]]], \
        [distance [lindex $order $j] [lindex $order [expr {$j + 1}]]])}]
    set best ""
    for {set k 0} {$k < [llength $rest] - 1} {incr k} {
        set left [lindex $rest $k]
        set right [lindex $rest [expr {$k + 1}]]
        foreach piece [list $segment [lreverse $segment]] {
            set cost [expr {max([distance $left [lindex $piece 0]], [distance [lindex $piece end] $right])}]
            if {![pin_stitch_ok $left [lindex $piece 0] $limit] || ![pin_stitch_ok [lindex $piece end] $right $limit]} {
                continue
            }
            if {$cost < $worst && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $k $piece]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best - k piece
    return [concat [lrange $rest 0 $k] $piece [lrange $rest [expr {$k + 1}] end]]
}

proc untangle {order limit} {
    for {set round 0} {$round < 20} {incr round} {
        set changed 0
        for {set i 0} {$i < [llength $order] - 1} {incr i} {
            if {[distance [lindex $order $i] [lindex $order [expr {$i + 1}]]] <= $limit} {
                continue
            }
            foreach move {reverse_move segment_move} {
                set better [$move $order $i $limit]
                if {$better ne ""} {
                    set order $better
                    set changed 1
                    break
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    return $order
}

# Find a synchronizer's first stage by its name
proc first_stage {cell} {
    return [regexp {first_stage|[./]u_first[./]} [[dict get $cell inst] getName]]
}

# Give a cell that stands apart from the rest of its chain to the chain of the
# nearest cell, as an address register beside a macro in another chain's
# strip does, and take back that chain's cell that fits best where it stood,
# so that both chains keep their lengths. A trade stands only where it
# shortens the longest stitch that it touches.
proc stitch_length {order i j} {
    if {$i < 0 || $j >= [llength $order]} {
        return 0
    }
    return [distance [lindex $order $i] [lindex $order $j]]
}

proc rehome_strays {orders limit} {
    set traded 0
    for {set chain 0} {$chain < [llength $orders]} {incr chain} {
        for {set i 0} {$i < [llength [lindex $orders $chain]]} {incr i} {
            set order [lindex $orders $chain]
            set cell [lindex $order $i]
            set before [expr {max([stitch_length $order [expr {$i - 1}] $i], [stitch_length $order $i [expr {$i + 1}]])}]
            if {$before <= $limit} {
                continue
            }

            # The nearest cell of another chain
            set best ""
            for {set other_chain 0} {$other_chain < [llength $orders]} {incr other_chain} {
                if {$other_chain == $chain} {
                    continue
                }
                set other_order [lindex $orders $other_chain]
                for {set j 0} {$j < [llength $other_order]} {incr j} {
                    set length [distance $cell [lindex $other_order $j]]
                    if {$best eq "" || $length < [lindex $best 0]} {
                        set best [list $length $other_chain $j]
                    }
                }
            }
            lassign $best near other_chain j
            if {$near >= $before} {
                continue
            }
            set other_order [lindex $orders $other_chain]

            # The cell of that chain to take back in its place
            set best ""
            for {set k 0} {$k < [llength $other_order]} {incr k} {
                if {abs($k - $j) <= 1} {
                    continue
                }
                set candidate [lindex $other_order $k]
                set fit [expr {max([stitch_length [lreplace $order $i $i $candidate] [expr {$i - 1}] $i],
                    [stitch_length [lreplace $order $i $i $candidate] $i [expr {$i + 1}]],
                    [stitch_length $other_order [expr {$k - 1}] [expr {$k + 1}]])}]
                if {$best eq "" || $fit < [lindex $best 0]} {
                    set best [list $fit $k]
                }
            }
            lassign $best fit k
            set candidate [lindex $other_order $k]

            # Put the cell before or after its nearest cell, whichever is shorter
            set rest [lreplace $other_order $k $k]
            set target [expr {$k < $j ? $j - 1 : $j}]
            set ahead [linsert $rest $target $cell]
            set behind [linsert $rest [expr {$target + 1}] $cell]
            set ahead_fit [expr {max([stitch_length $ahead [expr {$target - 1}] $target], [stitch_length $ahead $target [expr {$target + 1}]])}]
            set behind_fit [expr {max([stitch_length $behind $target [expr {$target + 1}]], [stitch_length $behind [expr {$target + 1}] [expr {$target + 2}]])}]
            set placed [expr {$ahead_fit <= $behind_fit ? $ahead : $behind}]
            set after [expr {max($fit, min($ahead_fit, $behind_fit))}]
            if {$after >= $before} {
                continue
            }
            lset orders $chain [lreplace $order $i $i $candidate]
            lset orders $other_chain $placed
            puts [format "Scan: %s moved from chain %d to chain %d for %s, longest stitch there %.1f um, was %.1f um" \
                [[dict get $cell inst] getName] $chain $other_chain [[dict get $candidate inst] getName] \
                [expr {$after / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
                [expr {$before / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
            incr traded
        }
    }
    return $orders
}

# Keep every synchronizer's first stage ahead of a cell of its own branch in
# the chain. At the end of a branch's run a lockup latch would follow it, and
# at the end of the chain scan_out: either loads the first stage outside the
# scan mux, which the crossing checks count as a second destination.
proc sheltered {order i} {
    set cell [lindex $order $i]
    return [expr {$i < [llength $order] - 1 && [dict get [lindex $order [expr {$i + 1}]] branch] eq [dict get $cell branch]}]
}

proc shelter_first_stages {orders} {
    for {set round 0} {$round < 100} {incr round} {
        set moved 0
        for {set chain 0} {$chain < [llength $orders] && !$moved} {incr chain} {
            set order [lindex $orders $chain]
            for {set i 0} {$i < [llength $order]} {incr i} {
                set cell [lindex $order $i]
                if {![first_stage $cell] || [sheltered $order $i]} {
                    continue
                }

                # Swap with the cell before it where that is of its branch
                set previous [expr {$i - 1}]
                if {$previous >= 0 && [dict get [lindex $order $previous] branch] eq [dict get $cell branch] &&
                    ![first_stage [lindex $order $previous]]} {
                    lset order $i [lindex $order $previous]
                    lset order $previous $cell
                    lset orders $chain $order
                    set moved 1
                    break
                }

                # Else move it, in the chains and on the die, to just ahead of
                # its own synchronizer's next stage, else of the nearest cell
                # of its branch in its chain, else in any chain. Its only load
                # is that next stage, so the move also shortens the net
                # between them.
                regsub {first_stage.*$} [[dict get $cell inst] getName] {} prefix
                set best ""
                for {set other_chain 0} {$other_chain < [llength $orders]} {incr other_chain} {
                    set other_order [lindex $orders $other_chain]
                    for {set j 0} {$j < [llength $other_order]} {incr j} {
                        set other [lindex $other_order $j]
                        if {($other_chain == $chain && $j == $i) || [dict get $other branch] ne [dict get $cell branch] ||
                            [first_stage $other]} {
                            continue
                        }
                        if {[string first $prefix [[dict get $other inst] getName]] == 0} {
                            set rank 0
                        } elseif {$other_chain == $chain} {
                            set rank 1
                        } else {
                            set rank 2
                        }
                        set key [list $rank [distance $cell $other]]
                        if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
                            ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
                            set best [concat $key $other_chain $j]
                        }
                    }
                }
                if {$best eq ""} {
                    utl::error FLW 34 "[[dict get $cell inst] getName] has no cell of its branch in any chain."
                }
                lassign $best - - target_chain target_index
                set target [lindex [lindex $orders $target_chain] $target_index]

                # In another chain, trade it for that chain's cell nearest to
                # where it stood, so that both chains keep their lengths
                if {$target_chain != $chain} {
                    set other_order [lindex $orders $target_chain]
                    set trade -1
                    for {set j 0} {$j < [llength $other_order]} {incr j} {
                        set other [lindex $other_order $j]
                        if {$j == $target_index || [first_stage $other]} {
                            continue
                        }
                        set length [distance $cell $other]
                        if {$trade < 0 || $length < $shortest} {
                            set trade $j
                            set shortest $length
                        }
                    }
                    set traded [lindex $other_order $trade]
                    lset order $i $traded
                    set other_order [lreplace $other_order $trade $trade]
                    if {$trade < $target_index} {
                        incr target_index -1
                    }
                } else {
                    set other_order [lreplace $order $i $i]
                    if {$i < $target_index} {
                        incr target_index -1
                    }
                }
                set box [[dict get $target inst] getBBox]
                place_near [dict get $cell inst] [$box xMax] [$box yMin]
                lassign [center [dict get $cell inst]] x y
                dict set cell x $x
                dict set cell y $y
                set other_order [linsert $other_order $target_index $cell]
                if {$target_chain != $chain} {
                    lset orders $chain $order
                    puts "Scan: [[dict get $cell inst] getName] moved beside [[dict get $target inst] getName] into chain $target_chain, for [[dict get $traded inst] getName]"
                } else {
                    puts "Scan: [[dict get $cell inst] getName] moved beside [[dict get $target inst] getName], ahead of it in the chain"
                }
                lset orders $target_chain $other_order
                set moved 1
                break
            }
        }
        if {!$moved} {
            return $orders
        }
    }
    utl::error FLW 35 "The first stages of the synchronizers found no place in 100 rounds."
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc rewire {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Find the free stretches of the south edge, clear of the south macros, where
# the chains' pins may stand
set ::free {}
set ::die_bottom [[$block getDieArea] yMin]
set from [[$block getCoreArea] xMin]
foreach span [lsort -real -index 0 $south_macros] {
    lassign $span low high
    set low [expr {$low - $dbu}]
    if {$low > $from} {
        lappend ::free [list $from $low]
    }
    set from [expr {max($from, $high + $dbu)}]
}
lappend ::free [list $from [[$block getCoreArea] xMax]]
proc on_free_edge {x free} {
    set best ""
    foreach span $free {
        lassign $span low high
        set nearest [expr {min(max($x, $low), $high)}]
        if {$best eq "" || abs($nearest - $x) < abs($best - $x)} {
            set best $nearest
        }
    }
    return $best
}

# Give every strip a foot near the south edge. A strip that holds only cells
# far up a channel, whose lower part the macro's input muxes fill, takes every
# other cell of its neighbours' that stand below it in its own stretch, and
# gives each neighbour as many back from its side facing that neighbour. The
# chain can then climb to its cells and come back down on these.
set foot_limit [expr {20.0 * $dbu}]
set ::pin_end [dict create pin 1]

# Take the pins as they stand where the floorplan fixed them. Each chain's
# ends then lie next to its own pair of pins rather than the pins following
# the ends.
set ::fixed_pins [expr {[info exists ::env(SCAN_PINS_FIXED)] && $::env(SCAN_PINS_FIXED)}]
proc pin_point {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
        utl::error FLW 36 "Scan pin $name is not placed."
    }
    set pin [lindex [$term getBPins] 0]
    if {[$pin getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::error FLW 37 "Scan pin $name is [$pin getPlacementStatus], not fixed."
    }
    set box [$pin getBBox]
    return [dict create pin 1 x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ::chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$::fixed_pins} {
        lappend ::chain_ends [list [pin_point "scan_in\[$chain\]"] [pin_point "scan_out\[$chain\]"]]
    } else {
        lappend ::chain_ends [list $::pin_end $::pin_end]
    }
}
proc foot {cells chain} {
    lassign [lindex $::chain_ends $chain] first last
    return [tcl::mathfunc::min {*}[lmap cell $cells {expr {min([distance $cell $first], [distance $cell $last])}}]]
}
proc by_u {direction cells} {
    return [lsort -$direction -command {apply {{a b} {expr {[dict get $a u] < [dict get $b u] ? -1 : [dict get $a u] > [dict get $b u]}}}} $cells]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set own [lindex $chains $chain]
    if {[foot $own $chain] <= $foot_limit} {
        continue
    }
    set low_x [extent $own x min]
    set high_x [extent $own x max]
    set floor [extent $own y min]
    set before [foot $own $chain]
    foreach neighbour [list [expr {$chain - 1}] [expr {$chain + 1}]] {
        if {$neighbour < 0 || $neighbour >= $chain_count} {
            continue
        }
        set theirs [lindex $chains $neighbour]
        set below {}
        set kept {}
        foreach cell $theirs {
            if {[dict get $cell y] < $floor && [dict get $cell x] >= $low_x && [dict get $cell x] <= $high_x} {
                lappend below $cell
            } else {
                lappend kept $cell
            }
        }
        set taken {}
        set index 0
        foreach cell [by_y increasing $below] {
            if {$index % 2} {
                lappend taken $cell
            } else {
                lappend kept $cell
            }
            incr index
        }
        if {![llength $taken]} {
            continue
        }
        set own [by_u [expr {$neighbour > $chain ? "decreasing" : "increasing"}] $own]
        set count [llength $taken]
        lset chains $neighbour [concat $kept [lrange $own 0 [expr {$count - 1}]]]
        set own [concat [lrange $own $count end] $taken]
    }

    lset chains $chain $own
    puts [format "Scan: chain %d took a foot from its neighbours, %.1f um from %s, was %.1f um" \
        $chain [expr {[foot $own $chain] / double($dbu)}] [expr {$::fixed_pins ? "its pins" : "the edge"}] \
        [expr {$before / double($dbu)}]]
}

# Order every chain
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $::chain_ends $chain] first last
    set order [group_branches [loop [lindex $chains $chain]]]

    # Run the loop the way round that brings its ends nearer their pins
    if {$::fixed_pins} {
        set ahead [expr {max([distance $first [lindex $order 0]], [distance [lindex $order end] $last])}]
        set reversed [expr {max([distance $first [lindex $order end]], [distance [lindex $order 0] $last])}]
        if {$reversed < $ahead} {
            set order [lreverse $order]
        }
    }
    set order [lrange [untangle [concat [list $first] $order [list $last]] [expr {$untangle_limit * $dbu}]] 1 end-1]
    lappend orders $order
}
set orders [rehome_strays $orders [expr {$stray_limit * $dbu}]]
set orders [shelter_first_stages $orders]

# Bring a chain end that stands over 30 um from the south edge halfway down
# to where its pin will stand. Some channels hold no register in their lower
# part, which the macros' input logic fills, and a chain ending there would
# otherwise need a stitch of 40 um or more to its pin.
set end_limit [expr {30.0 * $dbu}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]
    foreach end {0 end} pin [lindex $::chain_ends $chain] {
        set cell [lindex $order $end]
        set length [distance $cell $pin]
        if {$length <= $end_limit} {
            continue
        }
        set x [dict get $cell x]
        set y [dict get $cell y]
        set edge_x [expr {$::fixed_pins ? [dict get $pin x] : [on_free_edge $x $::free]}]
        set inst [dict get $cell inst]
        set box [$inst getBBox]
        set new_x [expr {round(($x + $edge_x) / 2.0)}]
        set new_y [expr {max(round(($y + $::die_bottom) / 2.0), [[$block getCoreArea] yMin] + [$box dy])}]
        place_near $inst [expr {$new_x - [$box dx] / 2}] [expr {$new_y - [$box dy] / 2}]
        lassign [center $inst] x y
        dict set cell x $x
        dict set cell y $y
        lset order [expr {$end eq "end" ? [llength $order] - 1 : 0}] $cell
        puts [format "Scan: chain %d's %s %s brought down to %.1f um from %s, was %.1f um" $chain \
            [expr {$end eq "end" ? "last" : "first"}] [$inst getName] [expr {[distance $cell $pin] / double($dbu)}] \
            [expr {$::fixed_pins ? "its pin" : "the edge"}] \
            [expr {$length / double($dbu)}]]
    }
    lset orders $chain $order
}

# Move each chain's scan pins to the south edge below its ends, in order from
# west to east and clear of the other south pins
if {!$::fixed_pins} {
    set die [$block getDieArea]
    set others {}
    foreach term [$block getBTerms] {
        set box [[lindex [$term getBPins] 0] getBBox]
        if {[$box yMin] == [$die yMin] && ![string match scan_in* [$term getName]] && ![string match scan_out* [$term getName]]} {
            lappend others [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set wanted {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order [lindex $orders $chain]
        lappend wanted [list "scan_in\[$chain\]" [dict get [lindex $order 0] x]]
        lappend wanted [list "scan_out\[$chain\]" [dict get [lindex $order end] x]]
    }
    proc crowded {x taken spacing} {
        foreach other $taken {
            if {abs($other - $x) < $spacing} {
                return 1
            }
        }
        return 0
    }
    # Keep the scan pins 0.3 um (six M5 tracks) apart. The TAP and test pins
    # spread through the channel mouths leave gaps of about 1.7 um, which at a
    # wider spacing take one scan pin each and push the rest across a macro.
    set spacing [expr {0.3 * $dbu}]
    set taken $others
    foreach pin [lsort -real -index 1 $wanted] {
        lassign $pin name x
        set wanted_x $x
        for {set step 0} {$step < 400} {incr step} {
            set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $spacing / 2}]
            set x [expr {round([on_free_edge [expr {$wanted_x + $offset}] $::free])}]
            if {![crowded $x $taken $spacing]} {
                break
            }
        }
        lappend taken $x
        place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
            -force_to_die_boundary
    }
}

set map [open $::env(SCAN_CHAIN_MAP) w]
puts $map "chain\tposition\tinstance\tscan_in_pin\tinverting\tlockup"
set lockups 0
set longest 0
set longest_pin 0
proc pin_stitch {name cell} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - [dict get $cell x]) + \
        abs(([$box yMin] + [$box yMax]) / 2 - [dict get $cell y])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]
    set longest_pin [expr {max($longest_pin, [pin_stitch "scan_in\[$chain\]" [lindex $order 0]], \
        [pin_stitch "scan_out\[$chain\]" [lindex $order end]])}]

    # Buffer scan_in into the first cell
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    place_near $buffer [$pin_box xMin] [[$block getCoreArea] yMin]
    set previous ""
    set position 0
    foreach cell $order {
        set lockup 0
        if {$previous ne "" && [dict get $previous branch] ne [dict get $cell branch]} {
            # Hold the shifted bit for half a cycle of the source branch
            set latch [odb::dbInst_create $block [lockup_master $previous $cell] "scan_lockup_${chain}_$position"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[dict get $previous clock] getNet]
            [$latch findITerm Q] connect $latch_net
            place_near $latch [expr {([dict get $previous x] + [dict get $cell x]) / 2}] \
                [expr {([dict get $previous y] + [dict get $cell y]) / 2}]
            set net $latch_net
            set lockup 1
            incr lockups
        }
        if {$previous ne ""} {
            set longest [expr {max($longest, [distance $previous $cell] / double($dbu))}]
        }
        rewire [dict get $cell scan_in] $net
        set inst [dict get $cell inst]
        puts $map "$chain\t$position\t[$inst getName]\t[[[dict get $cell scan_in] getMTerm] getName]\t[dict get $cell inverting]\t$lockup"
        set net [[$inst findITerm QN] getNet]
        set previous $cell
        incr position
    }

    # Drive scan_out from the last cell through a buffer, in place of the tie
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
            set tie [$pin getInst]
            if {![regexp {^TIE} [[$tie getMaster] getName]]} {
                utl::error FLW 33 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
            }
            odb::dbInst_destroy $tie
        }
    }
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    place_near $buffer [$pin_box xMin] [[$block getCoreArea] yMin]
}
close $map
puts [format "Scan: %d cells in %d chains of %d to %d, %d lockup latches, longest stitch %.1f um, %.1f um from a pin" \
    $total $chain_count [expr {$total / $chain_count}] [expr {($total + $chain_count - 1) / $chain_count}] $lockups \
    $longest $longest_pin]

# Buffer the test controls, which the constraints hold by case analysis
repair_design -case_ports

# Join the new cells' supply pins to the grid
global_connect

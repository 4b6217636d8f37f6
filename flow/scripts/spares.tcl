# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Cluster contents, in the order that the cells fill a cluster's rows
set cluster_cells {
    flop  SDFHx1_ASAP7_75t_L
    xor   XOR2x1_ASAP7_75t_L
    aoi   AOI22x1_ASAP7_75t_L
    oai   OAI22x1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0  NOR2x1_ASAP7_75t_L
    nor1  NOR2x1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L
    inv1  INVx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
}

# Tie level of every gate input. Each input is tied at the level at which it
# does not decide the output (high on NAND and OAI, low on NOR and AOI), so
# that a fix can take over one input and leave the others tied.
set gate_ties {
    inv0  {A lo}
    inv1  {A hi}
    buf   {A lo}
    nand0 {A hi B hi}
    nand1 {A hi B hi}
    nor0  {A lo B lo}
    nor1  {A lo B lo}
    aoi   {A1 lo A2 lo B1 lo B2 lo}
    oai   {A1 hi A2 hi B1 hi B2 hi}
    xor   {A lo B hi}
}

# Settings
set reach [spare_setting SPARE_REACH 20.0]
set margin [spare_setting SPARE_MARGIN 3.0]
set channel_depth [spare_setting SPARE_CHANNEL_DEPTH 15.0]
set pitch [spare_setting SPARE_PITCH [expr {2.0 * ($reach - $margin)}]]
set halo [spare_setting MACRO_HALO 1.0]
set radius [expr {int(floor($reach - $margin))}]
puts [format "Spares: reach %.1f um with %.1f um margin, seed grid pitch %.1f um, channel depth %.1f um" \
    $reach $margin $pitch $channel_depth]

# Core, rows and site
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    set site [$row getSite]
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Find the macros and their rows. A macro on the south half stands on the
# core's south edge, one on the north half hangs from its north edge.
set south {}
set north {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        lappend south $macro
    } else {
        lappend north $macro
    }
    lassign $macro x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
if {![llength $south] || ![llength $north]} {
    utl::error FLW 60 "Spares need macros on both the north and south core edges."
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
set band_low [tcl::mathfunc::max {*}[lmap macro $south {lindex $macro 3}]]
set band_high [tcl::mathfunc::min {*}[lmap macro $north {lindex $macro 1}]]

# Lay a 1 um lattice over the core. A lattice point is a sample where a cell
# can stand (outside every macro and its halo) and a seat where a cluster
# fits (its rows clear of macros, halos and the core edge).
namespace eval spare {}
set spare::x0 [expr {$core_llx + 0.5}]
set spare::y0 [expr {$core_lly + 0.5}]
set spare::nx [expr {int(floor($core_urx - $core_llx))}]
set spare::ny [expr {int(floor($core_ury - $core_lly))}]
set spare::radius $radius
set clearance 1.5
set spare::free {}
set spare::seat {}
for {set j 0} {$j < $spare::ny} {incr j} {
    set y [expr {$spare::y0 + $j}]
    for {set i 0} {$i < $spare::nx} {incr i} {
        set x [expr {$spare::x0 + $i}]
        set free 1
        set seat [expr {$x - $clearance >= $core_llx && $x + $clearance <= $core_urx &&
            $y - $clearance >= $core_lly && $y + $clearance <= $core_ury}]
        foreach box $keepouts {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 - $clearance && $x < $bx1 + $clearance && $y > $by0 - $clearance && $y < $by1 + $clearance} {
                set seat 0
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set free 0
                    break
                }
            }
        }
        lappend spare::free $free
        lappend spare::seat $seat
    }
}

# Every lattice step within the planned reach
set spare::diamond {}
for {set di -$radius} {$di <= $radius} {incr di} {
    set span [expr {$radius - abs($di)}]
    for {set dj -$span} {$dj <= $span} {incr dj} {
        lappend spare::diamond $di $dj
    }
}

# Coverage of the samples: how many clusters reach each one
proc spare::reset {} {
    variable free
    variable count [lrepeat [llength $free] 0]
    variable uncovered 0
    foreach flag $free {
        incr uncovered $flag
    }
    variable clusters {}
}

proc spare::paint {i j step} {
    variable nx
    variable ny
    variable free
    variable count
    variable uncovered
    variable diamond
    foreach {di dj} $diamond {
        set ii [expr {$i + $di}]
        set jj [expr {$j + $dj}]
        if {$ii < 0 || $jj < 0 || $ii >= $nx || $jj >= $ny} {
            continue
        }
        set k [expr {$jj * $nx + $ii}]
        if {![lindex $free $k]} {
            continue
        }
        set before [lindex $count $k]
        lset count $k [expr {$before + $step}]
        if {$before == 0} {
            incr uncovered -1
        } elseif {$before + $step == 0} {
            incr uncovered
        }
    }
}

proc spare::add {i j kind} {
    variable clusters
    lappend clusters [list $i $j $kind]
    paint $i $j 1
}

proc spare::drop {index} {
    variable clusters
    lassign [lindex $clusters $index] i j
    paint $i $j -1
    set clusters [lreplace $clusters $index $index]
}

# The nearest seat to a point, searched outward ring by ring
proc spare::nearest_seat {i j} {
    variable nx
    variable ny
    variable seat
    for {set ring 0} {$ring < 40} {incr ring} {
        for {set di -$ring} {$di <= $ring} {incr di} {
            set span [expr {$ring - abs($di)}]
            foreach dj [lsort -unique [list -$span $span]] {
                set ii [expr {$i + $di}]
                set jj [expr {$j + $dj}]
                if {$ii >= 0 && $jj >= 0 && $ii < $nx && $jj < $ny && [lindex $seat [expr {$jj * $nx + $ii}]]} {
                    return [list $ii $jj]
                }
            }
        }
    }
    utl::error FLW 61 "No seat for a spare cluster near lattice point $i $j."
}

# Samples that no cluster reaches, as lattice pairs
proc spare::holes {} {
    variable nx
    variable free
    variable count
    set found {}
    set k 0
    foreach flag $free covered $count {
        if {$flag && !$covered} {
            lappend found [expr {$k % $nx}] [expr {$k / $nx}]
        }
        incr k
    }
    return $found
}

# Close the holes one at a time: take the hole farthest from every cluster
# and seat a cluster, within reach of it, where it closes the most holes
proc spare::fill {} {
    variable nx
    variable ny
    variable seat
    variable radius
    variable diamond
    variable clusters
    variable uncovered
    while {$uncovered > 0} {
        set holes [holes]
        set worst -1
        foreach {hi hj} $holes {
            set near 1e9
            foreach cluster $clusters {
                lassign $cluster ci cj
                set distance [expr {abs($ci - $hi) + abs($cj - $hj)}]
                if {$distance < $near} {
                    set near $distance
                }
            }
            if {$near > $worst} {
                set worst $near
                lassign [list $hi $hj] wi wj
            }
        }
        set best ""
        foreach {di dj} $diamond {
            set ci [expr {$wi + $di}]
            set cj [expr {$wj + $dj}]
            if {$ci < 0 || $cj < 0 || $ci >= $nx || $cj >= $ny || ![lindex $seat [expr {$cj * $nx + $ci}]]} {
                continue
            }
            set closed 0
            foreach {hi hj} $holes {
                if {abs($hi - $ci) + abs($hj - $cj) <= $radius} {
                    incr closed
                }
            }
            if {$best eq "" || $closed > [lindex $best 0]} {
                set best [list $closed $ci $cj]
            }
        }
        if {$best eq ""} {
            utl::error FLW 62 "No seat reaches the sample at lattice point $wi $wj."
        }
        add [lindex $best 1] [lindex $best 2] fill
    }
}

# The smallest count of clusters over the samples that a cluster reaches
proc spare::redundancy {i j} {
    variable nx
    variable ny
    variable free
    variable count
    variable diamond
    set least 1000000
    foreach {di dj} $diamond {
        set ii [expr {$i + $di}]
        set jj [expr {$j + $dj}]
        if {$ii < 0 || $jj < 0 || $ii >= $nx || $jj >= $ny} {
            continue
        }
        set k [expr {$jj * $nx + $ii}]
        if {[lindex $free $k] && [lindex $count $k] < $least} {
            set least [lindex $count $k]
        }
    }
    return $least
}

# Drop clusters that no sample needs, the most redundant first. Channel
# clusters always stay.
proc spare::prune {} {
    variable clusters
    while 1 {
        set best ""
        set index 0
        foreach cluster $clusters {
            lassign $cluster i j kind
            if {$kind ne "channel"} {
                set least [redundancy $i $j]
                if {$least >= 2 && ($best eq "" || $least > [lindex $best 0])} {
                    set best [list $least $index]
                }
            }
            incr index
        }
        if {$best eq ""} {
            return
        }
        drop [lindex $best 1]
    }
}

# Move each given cluster to the middle of the samples nearest to it.
# Under the x plus y distance, the point that is nearest to the farthest of a
# set of samples is the middle of their box in the turned axes x + y and
# x - y. Returns the number of clusters moved.
proc spare::recentre {movers} {
    variable nx
    variable ny
    variable free
    variable radius
    variable clusters
    set span [expr {$radius * 3 / 2}]
    set near {}
    set index 0
    foreach cluster $clusters {
        lassign $cluster ci cj
        foreach mover $movers {
            lassign [lindex $clusters $mover] mi mj
            if {abs($ci - $mi) + abs($cj - $mj) <= 2 * $span} {
                lappend near $index
                break
            }
        }
        incr index
    }
    array set best {}
    array set owner {}
    foreach index $near {
        lassign [lindex $clusters $index] ci cj
        for {set di -$span} {$di <= $span} {incr di} {
            set ii [expr {$ci + $di}]
            if {$ii < 0 || $ii >= $nx} {
                continue
            }
            set reach_j [expr {$span - abs($di)}]
            for {set dj -$reach_j} {$dj <= $reach_j} {incr dj} {
                set jj [expr {$cj + $dj}]
                if {$jj < 0 || $jj >= $ny} {
                    continue
                }
                set k [expr {$jj * $nx + $ii}]
                if {![lindex $free $k]} {
                    continue
                }
                set distance [expr {abs($di) + abs($dj)}]
                if {![info exists best($k)] || $distance < $best($k)} {
                    set best($k) $distance
                    set owner($k) $index
                }
            }
        }
    }
    foreach mover $movers {
        set bounds($mover) {}
    }
    foreach {k index} [array get owner] {
        if {![info exists bounds($index)]} {
            continue
        }
        set u [expr {$k % $nx + $k / $nx}]
        set v [expr {$k % $nx - $k / $nx}]
        if {$bounds($index) eq ""} {
            set bounds($index) [list $u $u $v $v]
        } else {
            lassign $bounds($index) u0 u1 v0 v1
            set bounds($index) [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
        }
    }
    set moved 0
    foreach mover $movers {
        if {$bounds($mover) eq ""} {
            continue
        }
        lassign $bounds($mover) u0 u1 v0 v1
        set u [expr {($u0 + $u1) / 2.0}]
        set v [expr {($v0 + $v1) / 2.0}]
        lassign [nearest_seat [expr {int(round(($u + $v) / 2))}] [expr {int(round(($u - $v) / 2))}]] ti tj
        lassign [lindex $clusters $mover] ci cj kind
        if {$ti != $ci || $tj != $cj} {
            paint $ci $cj -1
            paint $ti $tj 1
            lset clusters $mover [list $ti $tj $kind]
            incr moved
        }
    }
    return $moved
}

# Try to do without each cluster in turn, those that alone reach the fewest
# samples first: take it out, let its neighbours move to the middle of what
# they now serve, and keep the change only if every sample is still reached
proc spare::thin {} {
    variable nx
    variable ny
    variable free
    variable count
    variable radius
    variable diamond
    variable clusters
    variable uncovered
    set removed 0
    while 1 {
        set order {}
        set index 0
        foreach cluster $clusters {
            lassign $cluster i j kind
            if {$kind ne "channel"} {
                set alone 0
                foreach {di dj} $diamond {
                    set ii [expr {$i + $di}]
                    set jj [expr {$j + $dj}]
                    if {$ii >= 0 && $jj >= 0 && $ii < $nx && $jj < $ny} {
                        set k [expr {$jj * $nx + $ii}]
                        if {[lindex $free $k] && [lindex $count $k] == 1} {
                            incr alone
                        }
                    }
                }
                lappend order [list $alone $i $j]
            }
            incr index
        }
        set success 0
        foreach entry [lsort -integer -index 0 $order] {
            lassign $entry - i j
            set index [lsearch -exact [lmap cluster $clusters {lrange $cluster 0 1}] [list $i $j]]
            if {$index < 0} {
                continue
            }
            set saved $clusters
            drop $index
            set movers {}
            set mover 0
            foreach cluster $clusters {
                lassign $cluster ci cj kind
                if {$kind ne "channel" && abs($ci - $i) + abs($cj - $j) <= 3 * $radius} {
                    lappend movers $mover
                }
                incr mover
            }
            for {set step 0} {$step < 10 && $uncovered > 0} {incr step} {
                if {![recentre $movers]} {
                    break
                }
            }
            if {$uncovered == 0} {
                incr removed
                set success 1
                continue
            }
            foreach cluster $clusters {
                lassign $cluster ci cj
                paint $ci $cj -1
            }
            set clusters {}
            foreach cluster $saved {
                lassign $cluster ci cj
                paint $ci $cj 1
            }
            set clusters $saved
        }
        if {!$success} {
            return $removed
        }
    }
}

proc spare::lattice_point {x y} {
    variable x0
    variable y0
    return [list [expr {int(round($x - $x0))}] [expr {int(round($y - $y0))}]]
}

# Seat a cluster in every channel of a macro row, the channel depth in from
# its mouth: between neighbouring macros, whose shorter one sets the mouth,
# and between the end macros and the core's west and east edges
set channel_seats {}
set channels {}
foreach row [list $south $north] inward {1 -1} {
    set depths [lmap macro $row {
        expr {$inward > 0 ? [lindex $macro 3] - $core_lly : $core_ury - [lindex $macro 1]}
    }]
    set spans [list [list $core_llx [lindex $row 0 0] [lindex $depths 0]]]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] \
            left_depth [lrange $depths 0 end-1] right_depth [lrange $depths 1 end] {
        lappend spans [list [lindex $left 2] [lindex $right 0] [expr {min($left_depth, $right_depth)}]]
    }
    lappend spans [list [lindex $row end 2] $core_urx [lindex $depths end]]
    foreach span $spans {
        lassign $span x0 x1 depth
        if {$x1 - $x0 < 2 * ($halo + $clearance)} {
            continue
        }
        set mouth [expr {$inward > 0 ? $core_lly + $depth : $core_ury - $depth}]
        set into [expr {min($channel_depth, $depth - $clearance)}]
        lassign [spare::lattice_point [expr {($x0 + $x1) / 2}] [expr {$mouth - $inward * $into}]] i j
        lappend channel_seats [spare::nearest_seat $i $j]
        lappend channels [list $x0 $x1 [expr {min($mouth, $mouth - $inward * $depth)}] [expr {max($mouth, $mouth - $inward * $depth)}]]
    }
}
puts "Spares: [llength $channel_seats] channels and strips in the macro rows"

# Seed a grid of the given pitch with rows half a pitch apart, each row
# shifted by half a pitch from the last, which reaches every point between
# its rows within half a pitch. Try it at several phases: close the holes,
# recentre, thin and prune each, and keep the one with the fewest clusters.
set best ""
foreach phase_x {0.0 0.25 0.5 0.75} {
    foreach phase_y {0.0 0.5} {
        spare::reset
        foreach seat $channel_seats {
            spare::add {*}$seat channel
        }
        set row_pitch [expr {$pitch / 2.0}]
        set row 0
        for {set y [expr {$core_lly + $phase_y * $row_pitch}]} {$y < $core_ury} {set y [expr {$y + $row_pitch}]} {
            set shift [expr {($phase_x + 0.5 * ($row % 2)) * $pitch}]
            for {set x [expr {$core_llx + $shift}]} {$x < $core_urx} {set x [expr {$x + $pitch}]} {
                lassign [spare::lattice_point $x $y] i j
                if {$i >= 0 && $j >= 0 && $i < $spare::nx && $j < $spare::ny &&
                        [lindex $spare::seat [expr {$j * $spare::nx + $i}]]} {
                    spare::add $i $j grid
                }
            }
            incr row
        }
        set seeded [llength $spare::clusters]
        spare::fill
        set filled [llength $spare::clusters]

        # Recentre every cluster but the channels' and close new holes
        set movers {}
        set index 0
        foreach cluster $spare::clusters {
            if {[lindex $cluster 2] ne "channel"} {
                lappend movers $index
            }
            incr index
        }
        for {set step 0} {$step < 20 && [spare::recentre $movers]} {incr step} {}
        spare::fill
        spare::thin
        spare::prune
        puts [format "Spares: phase %.2f %.2f, %d seeded, %d to close the holes, %d after thinning" \
            $phase_x $phase_y $seeded $filled [llength $spare::clusters]]
        if {$best eq "" || [llength $spare::clusters] < [llength $best]} {
            set best $spare::clusters
        }
    }
}
spare::reset
foreach cluster $best {
    spare::add {*}$cluster
}
if {$spare::uncovered} {
    utl::error FLW 63 "The spare plan leaves $spare::uncovered samples out of reach."
}
puts "Spares: [llength $spare::clusters] clusters planned"

# Number the clusters row by row from the south-west
set points {}
foreach cluster [lsort -command {apply {{a b} {
    set rows [expr {[lindex $a 1] - [lindex $b 1]}]
    expr {$rows ? $rows : [lindex $a 0] - [lindex $b 0]}
}}} $spare::clusters] {
    lassign $cluster i j kind
    lappend points [list [expr {$spare::x0 + $i}] [expr {$spare::y0 + $j}] $kind]
}

# Tell whether a clock net lies behind a macro gate or a bank gate, which is a
# gate below another gate or below the TAP's clock mux; the top-level branch
# gates hang on the clock port. A spare flop there would be clocked only in
# the cycles in which its bank loads.
proc spare::gated {net} {
    set gates 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [expr {$gates > 1}]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {$gates > 1}]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICGx8DC} $master]} {
            return 1
        }
        if {[regexp {^ICG} $master]} {
            incr gates
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [expr {$gates > 0}]
        }
    }
    return [expr {$gates > 1}]
}

# Find the registers that can lend a clock, none behind a bank or macro gate
set registers {}
set behind_gates 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} {
        if {[spare::gated [[$inst findITerm CLK] getNet]]} {
            incr behind_gates
            continue
        }
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$inst findITerm CLK] getNet]]
    }
}
if {![llength $registers]} {
    utl::error FLW 64 "No register to clock the spare flops from."
}
if {$behind_gates} {
    puts "Spares: $behind_gates registers behind bank or macro gates lend no clock"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Create each cluster: cells in three rows around its point, their mean
# centre on the point, gate inputs on the cluster's own tie nets, outputs
# open, and the flop shifting its own output until the stitch
set index 0
set created {}
foreach point $points {
    lassign $point x y kind
    set prefix spare_$index

    # Make the cells and nets
    set hi [odb::dbNet_create $block ${prefix}_hi]
    set lo [odb::dbNet_create $block ${prefix}_lo]
    set qn [odb::dbNet_create $block ${prefix}_flop_qn]
    set cells {}
    foreach {name master_name} $cluster_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 65 "The library has no $master_name."
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        dict set cells $name $inst
    }
    [[dict get $cells tiehi] findITerm H] connect $hi
    [[dict get $cells tielo] findITerm L] connect $lo
    dict for {name pins} $gate_ties {
        foreach {pin level} $pins {
            [[dict get $cells $name] findITerm $pin] connect [set $level]
        }
    }

    # Clock the flop from the nearest register
    set flop [dict get $cells flop]
    set nearest ""
    foreach register $registers {
        lassign $register rx ry net
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
    }
    [$flop findITerm CLK] connect [lindex $nearest 1]
    [$flop findITerm D] connect $lo
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect $qn
    [$flop findITerm SI] connect $qn

    # Fill three rows from the widest cell down, each cell to the shortest row
    set base_row [expr {int(floor(($y * $dbu - [$core yMin]) / $row_height))}]
    set base_row [expr {max(1, min($base_row, int(([$core yMax] - [$core yMin]) / $row_height) - 2))}]
    set rows [dict create -1 {} 0 {} 1 {}]
    set widths [dict create -1 0 0 0 1 0]
    foreach {name master_name} $cluster_cells {
        set shortest [lindex [lsort -integer -stride 2 -index 1 $widths] 0]
        dict lappend rows $shortest $name
        dict incr widths $shortest [[[dict get $cells $name] getMaster] getWidth]
    }
    set placed {}
    dict for {offset names} $rows {
        set row_y [expr {[$core yMin] + ($base_row + $offset) * $row_height}]
        set row_x [expr {round(($x * $dbu - [dict get $widths $offset] / 2.0 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
        foreach name $names {
            lappend placed [list [dict get $cells $name] $row_x $row_y]
            incr row_x [[[dict get $cells $name] getMaster] getWidth]
        }
    }
    set sum 0.0
    foreach entry $placed {
        lassign $entry inst cell_x
        set sum [expr {$sum + $cell_x + [[$inst getMaster] getWidth] / 2.0}]
    }
    set shift [expr {round(($x * $dbu - $sum / [llength $placed]) / $site_width) * $site_width}]
    foreach entry $placed {
        lassign $entry inst cell_x cell_y
        $inst setOrient [dict get $row_orient $cell_y]
        $inst setLocation [expr {$cell_x + $shift}] $cell_y
        $inst setPlacementStatus PLACED
    }

    # Keep repair off the gates and ties
    dict for {name inst} $cells {
        if {$name ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    $hi setDoNotTouch 1
    $lo setDoNotTouch 1
    lappend created [list $index $x $y]
    incr index
}
global_connect

# Expected reach at placement, over the standard cells as they stand. Global
# placement leaves a few cells on macros and halos, which legalization moves
# out, so those are counted apart.
set worst 0.0
set worst_cell ""
set measured 0
set displaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set blocked 0
    foreach keepout $keepouts {
        lassign $keepout bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
            set blocked 1
            break
        }
    }
    if {$blocked} {
        incr displaced
        continue
    }
    incr measured
    set near 1e9
    foreach cluster $created {
        lassign $cluster - px py
        set near [expr {min($near, abs($cx - $px) + abs($cy - $py))}]
    }
    if {$near > $worst} {
        set worst $near
        set worst_cell [$inst getName]
    }
}

# Report the plan
set in_band 0
set in_channels 0
foreach cluster $created {
    lassign $cluster - px py
    if {$py > $band_low && $py < $band_high} {
        incr in_band
    }
    foreach channel $channels {
        lassign $channel x0 x1 y0 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
            incr in_channels
            break
        }
    }
}
set area 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set cell_count [expr {[llength $created] * [dict size $cluster_cells]}]
puts [format "Spares: %d clusters, %d in the band between the macro rows, %d in the macro rows, %d of them in channels and strips" \
    [llength $created] $in_band [expr {[llength $created] - $in_band}] $in_channels]
puts [format "Spares: %d cells, %.1f um2" $cell_count [expr {double($area) / $dbu / $dbu}]]
puts [format "Spares: worst reach at placement %.2f um (%s) over %d cells, %d more on macros or halos;\
 every free lattice point within %d um; limit %.1f um" $worst $worst_cell $measured $displaced $radius $reach]

# Free the lattice
namespace delete spare

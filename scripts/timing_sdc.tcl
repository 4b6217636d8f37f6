# Stand-alone constraints of one mode

lassign $argv mode handoff_file model_file
set insertion_files [lrange $argv 3 end]
set root [pwd]

# Read the insertion delays of this mode
set insertion {}
foreach insertion_file $insertion_files {
    set channel [open $insertion_file]
    set fields {}
    foreach line [split [string trim [read $channel]] \n] {
        set row [split $line \t]
        if {![llength $fields]} {
            set fields $row
            continue
        }
        set record {}
        foreach field $fields value $row {
            dict set record $field $value
        }
        if {[dict get $record mode] eq $mode} {
            dict set insertion [dict get $record clock] [dict get $record corner] $record
        }
    }
    close $channel
}

proc number {value} {
    set text [format %.1f $value]
    regsub {\.0$} $text {} text
    if {$text eq "-0"} {
        set text 0
    }
    return $text
}

# Port delays move from the registers' mean arrival to the clock port by the
# insertion of the register nearest that mean, derated as sign-off times it:
# late for a launch and early for a capture, at the corner where the check binds.
proc folded {command side clock budget} {
    global insertion
    if {![dict exists $insertion $clock slow] || ![dict exists $insertion $clock fast]} {
        error "no insertion delay of $clock at both corners"
    }
    switch $command,$side {
        set_input_delay,-max  { set shift [dict get $insertion $clock slow late_ps] }
        set_input_delay,-min  { set shift [dict get $insertion $clock fast early_ps] }
        set_output_delay,-max { set shift [expr {-[dict get $insertion $clock slow early_ps]}] }
        set_output_delay,-min { set shift [expr {-[dict get $insertion $clock fast late_ps]}] }
    }
    number [expr {$budget + $shift}]
}

# Keep each SDC command with the source line it came from
set emitted {}
set sources {}
proc record {command frame args} {
    global emitted
    if {$command in {set_input_delay set_output_delay} && [lsearch -exact $args @mean_arrival] >= 0} {
        set args [fold $command $args]
    }
    set words [list $command]
    foreach arg $args {
        if {[string match {\[*\]} $arg]} {
            lappend words $arg
        } else {
            lappend words [list $arg]
        }
    }
    lappend emitted [list [dict get $frame file] [dict get $frame line] [join $words " "]]
}

# Replace '-reference_pin' at the mean arrival by a delay from the clock port
proc fold {command words} {
    set at [lsearch -exact $words -reference_pin]
    set words [lreplace $words $at [expr {$at + 1}]]
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set side [lsearch -inline -regexp $words {^-(min|max)$}]
    if {$side eq ""} {
        error "$command without -min or -max cannot take one corner's insertion: $words"
    }
    set values [lsearch -all -regexp $words {^-?[0-9.]+$}]
    if {[llength $values] != 1} {
        error "$command with no single delay: $words"
    }
    set at [lindex $values 0]
    lreplace $words $at $at [folded $command $side $clock [lindex $words $at]]
}

# Run the project's constraints in an interpreter of their own, from the
# project's root. There each SDC command writes itself out with its values
# resolved, and each object query returns its own text.
interp create project
project eval [list set ::clock_tree_built 1]
interp alias project record_command {} record
interp alias project note_source {} apply {{file} {lappend ::sources $file}}
set sdc_commands {
    set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
    set_case_analysis set_logic_zero set_logic_one set_timing_derate set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout set_max_time_borrow set_min_pulse_width group_path set_ideal_network
}
foreach command $sdc_commands {
    project eval [format {proc %1$s args {record_command %1$s [info frame -1] {*}$args}} $command]
}
proc query_text {query args} {
    return "\[[join [concat [list $query] [lmap arg $args {list $arg}]] { }]\]"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
    interp alias project $query {} query_text $query
}
project eval {
    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin @mean_arrival]
    }
    proc mean_clock_arrival args {
        error "mean_clock_arrival has no stand-alone form"
    }
    rename source tcl_source
    proc source {file} {
        # Leave out sign-off's helper, whose arrival the delays take in
        if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
            return
        }
        note_source $file
        uplevel #0 [list tcl_source $file]
    }
    proc unknown args {
        error "not an SDC command of this generator: [lindex $args 0]"
    }
}
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}
project eval [list source $constraints_dir/$mode.sdc]

# Comments of the project's files, above the command or the branch around it
proc comment_above {file line} {
    global lines
    if {![info exists lines($file)]} {
        set channel [open $file]
        set lines($file) [split [read $channel] \n]
        close $channel
    }
    set block {}
    set index [expr {$line - 2}]
    while {$index > 0} {
        set text [lindex $lines($file) $index]
        set trimmed [string trim $text]
        if {[string match #* $trimmed]} {
            set block [linsert $block 0 $trimmed]
            incr index -1
            continue
        }
        if {[llength $block] || $trimmed eq ""} {
            break
        }
        if {[regexp {^(\s*)\}\s*else} $text -> indent]} {
            while {$index > 0 && ![regexp "^${indent}if " [lindex $lines($file) $index]]} {
                incr index -1
            }
            incr index -1
            continue
        }
        if {[regexp {^\s*(set |if |source )} $text]} {
            incr index -1
            continue
        }
        break
    }
    return [list [expr {$index + 1}] $block]
}

# Header: generator, sources, units and the insertion delays
set relative [lmap file $sources {string range [file normalize $file] [string length $root]+1 end}]
set header [list \
    "# Snowbrush-PF $mode mode, stand-alone constraints" \
    "#" \
    "# Generated by scripts/timing_sdc.tcl from [join $relative { and }]" \
    "# and the clock insertion delays of the final layout. Times are in ps and" \
    "# capacitances in fF, as in the kit's Liberty." \
    "#" \
    "# Clock insertion delay at the rising-edge registers (macros and clock gates" \
    "# left out), midway between early and late arrival:"]
dict for {clock corners} $insertion {
    foreach corner {slow fast} {
        set record [dict get $corners $corner]
        lappend header [format "#   %-4s %-4s mean %6.1f ps, from %6.1f to %6.1f ps over %d registers" $clock $corner \
            [dict get $record mean_ps] [dict get $record low_ps] [dict get $record high_ps] [dict get $record registers]]
    }
}
lappend header \
    "#" \
    "# Port budgets count from the mean clock arrival at the registers. Here they" \
    "# are stated against the clock port, moved by the insertion of the register" \
    "# nearest the mean, with the derate that sign-off applies:" \
    "#   input -max   budget + late insertion at the slow corner" \
    "#   input -min   budget + early insertion at the fast corner" \
    "#   output -max  budget - early insertion at the slow corner" \
    "#   output -min  budget - late insertion at the fast corner"
lappend header "#   clock  slow late  slow early  fast early  fast late"
dict for {clock corners} $insertion {
    lappend header [format "#   %-5s  %9.1f  %10.1f  %10.1f  %9.1f" $clock [dict get $corners slow late_ps] \
        [dict get $corners slow early_ps] [dict get $corners fast early_ps] [dict get $corners fast late_ps]]
}
lappend header \
    "# Setup at the slow corner and hold at the fast corner are thus timed as" \
    "# signed off, except that an output path loses the credit for the clock" \
    "# path that its register shares with the reference register. At the other" \
    "# corner the registers' insertion differs from the figures used, by which" \
    "# input paths read short and output paths long."

# Body: the commands in the project's order, each under its own comment
proc body {skip} {
    global emitted
    set text {}
    set seen {}
    foreach item $emitted {
        lassign $item file line command
        if {[regexp $skip $command]} {
            continue
        }
        lassign [comment_above $file $line] start block
        if {[llength $block] && [lsearch -exact $seen $file:$start] < 0} {
            lappend seen $file:$start
            lappend text "" {*}$block
        }
        lappend text $command
    }
    return $text
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}
write_lines $handoff_file [concat $header [list ""] [body {^$}]]

# The model's constraints leave the drivers out, so that its tables start
# from the pin
set model_header [lreplace $header 0 0 "# Snowbrush-PF $mode mode, constraints of the timing model (no input drivers)"]
write_lines $model_file [concat $model_header [list ""] [body {^set_driving_cell }]]
puts "SDC $mode: [llength $emitted] commands from [join $relative {, }] to $handoff_file"

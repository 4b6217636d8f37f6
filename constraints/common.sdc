# Snowbrush-PF constraints shared by the modes

set_units -time ps -capacitance fF

# Core clock period
# core_period is the period of clk in the functional, capture and BIST modes:
# 1000 ps in the 1.0 GHz grade. A speed grade's mode files set it before they
# read this file (constraints/grade_1100 for the 1.1 GHz grade).
if {![info exists core_period]} {
    set core_period 1000
}

# Core clock
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
}

# Test clock
# In capture and shift the TAP's clock mux passes clk instead, so tck exists
# only in the modes that use the TAP.
if {$sdc_mode in {func mbist}} {
    create_clock -name tck -period 20000 [get_ports tap_tck]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Release
# Release 1.5's own mode files set timed_test_inputs, which times scan_en in
# shift and capture and the stream inputs in shift. Releases 1.1 to 1.4 hold
# both.
if {![info exists timed_test_inputs]} {
    set timed_test_inputs 0
}

# Test controls
# Hold the scan mode for the whole mode: it selects the TAP clock, bypasses
# the asynchronous resets and so decides which arcs exist.
set_case_analysis [expr {$sdc_mode in {capture shift} ? 1 : 0}] [get_ports scan_mode]
if {!$timed_test_inputs} {
    # Hold the scan enable: shift times only the chains, the others only the
    # functional and BIST paths.
    set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} elseif {$sdc_mode in {func mbist}} {
    # Hold the scan enable low in functional use, where the SoC ties it
    set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the macros by 10% because their Liberty exists only at the typical corner
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_load 4 [get_ports {s_axis_tready tap_tdo scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Samples and configuration in
set s_axis_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set m_axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
if {$sdc_mode ne "shift"} {
    set_input_delay {*}$core_outside -max 450 $s_axis_in
    set_input_delay {*}$core_outside -min 0 $s_axis_in
    set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
    set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

    # Points and register data out
    set_output_delay {*}$core_outside -max 550 $m_axis_out
    set_output_delay {*}$core_outside -min 0 $m_axis_out
    set_input_delay {*}$core_outside -max 550 [get_ports m_axis_tready]
    set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
} else {
    if {!$timed_test_inputs} {
        # Hold the stream inputs in shift, where the tester keeps them still
        set_case_analysis 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
    } else {
        # Time the stream inputs in shift with their budgets of the other
        # modes. A constant here would close the input buffer's bank gate
        # for the timer, although its test enable opens it in shift.
        set_input_delay {*}$core_outside -max 450 $s_axis_in
        set_input_delay {*}$core_outside -min 0 $s_axis_in
        set_input_delay {*}$core_outside -max 550 [get_ports m_axis_tready]
        set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
    }
    # Bound the stream outputs like asynchronous outputs in shift, because
    # the tester does not strobe them while the chains shift.
    set_max_delay 10000 -ignore_clock_latency -to [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
    set_false_path -hold -to [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
}

# Core reset
# rst_n is asserted asynchronously and released through the two-flop
# synchronizer, so it has no budget. Bound it to one core cycle because it
# clears the ready and valid flops in the cycle in which it falls.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TAP
if {$sdc_mode in {func mbist}} {
    set test_outside [at_mean_arrival tck]
    set tap_in [get_ports {tap_tms tap_tdi}]
    set_input_delay {*}$test_outside -max 8000 $tap_in
    set_input_delay {*}$test_outside -min 0 $tap_in
    set_output_delay {*}$test_outside -max 8000 [get_ports tap_tdo]
    set_output_delay {*}$test_outside -min 0 [get_ports tap_tdo]

    # TAP reset
    # tap_trst_n clears the TAP asynchronously and reaches the core through a
    # synchronizer, so it is bounded like rst_n and not by the TAP budget.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports tap_trst_n]
    set_false_path -hold -from [get_ports tap_trst_n]

    # TAP and core crossings
    # tck and clk are asynchronous. Control crosses through two-flop
    # synchronizers and data through holding registers that a synchronized
    # flag qualifies, so bound each crossing to one core cycle to keep the
    # bits of a word together, and drop its hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
} else {
    # Hold the TAP inputs in the scan modes, where the tester keeps them still
    # and the TAP's flops shift in the chains on clk.
    set_case_analysis 1 [get_ports {tap_tms tap_trst_n}]
    set_case_analysis 0 [get_ports tap_tdi]
    # Bound tap_tdo like an asynchronous output in the scan modes, because
    # the tester does not strobe it while the TAP runs on clk.
    set_max_delay 1000 -ignore_clock_latency -to [get_ports tap_tdo]
    set_false_path -hold -to [get_ports tap_tdo]
}

# Scan
if {$sdc_mode eq "shift"} {
    set scan_in_ports [get_ports {scan_in[*] scan_en scan_mode}]
    set_input_delay {*}$core_outside -max 4000 $scan_in_ports
    set_input_delay {*}$core_outside -min 0 $scan_in_ports
    set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
} else {
    # Hold scan_in outside shift, because the chains read it only while
    # they shift.
    set_case_analysis 0 [get_ports {scan_in[*]}]
    # Bound scan_out like an asynchronous output outside shift, because the
    # tester strobes it only while the chains shift.
    set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Scan enable in capture
# The tester lowers scan_en at least 3 ns before the first capture pulse and
# raises it at or after the last one, so bound its paths by that lead and
# keep their hold at the clk edge.
if {$timed_test_inputs && $sdc_mode eq "capture"} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_max_delay 3000 -from [get_ports scan_en]
}

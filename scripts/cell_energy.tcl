# Energy of clock gates and flip-flops per clock cycle at the typical corner

set libs [split $::env(ENERGY_LIBS)]
set work $::env(ENERGY_WORK)
set macro_pin_pf 0.025
set period_ns 1.0

# Write a netlist of the cells under test
file mkdir $work
set netlist [open $work/energy_probe.v w]
puts $netlist "module energy_probe (clk, on, off, macro_idle, macro_active, bank_idle, bank_active, q);"
puts $netlist "  input clk, on, off;"
puts $netlist "  output macro_idle, macro_active, bank_idle, bank_active, q;"
puts $netlist "  ICGx8DC_ASAP7_75t_L macro_gate_idle (.CLK(clk), .ENA(off), .SE(off), .GCLK(macro_idle));"
puts $netlist "  ICGx8DC_ASAP7_75t_L macro_gate_active (.CLK(clk), .ENA(on), .SE(off), .GCLK(macro_active));"
puts $netlist "  ICGx1_ASAP7_75t_L bank_gate_idle (.CLK(clk), .ENA(off), .SE(off), .GCLK(bank_idle));"
puts $netlist "  ICGx1_ASAP7_75t_L bank_gate_active (.CLK(clk), .ENA(on), .SE(off), .GCLK(bank_active));"
puts $netlist "  SDFHx1_ASAP7_75t_L register_held (.CLK(clk), .D(on), .SE(off), .SI(off), .QN(q));"
puts $netlist "endmodule"
close $netlist

foreach lib $libs { read_liberty $lib }
read_verilog $work/energy_probe.v
link_design energy_probe

# Clock every cycle; the enables and the data stand still
set_cmd_units -time ns -capacitance pF
create_clock -period $period_ns [get_ports clk]
set_input_transition 0.02 [get_ports clk]
set_load $macro_pin_pf [get_ports {macro_idle macro_active}]
set_load 0 [get_ports {bank_idle bank_active q}]
set_power_activity -input_ports on -activity 0 -duty 1
set_power_activity -input_ports off -activity 0 -duty 0

# Report each cell's energy in a cycle, in fJ
foreach name {macro_gate_idle macro_gate_active bank_gate_idle bank_gate_active register_held} {
    set inst [get_cells $name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts [format "ENERGY %s %s %.4f %.4f %.4f" $name [get_property $inst ref_name] \
        [expr {$internal * $period_ns * 1e6}] [expr {$switching * $period_ns * 1e6}] [expr {$leakage * 1e9}]]
}

# Report the clock pin capacitance of the flip-flop, in fF
set pin [get_lib_pins */SDFHx1_ASAP7_75t_L/CLK]
puts [format "PIN_CAP SDFHx1_ASAP7_75t_L/CLK %.4f" [expr {[get_property $pin capacitance] * 1000.0}]]
puts "ENERGY DONE"

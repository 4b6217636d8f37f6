# Snowbrush-PF synthesis

set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports
set_thread_count $::env(NUM_CORES)

# Read the slow corner's cells, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Tie constants per port, and leave port buffers to layout
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer -none
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L

# Read the design
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_RTL)
set_flatten_separator .

# Keep every module's cells under its name, so that units can be counted
set_keep_hierarchy -all -across

# Keep the registers of the text with their values, for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep hand-placed clock gates, also one that is always open
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
write_netlist -flat -paths $out

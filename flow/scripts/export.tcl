# Layout and netlist of a stage

read_db $::env(DESIGN_DB)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_OUT)

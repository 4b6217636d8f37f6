# Design at one corner: the final layout, or a model in its wrapper

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty -corner $corner $lib
}
if {[file extension $::env(VIEW_DESIGN)] eq ".odb"} {
    read_db $::env(VIEW_DESIGN)
} else {
    read_verilog $::env(VIEW_DESIGN)
    link_design $::env(VIEW_TOP)
}
set ::clock_tree_built 1

# Read the constraints ahead of the parasitics, so that port loads count
puts "SDC $::env(VIEW_SDC) begins"
read_sdc $::env(VIEW_SDC)
puts "SDC $::env(VIEW_SDC) ends"
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
}


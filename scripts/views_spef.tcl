# Parasitics of the final layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)
set layout [file tail $::env(VIEW_DEF)]
set layout_sha [lindex [exec sha256sum $::env(VIEW_DEF)] 0]

# Set the layer and via resistances of the flow's final report, which are
# in the units of the kit's Liberty
read_liberty $::env(VIEW_LIBERTY)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract with the kit's rules, which hold one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set raw $::env(VIEW_SPEF).raw
write_spef $raw

# Give the file a header of its own in place of the date, which would make
# each rebuild differ
set in [open $raw r]
set out [open $::env(VIEW_SPEF) w]
puts $out "// Parasitics of snowbrush_pf"
puts $out "// Written by scripts/views_spef.tcl from the layout $layout (sha256 $layout_sha)"
puts $out "// with the kit's extraction rules, rcx_patterns.rules. The kit has one set of rules and no"
puts $out "// corner of its own, so this file serves the slow, typical and fast corners alike."
set dated 0
while {[gets $in line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
        incr dated
    }
    puts $out $line
    if {[string match {\*NAME_MAP*} $line]} {
        break
    }
}
fcopy $in $out
close $in
close $out
file delete $raw
if {$dated != 1} {
    puts "FAIL spef: no date line in the header of the extraction's output"
    exit 1
}
puts "Views: wrote $::env(VIEW_SPEF)"

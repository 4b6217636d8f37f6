# Liberty timing model of the block at one corner

source [file join [file dirname [info script]] timing_read.tcl]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_TOP) $::env(VIEW_OUT)
puts "MODEL $::env(VIEW_MODE) $corner: $::env(VIEW_OUT)"

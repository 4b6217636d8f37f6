# Spare cells and scan chains

source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

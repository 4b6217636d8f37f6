# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of its edge and drive, under the
# same name. The scan flops have only QN, like the plain ones, so the data
# path keeps its polarity and the chains invert at every stage. Until the
# chains are stitched, each flop shifts its own output.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 20 "No scan flop replaces $master_name."
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_QN"]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# Stop if a flop without a scan twin is left
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL|SDF|ICG)} $master_name] && ![regexp {^(DFFASRHQN|SDF[HL]|ICG)} $master_name]} {
        utl::error FLW 21 "[$inst getName] is a $master_name, which has no scan twin."
    }
}
puts "Scan: $swapped flops swapped for scan flops"

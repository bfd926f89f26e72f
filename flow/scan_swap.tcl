# =============================================================================
# scan_swap.tcl : replace flops by ASAP7 scan flops
# =============================================================================

# Yosys maps every register to DFFHQNx* (DFFHQx4 is excluded in synthesis).
# Each becomes the SDFHx* of the same drive and Vt, whose QN has the same
# polarity, with SE on scan_en. SI stays open until the chains are stitched.
# Synchronizer first stages (meta_q) keep their plain flop.

set block      [ord::get_db_block]
set db         [ord::get_db]
set scan_en    [[$block findBTerm scan_en] getNet]
set swapped    0
set kept       0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[string match {*meta_q*} $name]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "no scan twin for $master ($name)"
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

# Anything else sequential would escape the chains
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]
        && ![string match {*meta_q*} [$inst getName]]} {
        utl::error FLW 902 "register [$inst getName] ($master) has no scan twin"
    }
}

utl::report "Scan swap: $swapped flops to SDFH, $kept synchronizer first stages kept"

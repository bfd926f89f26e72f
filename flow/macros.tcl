# =============================================================================
# macros.tcl : register file placement of crw
# =============================================================================

source $::env(CRW_FLOW)/plan.tcl

# Macros are found by master and taken in order of their instance path, so
# FIFO slice j and bank b land in slot j and b of the plan
foreach {master slots} [list $fifo_master $fifo_slots $bank_master $bank_slots] {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] != [llength $slots]} {
        utl::error FLW 904 "[llength $names] instances of $master for [llength $slots] slots"
    }

    foreach name $names slot $slots {
        lassign $slot slot_master x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        utl::report [format "%-48s %-3s %8.3f %8.3f" $name $orient \
                         [expr {[[$inst getBBox] xMin] / double($dbu)}] \
                         [expr {[[$inst getBBox] yMin] / double($dbu)}]]
    }
}

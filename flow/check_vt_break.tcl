# =============================================================================
# check_vt_break.tcl : all-SLVT copy of a database for the Vt self-test
# =============================================================================

read_db $::env(CRW_ODB)

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} swapped]} {
        set master [$db findMaster $swapped]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
}

write_db $::env(CRW_BROKEN_ODB)

# =============================================================================
# eco_inventory.tcl : instance names and masters of a database
# =============================================================================

read_db $::env(CRW_ODB)

set output [open $::env(CRW_INVENTORY) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $output "[$inst getName] [[$inst getMaster] getName]"
}
close $output

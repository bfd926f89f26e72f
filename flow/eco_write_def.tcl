# =============================================================================
# eco_write_def.tcl : a routed database as DEF
# =============================================================================

# Writes the database CRW_ODB as DEF to CRW_DEF. The ECO's route takes the
# wiring of the nets in eco/restore_nets.txt from the base's routed
# database, written so.
read_db $::env(CRW_ODB)
write_def $::env(CRW_DEF)
puts "eco_write_def: $::env(CRW_ODB) as DEF in $::env(CRW_DEF)"

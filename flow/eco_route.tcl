# =============================================================================
# eco_route.tcl : the routed ECO back into a database, then fill
# =============================================================================

# Reads the routed ECO's DEF with the nets of eco/restore_nets.txt spliced
# back from the base (CRW_ECO_SPLICED_DEF, from flow/eco_splice.py) into a
# new database. Antennas are checked, not repaired, since a repair would
# need another route: eco_route_drt.tcl has repaired them already, and a
# violation here, which only a restored net could bring, stops the stage.
# Then fill, and the routed database.
source $::env(SCRIPTS_DIR)/load.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(CRW_ECO_SPLICED_DEF)
set block [ord::get_db_block]

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log]
if {$antennas} {
    utl::error FLW 972 "ECO route: $antennas antenna violations"
}

# Fill, with the supply connections of flow/pdn.tcl, which a DEF does not
# carry
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Every net with two or more pins has wires
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        utl::warn FLW 975 "ECO route: net [$net getName] has no wires"
        incr open
    }
}
if {$open} {
    utl::error FLW 976 "ECO route: $open nets without wires"
}
utl::report "ECO route: routed database from $::env(CRW_ECO_SPLICED_DEF)"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route_base.sdc $::env(RESULTS_DIR)/5_route.sdc

# =============================================================================
# eco_route_prep.tcl : the edited database as DEF, for the ECO's route
# =============================================================================

# Runs on the edited database of eco_patch.tcl, whose touched nets have no
# wires. Nets named in CRW_ECO_BLOCKED lose their wires too, to be routed
# again with the touched nets (eco/route_nets.txt gives the reason for each).
# The DEF goes to CRW_ECO_DEF, for the route in a scratch session
# (eco_route_held.py) that holds every net with wires as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_4_eco_edit.sdc
set block [ord::get_db_block]

set blocked 0
foreach name $::env(CRW_ECO_BLOCKED) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 971 "ECO route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr blocked
    utl::report "ECO route: net $name loses its wires"
}
write_def $::env(CRW_ECO_DEF)
utl::report "ECO route: $blocked nets of the base lose their wires; DEF in $::env(CRW_ECO_DEF)"

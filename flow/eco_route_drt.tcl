# =============================================================================
# eco_route_drt.tcl : detailed route of the nets that the ECO touched
# =============================================================================

# Runs on the edited database of eco_patch.tcl, whose touched nets have no
# wires. Nets named in CRW_ECO_BLOCKED lose their wires too: the router can
# stop with DRT-1231 on a pin of a net that the ECO did not touch, and the
# Makefile then adds that net and runs this session again. The routed
# design is written as DEF (CRW_ECO_DEF), without fill, for the restore of
# the nets in eco/restore_nets.txt; flow/eco_route.tcl reads it back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_4_eco_edit.sdc
set block [ord::get_db_block]

global_route -start_incremental
set blocked 0
foreach name [regexp -all -inline {\S+} $::env(CRW_ECO_BLOCKED)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 971 "ECO route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr blocked
    utl::report "ECO route: net $name loses its wires, after DRT-1231 on one of its pins"
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    set log [open $::env(CRW_ECO_LOG)]
    set text [read $log]
    close $log
    set nets [open $::env(CRW_ECO_BLOCKED_OUT) a]
    foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
        set inst [$block findInst [file dirname $pin]]
        set net  [[$inst findITerm [file tail $pin]] getNet]
        puts $nets [$net getName]
        utl::report "ECO route: DRT-1231 at $pin, on net [$net getName]"
    }
    close $nets
    utl::error FLW 973 "ECO route: detailed routing stopped: $message"
}

# Antennas, repaired and routed again while any remain
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
if {[check_antennas]} {
    utl::error FLW 972 "ECO route: antenna violations remain after $round repairs"
}
utl::report "ECO route: $blocked nets added after DRT-1231"

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_drt.odb
write_def $::env(CRW_ECO_DEF)
utl::report "ECO route: routed design as DEF in $::env(CRW_ECO_DEF)"

# =============================================================================
# eco.tcl : timing and slew repair on the routed database
# =============================================================================

# Runs in the variant eco on a copy of the routed database of the base
# variant (5_route_base.odb and its SDC). Only the nets of cells that were
# added, resized or moved lose their wires and are routed again. The
# result is written as this variant's 5_route.odb, which the flow's final
# stage takes to fill, reports, netlist and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set block [ord::get_db_block]

# Net names as the final stage gives them, so that the parasitics annotate
# every net
source $::env(CRW_FLOW)/final_rc.tcl

# Parasitics of the routed wires, from the base variant's final stage. They
# are read, not extracted here: run R6 extracted in this session before
# routing, and its router then stopped with 888,815 markers at 30% of its
# first pass, where reroutes of the same database without that extraction
# counted 110.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}

# Timing as the tree step repaired it: the SDC read with the tree built, and
# scan_en free so that shift hold is repaired with functional hold
set ::clock_tree_built 1
read_sdc $::env(CRW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# test_mode is freed for the slew repair alone. Held at 0 it is a constant
# to every repair, and sign-off found its BIST multiplexer inputs at up to
# 368 ps of slew at SS on the routed wires of run R5 (limit 320 ps). A slew
# margin of 5% covers the difference between this session and sign-off.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap

# Sign-off passed hold with the routed wires of run R5, so only paths that
# the repairs above bring under 5 ps of hold get delay cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5

# Only new and resized cells move in legalization. The others are locked
# for it and placed again after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every added, resized or moved cell lose their wires
set changed 0
set nets    [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
set rerouted 0
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::report "ECO: $changed cells added, resized or moved, $rerouted nets to route again"

global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Timing after the repair is the final stage's, on new parasitics
# The flow SDC is written back unchanged, with scan_en held again
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route_base.sdc $::env(RESULTS_DIR)/5_route.sdc

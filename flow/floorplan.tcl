# =============================================================================
# floorplan.tcl : scan swap and core outline of crw
# =============================================================================

# The swap comes first, so that the core is sized from the scan netlist and
# the floorplan's timing repair sees the scan flops
source $::env(CRW_FLOW)/scan_swap.tcl

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$::env(CRW_CORE_SIZE) ne ""} {
    lassign [regexp -all -inline {[0-9.]+} $::env(CRW_CORE_SIZE)] core_w core_h
} else {
    set core_a [expr {($cell_area + $macro_area) * 100.0 / $::env(CRW_UTILIZATION)}]
    set core_h [expr {sqrt($core_a / $::env(CRW_ASPECT))}]
    set core_w [expr {$core_h * $::env(CRW_ASPECT)}]
}

# Width on the site grid. Height in steps of eight rows (2.16 um), which keeps
# the north edge on the M4 track grid that the macro pins need.
set core_w [expr {ceil($core_w / $site_w) * $site_w}]
set core_h [expr {ceil($core_h / (8 * $row_h)) * 8 * $row_h}]
set margin $::env(CRW_CORE_MARGIN)
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

utl::report [format "Cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
utl::report [format "Core %.3f x %.3f um, %.1f%% utilization" $core_w $core_h \
                 [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

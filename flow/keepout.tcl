# =============================================================================
# keepout.tcl : monitor keep-out of crw
# =============================================================================

source $::env(CRW_FLOW)/plan.tcl

# A hard placement blockage keeps cells out, and obstructions on M1 to M4
# keep signal and rail routing out, so only M5 and above cross it
lassign $keepout x0 y0 x1 y1
set box [lmap value $keepout {expr {round($value * $dbu)}}]

odb::dbBlockage_create $block {*}$box
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

utl::report [format "Keep-out %.2f %.2f %.2f %.2f on %s" $x0 $y0 $x1 $y1 $keepout_layers]

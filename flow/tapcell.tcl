# =============================================================================
# tapcell.tcl : row cutting and well taps of crw
# =============================================================================

source $::env(CRW_FLOW)/plan.tcl

# Rows crossing the keep-out are split around it, since the row cutter only
# knows macros
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} {
        continue
    }
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set x0     [$box xMin]
    set y0     [$box yMin]
    set west   [expr {($kx0 - $x0) / $step}]
    set east   [expr {$x0 + (($kx1 - $x0 + $step - 1) / $step) * $step}]
    set count  [expr {([$box xMax] - $east) / $step}]
    odb::dbRow_destroy $row
    if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west $step
    }
    if {$count > 0} {
        odb::dbRow_create $block ${name}_east $site $east $y0 $orient HORIZONTAL $count $step
    }
}

# Rows are also cut at the macros, with no halo, since the channels hold the
# wrappers. Every row segment gets a tap at each end and every 25 um, inside
# the kit's 30 um.
tapcell \
    -distance           25 \
    -tapcell_master     $::env(TAP_CELL_NAME) \
    -endcap_master      $::env(TAP_CELL_NAME) \
    -halo_width_x       0 \
    -halo_width_y       0

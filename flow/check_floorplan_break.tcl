# =============================================================================
# check_floorplan_break.tcl : faulty copy of a placed or routed design
# =============================================================================

# Writes a copy with one fault for each item of the floorplan check, which
# must then fail on every one of them
read_db $::env(CRW_ODB)
source $::env(CRW_FLOW)/plan.tcl

set db [ord::get_db]

# Macros: bank 0 turned so that its pins face the wrong way
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend macros [$inst getName]
    }
}
set bank [$block findInst [lindex [lsort -dictionary $macros] 0]]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

# Keep-out: one logic cell moved into it
lassign $keepout kx0 ky0 kx1 ky1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {round(($kx0 + 2.0) * $dbu)}] [expr {round(($ky0 + 2.0) * $dbu)}]
        break
    }
}

# Pins: tri_valid moved to the east edge
set pin [lindex [[$block findBTerm tri_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width  [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set bottom [$box yMin]
set layer  [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {round($die_x1 * $dbu) - $width}] $bottom \
    [expr {round($die_x1 * $dbu)}] [expr {$bottom + $height}]

# Density, utilization and supplies: the input region packed with buffers
# over what it holds, then more stacked over the span region until the
# utilization is past its limit, none of them joined to the supply nets.
# Buffers stand in for decap cells, which the check counts as fill.
set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
set count 0
set area  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
}

proc pack {region} {
    foreach name {block dbu buffer count area} {
        upvar 1 $name $name
    }
    lassign $region name x0 y0 x1 y1
    set step_x [$buffer getWidth]
    set step_y [$buffer getHeight]
    for {set y [expr {round($y0 * $dbu)}]} {$y + $step_y < round($y1 * $dbu)} {incr y $step_y} {
        for {set x [expr {round($x0 * $dbu)}]} {$x + $step_x < round($x1 * $dbu)} {incr x $step_x} {
            set inst [odb::dbInst_create $block $buffer "broken_buffer_$count"]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set area [expr {$area + $step_x * double($step_y)}]
            incr count
        }
    }
}

pack [lsearch -inline -index 0 $regions input]
set needed [expr {0.70 * $core_w * ($core_y1 - $core_y0) * $dbu * $dbu}]
while {$area < $needed} {
    pack [lsearch -inline -index 0 $regions span]
}

# Chains: the first flop of chain 0 clocked by ring_clk
set net   [[$block findBTerm "scan_in\[0\]"] getNet]
set first ""
while {$first eq ""} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set first [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "A"} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set clock [$first findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm ring_clk] getNet]

# Routing: a net routed on M3 across the keep-out and on M8
set tech  [ord::get_db_tech]
set net   [odb::dbNet_create $block broken_route]
set wire  [odb::dbWire_create $net]
set route [odb::dbWireEncoder]
set x     [expr {round(($kx0 + $kx1) / 2 * $dbu)}]
$route begin $wire
$route newPath [$tech findLayer M3] ROUTED
$route addPoint $x [expr {round(($ky0 - 1.0) * $dbu)}]
$route addPoint $x [expr {round(($ky1 + 1.0) * $dbu)}]
$route newPath [$tech findLayer M8] ROUTED
$route addPoint $x [expr {round(($ky1 + 2.0) * $dbu)}]
$route addPoint [expr {$x + round(10.0 * $dbu)}] [expr {round(($ky1 + 2.0) * $dbu)}]
$route end

write_db $::env(CRW_BROKEN_ODB)
puts "Wrote $::env(CRW_BROKEN_ODB) with $count buffers and one fault of each other kind"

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

# Grid vias: a V7 array of one row as pdngen draws it in an overlap of
# 24 nm, put 4 nm below the foot of a VSS M8 strap, so that its 32 nm cuts
# leave both its own M8 box and the strap
set tech   [ord::get_db_tech]
set vss    [$block findNet VSS]
set anchor ""
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL"
            && [string match "via7_8_*" [[$box getBlockVia] getName]]} {
            set anchor $box
            break
        }
    }
    if {$anchor ne ""} {
        break
    }
}
set narrow [odb::dbVia_create $block broken_via7_8]
odb::dbBox_create $narrow [$tech findLayer M7] -272 -16 272 16
odb::dbBox_create $narrow [$tech findLayer M8] -261 -12 261 12
foreach x {-250 -172 -94 -16 62 140 218} {
    odb::dbBox_create $narrow [$tech findLayer V7] $x -16 [expr {$x + 32}] 16
}
lassign [$anchor getViaXY] anchor_x anchor_y
odb::dbSBox_create [lindex [$vss getSWires] 0] $narrow $anchor_x [expr {[$anchor yMin] + 12}] STRIPE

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

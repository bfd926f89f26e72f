# =============================================================================
# check_floorplan.tcl : placed or routed design against the floorplan
# =============================================================================

read_db $::env(CRW_ODB)
source $::env(CRW_FLOW)/plan.tcl

# Floorplan and scan targets. Repair and buffering may add up to ten points
# of utilization to the one that sized the core.
set target_utilization 52
set utilization_growth 10
set max_density        70.0
set top_layer          M7
set chain_count        16
set chain_length       600

set failures 0

proc result {item ok text} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc not_checked {item text} {
    puts "N/A $item: $text"
}

proc microns {value} {
    upvar #0 dbu dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1
               && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1}]
}

# Port or cell pin behind a net, through buffers, inverters and clock gates
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst    [$driver getInst]
        set through [$inst findITerm CLK]
        if {$through eq "NULL"} {
            set through [$inst findITerm A]
        }
        if {$through eq "NULL"} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [$through getNet]
    }
    return ""
}

# Scan inputs and ports a net reaches, through buffers, hold buffers and
# inverters
proc scan_loads {net} {
    set found {}
    set nets  [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set pin  [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Filler and decap cells close the rows after detailed routing. They are left
# out of the utilization and the densities, and counted in the report.
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set area       0.0
set fill_count 0
set fill_area  0.0
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_fill $inst]} {
        incr fill_count
        set fill_area [expr {$fill_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
}
set utilization [expr {100.0 * $area / ($core_w * ($core_y1 - $core_y0))}]
set low         [expr {$target_utilization - 1}]
set high        [expr {$target_utilization + $utilization_growth}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, %d%% planned before repair (%d to %d allowed), %d fill cells of %.0f um2 left out" \
         $utilization $target_utilization $low $high $fill_count $fill_area]

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
lassign $keepout kx0 ky0 kx1 ky1
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend inside [$inst getName]
    }
}
result keepout [expr {[llength $inside] == 0}] \
    "[llength $inside] instances inside [format {%.2f %.2f %.2f %.2f} $kx0 $ky0 $kx1 $ky1] [lrange $inside 0 4]"

set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$box xMin]] <= $kx0 + 0.001 && [microns [$box yMin]] <= $ky0 + 0.001
        && [microns [$box xMax]] >= $kx1 - 0.001 && [microns [$box yMax]] >= $ky1 - 0.001} {
        set blocked 1
    }
}
result keepout $blocked "hard placement blockage over the keep-out"

foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer
            && [microns [$box xMin]] <= $kx0 + 0.001 && [microns [$box yMin]] <= $ky0 + 0.001
            && [microns [$box xMax]] >= $kx1 - 0.001 && [microns [$box yMax]] >= $ky1 - 0.001} {
            set covered 1
        }
    }
    result keepout $covered "routing obstruction on $layer over the keep-out"
}

set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [lsearch $keepout_layers [$layer getName]] >= 0
                && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
                incr wires
            }
        }
    }
}
result keepout [expr {$wires == 0}] "$wires supply shapes on M1 to M4 inside the keep-out"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    set name [$bterm getName]
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    set box [$bterm getBBox]
    switch $side {
        west  { set ok [expr {[microns [$box xMin]] - $die_x0 < 0.01}] }
        east  { set ok [expr {$die_x1 - [microns [$box xMax]] < 0.01}] }
        south { set ok [expr {[microns [$box yMin]] - $die_y0 < 0.01}] }
        north { set ok [expr {$die_y1 - [microns [$box yMax]] < 0.01}] }
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED} || !$ok} {
        lappend misplaced "$name ($side)"
    }
}
result pins [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each slot's macro is found by master in order of instance path, stands in
# its row's orientation flush with the core edge, and has its pin edge (west)
# on a channel clear of other macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach {master slots} [list $fifo_master $fifo_slots $bank_master $bank_slots] {
    set names {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    result macros [expr {[llength $names] == [llength $slots]}] \
        "[llength $names] instances of $master for [llength $slots] slots"

    foreach name $names slot $slots {
        lassign $slot slot_master x y orient
        set inst  [$block findInst $name]
        set box   [$inst getBBox]
        set north [expr {$orient eq "R0"}]
        set flush [expr {$north ? $core_y1 - [microns [$box yMax]] : [microns [$box yMin]] - $core_y0}]
        set pin_x [microns [$box xMin]]

        set channel 1e9
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst
                || [microns [$other_box yMax]] <= [microns [$box yMin]]
                || [microns [$other_box yMin]] >= [microns [$box yMax]]
                || [microns [$other_box xMax]] > $pin_x} {
                continue
            }
            set channel [expr {min($channel, $pin_x - [microns [$other_box xMax]])}]
        }
        set channel [expr {min($channel, $pin_x - $core_x0)}]

        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
        set ok [expr {[$inst getOrient] eq $orient && $fixed
                      && $flush >= -0.001 && $flush < 0.1
                      && abs($pin_x - $x) < 0.1 && $channel >= 5.0}]
        result macros $ok [format "%s %s at %.3f %.3f (slot %s at %.3f), %.3f um from the core edge, channel %.2f um" \
                               $name [$inst getOrient] $pin_x [microns [$box yMin]] $orient $x $flush $channel]
    }
}

# -----------------------------------------------------------------------------
# Density by region
# -----------------------------------------------------------------------------
# Cell area over the free area (the region less macros and the keep-out), the
# cells counted by the part of their box inside the region
proc inside_area {box x0 y0 x1 y1} {
    set w [expr {min([microns [$box xMax]], $x1) - max([microns [$box xMin]], $x0)}]
    set h [expr {min([microns [$box yMax]], $y1) - max([microns [$box yMin]], $y0)}]
    return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set free  [expr {($x1 - $x0) * ($y1 - $y0)}]
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set box  [$inst getBBox]
        set part [inside_area $box $x0 $y0 $x1 $y1]
        if {[[$inst getMaster] isBlock]} {
            set free [expr {$free - $part}]
        } else {
            set cells [expr {$cells + $part}]
        }
    }
    set w [expr {min($kx1, $x1) - max($kx0, $x0)}]
    set h [expr {min($ky1, $y1) - max($ky0, $y0)}]
    if {$w > 0 && $h > 0} {
        set free [expr {$free - $w * $h}]
    }
    set density [expr {100.0 * $cells / $free}]
    result density [expr {$density <= $max_density}] [format "%-12s %5.1f%% of %6.0f um2" $name $density $free]
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supplies [expr {[llength $open_supplies] == 0}] \
    "[llength $open_supplies] supply pins off the grid's nets [lrange $open_supplies 0 4]"

# Grid vias: every cut inside the via's own metal, and, between two strap
# layers, the cuts inside one strap of the via's net on each layer
set strap_layers {M5 M6 M7 M8 M9}
set grid_vias    0
set bad_vias     {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set straps [dict create]
    set vias   {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } else {
                dict lappend straps [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $vias {
        incr grid_vias
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        set name [$via getName]
        if {![info exists via_shapes($name)]} {
            set via_shapes($name) {}
            foreach shape [$via getBoxes] {
                lappend via_shapes($name) [[$shape getTechLayer] getName] \
                    [expr {[[$shape getTechLayer] getType] eq "CUT"}] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        lassign [$box getViaXY] ox oy
        set cuts   {}
        set metals {}
        foreach {layer is_cut shape} $via_shapes($name) {
            lassign $shape x0 y0 x1 y1
            set rect [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
            if {$is_cut} {
                lappend cuts $rect
            } else {
                lappend metals $layer $rect
            }
        }
        set cx0 [tcl::mathfunc::min {*}[lmap rect $cuts {lindex $rect 0}]]
        set cy0 [tcl::mathfunc::min {*}[lmap rect $cuts {lindex $rect 1}]]
        set cx1 [tcl::mathfunc::max {*}[lmap rect $cuts {lindex $rect 2}]]
        set cy1 [tcl::mathfunc::max {*}[lmap rect $cuts {lindex $rect 3}]]
        set between_straps [expr {[lindex $metals 0] in $strap_layers && [lindex $metals 2] in $strap_layers}]
        set ok 1
        foreach {layer rect} $metals {
            lassign $rect mx0 my0 mx1 my1
            if {$cx0 < $mx0 || $cy0 < $my0 || $cx1 > $mx1 || $cy1 > $my1} {
                set ok 0
            }
            if {!$between_straps} {
                continue
            }
            set held 0
            foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$cx0 >= $sx0 && $cy0 >= $sy0 && $cx1 <= $sx1 && $cy1 <= $sy1} {
                    set held 1
                    break
                }
            }
            if {!$held} {
                set ok 0
            }
        }
        if {!$ok} {
            lappend bad_vias [format "%s of %s at %.3f %.3f" $name [$net getName] \
                [microns $ox] [microns $oy]]
        }
    }
}
result grid_vias [expr {$grid_vias > 0 && [llength $bad_vias] == 0}] \
    "[llength $bad_vias] of $grid_vias grid vias with cuts off their metal [lrange $bad_vias 0 3]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
result routing [expr {$::env(CRW_MAX_ROUTING_LAYER) eq $top_layer}] \
    "MAX_ROUTING_LAYER is $::env(CRW_MAX_ROUTING_LAYER), signals end at $top_layer"

# Signal wires of a detailed route, each segment and via taken with its
# layers. A via to M5 inside the keep-out counts, since its M4 pad lies there.
set top_level    [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set iterator     [odb::dbWirePathItr]
set path         [odb::dbWirePath]
set path_shape   [odb::dbWirePathShape]
set routed_nets  0
set high_nets    [dict create]
set keepout_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed_nets
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            foreach layer $layers {
                if {[$layer getRoutingLevel] > $top_level} {
                    dict incr high_nets [$net getName]
                }
                if {[$layer getName] in $keepout_layers && [overlaps $shape $kx0 $ky0 $kx1 $ky1]} {
                    dict incr keepout_nets [$net getName]
                }
            }
        }
    }
}

if {$routed_nets == 0} {
    not_checked routing "no detailed route in the database, so no signal wire was checked against $top_layer and the keep-out"
} else {
    result routing [expr {[dict size $high_nets] == 0}] \
        "[dict size $high_nets] of $routed_nets routed nets have signal wires above $top_layer [lrange [dict keys $high_nets] 0 4]"
    result keepout [expr {[dict size $keepout_nets] == 0}] \
        "[dict size $keepout_nets] routed nets have signal wires on M1 to M4 inside the keep-out [lrange [dict keys $keepout_nets] 0 4]"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set chained [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
    set clock  [expr {$k < $chain_count - 1 ? "gclk" : "ring_clk"}]
    set net    [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set clocks {}
    set status "no end"
    while {$net ne "NULL" && $length <= 10000} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        if {[lsearch -exact $loads [list port "scan_out\[$k\]"]] >= 0 && [llength $flops] == 0} {
            set status "ends on scan_out\[$k\]"
            break
        }
        if {[llength $flops] != 1} {
            set status "[llength $flops] scan inputs after $length flops"
            break
        }
        set inst [lindex $flops 0 1]
        if {[dict exists $chained $inst]} {
            set status "loops after $length flops"
            break
        }
        dict set chained $inst $k
        incr length
        set source [source_of [[$inst findITerm CLK] getNet]]
        if {[lsearch $clocks $source] < 0} {
            lappend clocks $source
        }
        set net [[$inst findITerm QN] getNet]
    }
    set ok [expr {[string match "ends on*" $status] && $length <= $chain_length
                  && $clocks eq [list $clock]}]
    result chains $ok "chain $k: $length flops on $clocks, $status"
}

set loose {}
set unscanned {}
set enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[string match SDFH* $master]} {
        if {![dict exists $chained $inst]} {
            lappend loose $name
        }
        set enable [source_of [[$inst findITerm SE] getNet]]
        if {$enable ne "scan_en"} {
            lappend enables $name
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match *meta_q* $name]} {
        lappend unscanned $name
    }
}
result chains [expr {[llength $loose] == 0}] "[llength $loose] scan flops outside the chains [lrange $loose 0 4]"
result chains [expr {[llength $unscanned] == 0}] "[llength $unscanned] flops without scan, other than synchronizer first stages [lrange $unscanned 0 4]"
result chains [expr {[llength $enables] == 0}] "[llength $enables] scan flops with SE off scan_en [lrange $enables 0 4]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: every item passed"

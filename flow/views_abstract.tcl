# =============================================================================
# views_abstract.tcl : LEF abstract and netlists of crw
# =============================================================================

read_db $::env(CRW_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# =============================================================================
# Keep-out
# =============================================================================
# The monitor's hole is the block obstruction that the floorplan puts on
# each of M1 to M4, found here by query
set open_layers {M1 M2 M3 M4}
set holes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $open_layers} {
        dict lappend holes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keepout [lindex [dict values $holes] 0 0]
foreach layer $open_layers {
    if {![dict exists $holes $layer] || [dict get $holes $layer] ne [list $keepout]} {
        error "expected one keep-out obstruction on each of $open_layers, found [dict get $holes]"
    }
}
utl::report "Keep-out on $open_layers: [lmap value $keepout {expr {$value / double($dbu)}}] um"

# =============================================================================
# Abstract from OpenROAD
# =============================================================================
# Pins, supply pins and size come from write_abstract_lef. Its obstructions
# are replaced below.
set lef_file $::env(CRW_LEF)
write_abstract_lef $lef_file.tmp
set source [open $lef_file.tmp]
set text   [read $source]
close $source
file delete $lef_file.tmp

set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
    error "no OBS section in the abstract written by write_abstract_lef"
}
set header [string range $text 0 $obs_start]

# =============================================================================
# Obstructions
# =============================================================================
# Rectangles of the area outside every cut, by vertical slabs. Slabs with
# the same free intervals are merged.
proc free_rectangles {area cuts} {
    lassign $area x0 y0 x1 y1
    set xs [list $x0 $x1]
    foreach cut $cuts {
        lappend xs [lindex $cut 0] [lindex $cut 2]
    }
    set xs [lsort -integer -unique $xs]

    set rectangles {}
    set open {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        # Cut intervals over this slab
        set taken {}
        foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cx0 <= $left && $cx1 >= $right} {
                lappend taken [list $cy0 $cy1]
            }
        }

        # Free intervals
        set free {}
        set y $y0
        foreach interval [lsort -integer -index 0 $taken] {
            lassign $interval low high
            if {$low > $y} {
                lappend free [list $y $low]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < $y1} {
            lappend free [list $y $y1]
        }

        # Close what ends here, open what starts here
        set next {}
        dict for {interval start} $open {
            if {$interval ni $free} {
                lappend rectangles [list $start [lindex $interval 0] $left [lindex $interval 1]]
            } else {
                dict set next $interval $start
            }
        }
        foreach interval $free {
            if {![dict exists $next $interval]} {
                dict set next $interval $left
            }
        }
        set open $next
    }
    dict for {interval start} $open {
        lappend rectangles [list $start [lindex $interval 0] $x1 [lindex $interval 1]]
    }
    return $rectangles
}

proc clip {box area} {
    lassign $box x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    return [list [expr {max($x0, $ax0)}] [expr {max($y0, $ay0)}] \
                 [expr {min($x1, $ax1)}] [expr {min($y1, $ay1)}]]
}

proc microns {value dbu} {
    return [string trimright [string trimright [format "%.4f" [expr {$value / double($dbu)}]] 0] .]
}

# Signal pin shapes by layer
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# M1 to M7 are covered but for the keep-out on M1 to M4 and a clearance of
# the layer's spacing around each signal pin, so that the top reaches the
# pins and routes over the block on M8 and M9 only
set obs_layers {M1 M2 M3 M4 M5 M6 M7}
set obs_text "  OBS\n"
set obs_count 0
foreach layer_name $obs_layers {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set cuts {}
    if {$layer_name in $open_layers} {
        lappend cuts $keepout
    }
    if {[dict exists $pin_boxes $layer_name]} {
        foreach box [dict get $pin_boxes $layer_name] {
            lassign $box x0 y0 x1 y1
            lappend cuts [clip [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                                     [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]] $die_box]
        }
    }
    append obs_text "    LAYER $layer_name ;\n"
    foreach rectangle [free_rectangles $die_box $cuts] {
        append obs_text "      RECT [join [lmap value $rectangle {microns $value $dbu}]] ;\n"
        incr obs_count
    }
}

# The M8 straps of the supply grid stay as they are drawn, so the top's M8
# routes pass between them
set strap_count 0
append obs_text "    LAYER M8 ;\n"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} {
                continue
            }
            set rectangle [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            append obs_text "      RECT [join [lmap value $rectangle {microns $value $dbu}]] ;\n"
            incr strap_count
        }
    }
}
if {$strap_count == 0} {
    error "no M8 supply straps found"
}
append obs_text "  END\n"

set target [open $lef_file w]
puts -nonewline $target "$header$obs_text"
puts $target "END [$block getName]\n\nEND LIBRARY"
close $target
utl::report "LEF $lef_file: $obs_count obstructions on $obs_layers, $strap_count M8 straps"

# =============================================================================
# Netlists
# =============================================================================
# The physical-only cells are those with supply pins alone: fill, decap and
# tap cells. Tie cells drive logic constants, so they stay in both netlists
# to leave no net undriven.
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}

set physical_masters {}
foreach name [lsort [dict keys $counts]] {
    set master [[ord::get_db] findMaster $name]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical_masters $name
        utl::report [format "Physical-only %-13s %-24s %6d" [$master getType] $name [dict get $counts $name]]
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        utl::report [format "Kept tie      %-13s %-24s %6d" [$master getType] $name [dict get $counts $name]]
    }
}
if {![llength $physical_masters]} {
    error "no fill, decap or tap cells found"
}

write_verilog $::env(CRW_NETLIST_PHYSICAL)
write_verilog -remove_cells $physical_masters $::env(CRW_NETLIST)
utl::report "Netlists $::env(CRW_NETLIST_PHYSICAL) and $::env(CRW_NETLIST)"

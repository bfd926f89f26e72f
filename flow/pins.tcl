# =============================================================================
# pins.tcl : pin order and placement of crw
# =============================================================================

source $::env(CRW_FLOW)/plan.tcl

# Pins go evenly over the free part of a window, alternating between its two
# layers, each on the nearest track. West and east pins run from north to
# south, north and south pins from west to east.
proc place_window {names window} {
    foreach name {block dbu die_x0 die_y0 die_x1 die_y1 fifo_slots bank_slots fifo_w fifo_h bank_w bank_h} {
        upvar 1 $name $name
    }
    lassign $window edge layers low high

    # Free stretches of the edge, clear of the macro slots against it
    set free [list [list $low $high]]
    foreach slot [concat $fifo_slots $bank_slots] {
        lassign $slot master x y orient
        set kind [expr {[string match *64x64 $master] ? "fifo" : "bank"}]
        set w    [set ${kind}_w]
        set h    [set ${kind}_h]
        switch $edge {
            north { set near [expr {$die_y1 - $y - $h}] }
            south { set near [expr {$y - $die_y0}] }
            default { set near 1e9 }
        }
        if {$near > 5.0} {
            continue
        }
        set a   [expr {$x - 0.5}]
        set b   [expr {$x + $w + 0.5}]
        set cut {}
        foreach stretch $free {
            lassign $stretch lo hi
            if {$b <= $lo || $a >= $hi} {
                lappend cut $stretch
                continue
            }
            if {$a > $lo} {
                lappend cut [list $lo $a]
            }
            if {$b < $hi} {
                lappend cut [list $b $hi]
            }
        }
        set free $cut
    }
    set length 0.0
    foreach stretch $free {
        set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }

    if {$edge eq "west" || $edge eq "east"} {
        set names [lreverse $names]
    }
    set count [llength $names]
    set step  [expr {$length / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {($i + 0.5) * $step}]
        foreach stretch $free {
            lassign $stretch lo hi
            if {$along <= $hi - $lo} {
                set position [expr {$lo + $along}]
                break
            }
            set along [expr {$along - ($hi - $lo)}]
        }

        set layer [lindex $layers [expr {$i % 2}]]
        set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        if {$edge eq "north" || $edge eq "south"} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set origin   [lindex $tracks 0]
        set pitch    [expr {[lindex $tracks 1] - $origin}]
        set position [expr {($origin + round(($position * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]

        switch $edge {
            north { set location [list $position [expr {$die_y1 - 0.12}]] }
            south { set location [list $position [expr {$die_y0 + 0.12}]] }
            west  { set location [list [expr {$die_x0 + 0.12}] $position] }
            east  { set location [list [expr {$die_x1 - 0.12}] $position] }
        }
        set size [expr {$edge eq "north" || $edge eq "south" ? {0.032 0.24} : {0.24 0.032}}]
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# -----------------------------------------------------------------------------
# Triangle link, west
# -----------------------------------------------------------------------------
# Bit 0 is at the north end, so FIFO slices 0 to 3 (north row) take the
# upper half of the edge and slices 4 to 6 (south row) the lower half
set triangle [bus tri_data 448]
set input    [concat [lrange $triangle 0 223] tri_valid tri_ready [lrange $triangle 224 end]]
place_window $input $window_input

# -----------------------------------------------------------------------------
# Fine raster link, east
# -----------------------------------------------------------------------------
set segment  [bus fr_data 96]
set output   [concat [lrange $segment 0 47] fr_valid fr_ready [lrange $segment 48 end]]
place_window $output $window_output

# -----------------------------------------------------------------------------
# Depth feedback, south gap
# -----------------------------------------------------------------------------
place_window [concat rop_valid [bus rop_data 48]] $window_depth

# -----------------------------------------------------------------------------
# Clocks, resets and ring, north
# -----------------------------------------------------------------------------
set ring {gclk grst_n ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out}
place_window $ring $window_clock

# -----------------------------------------------------------------------------
# Test, north
# -----------------------------------------------------------------------------
set test {test_mode scan_en}
foreach scan_in [bus scan_in 16] scan_out [bus scan_out 16] {
    lappend test $scan_in $scan_out
}
place_window $test $window_test

# -----------------------------------------------------------------------------
# Every pin placed
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 903 "pin [$bterm getName] has no place in the pin plan"
    }
}

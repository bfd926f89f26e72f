# =============================================================================
# scan_stitch.tcl : scan chains of crw by location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The pins are fixed at the floorplan, so the flow skips its placement
# without pins here. A wirelength-driven one gives the flop locations that
# the chains follow, and the timing-driven placement then sees the chains.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon]
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# Port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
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
            return ""
        }
        set net [$through getNet]
    }
    return ""
}

# Removes a net left without loads, and the tie cells and buffers behind it
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst  [$driver getInst]
        set input [$inst findITerm A]
        set net   [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

# Orders a group of flops as a U: down its west half, up its east half
proc order_group {flops} {
    set by_x  [lsort -real -index 1 $flops]
    set half  [expr {[llength $by_x] / 2}]
    set west  [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east  [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
set gclk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    set box    [$inst getBBox]
    set entry  [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    switch $source {
        gclk     { lappend gclk_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default  { utl::error FLW 905 "scan flop [$inst getName] has no clock port ($source)" }
    }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Chains 0 to 14 split the gclk flops into stripes of equal count from west
# to east, and chain 15 takes the ring_clk flops, so no chain mixes clocks
set gclk_chains [expr {$::env(CRW_SCAN_CHAINS) - 1}]
set max_length  $::env(CRW_SCAN_MAX_LENGTH)
set count       [llength $gclk_flops]
set by_x        [lsort -real -index 1 $gclk_flops]
set chains      {}
for {set k 0} {$k < $gclk_chains} {incr k} {
    set first [expr {($k * $count) / $gclk_chains}]
    set last  [expr {(($k + 1) * $count) / $gclk_chains - 1}]
    lappend chains [order_group [lrange $by_x $first $last]]
}
lappend chains [order_group $ring_flops]

for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    if {[llength $chain] > $max_length || [llength $chain] == 0} {
        utl::error FLW 906 "scan chain $k has [llength $chain] flops, limit $max_length"
    }

    # Scan input to the first flop
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $net
    }

    # Each flop's QN to the next flop's SI
    foreach entry $chain {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net    [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # The last flop replaces the tie on the scan output
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set tie_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dangling $tie_net

    utl::report [format "Scan chain %2d: %4d flops" $k [llength $chain]]
}

# =============================================================================
# cts_post.tcl : register file clocks and timing repair after the tree
# =============================================================================

set block [ord::get_db_block]

# Leaf nets of a tree: nets reached through buffers that clock registers
proc tree_leaves {root} {
    set leaves {}
    set nets   [list $root]
    while {[llength $nets] > 0} {
        set nets      [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# -----------------------------------------------------------------------------
# Register file clocks
# -----------------------------------------------------------------------------
# Each clock pin joins the leaf net of its old clock whose driver is nearest,
# so the macro is clocked slightly before the flops beside it
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set property [odb::dbStringProperty_find $inst crw_$pin]
        if {$property eq "NULL"} {
            continue
        }
        set root   [$block findNet [$property getValue]]
        set iterm  [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set best   $root
        set nearest 1e18
        foreach leaf [tree_leaves $root] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            lassign [$driver getAvgXY] found dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best    $leaf
            }
        }
        $iterm connect $best
        odb::dbProperty_destroy $property
    }
}

# -----------------------------------------------------------------------------
# Timing repair on the built tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again with the tree in place before repair
set ::clock_tree_built 1
read_sdc $::env(CRW_SDC_FILE)

# The functional SDC holds scan_en low, which would leave the shift paths
# (flop to scan input) out of hold repair. Freed here, they are repaired in
# the same pass, and their setup at 1 GHz is short.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

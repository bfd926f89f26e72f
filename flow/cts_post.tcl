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

# Net that feeds the driver of a net, or the net itself at the root
proc feeding_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    return [[[$driver getInst] findITerm A] getNet]
}

# Clock pin of a flop, not of a clock gate or a macro
proc register_clock {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"}]
}

# -----------------------------------------------------------------------------
# Registers left on a tree branch
# -----------------------------------------------------------------------------
# The tree builder gives a sink cluster of one register no leaf buffer, and
# leaves the register on the branch net above the leaves. In run R7 one FIFO
# head register sat so on a net over 45 x 20 um, with the worst clock slew
# and the earliest arrival. Each such register is moved to the nearest leaf
# below its branch.
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set registers {}
    set leaves    {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[tree_leaves $output]
            }
        } elseif {[register_clock $iterm]} {
            lappend registers $iterm
        }
    }
    if {[llength $registers] == 0 || [llength $leaves] == 0} {
        continue
    }

    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set nearest_leaf NULL
        set nearest      1e18
        foreach leaf $leaves {
            lassign [[$leaf getFirstOutput] getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $nearest} {
                set nearest      $distance
                set nearest_leaf $leaf
            }
        }
        $iterm disconnect
        $iterm connect $nearest_leaf
        utl::report "Clock pin [[$iterm getInst] getName] moved from [$net getName] to [$nearest_leaf getName]"
        incr moved
    }
}
utl::report "Registers moved from tree branches to leaves: $moved"

# -----------------------------------------------------------------------------
# Register file clocks
# -----------------------------------------------------------------------------
# Each register file gets a buffer of its own beside its clock pins, fed from
# the net that drives the tree buffer above its nearest leaf. The buffer
# stands level with that tree buffer, so the register file is clocked about
# one leaf buffer ahead of the flops beside it, which covers most of its 50 ps
# input hold and adds as much to the read paths.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves        [dict create]
set index         0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pins {}
    set x          0
    set y          0
    foreach pin {rclk wclk} {
        set property [odb::dbStringProperty_find $inst crw_$pin]
        if {$property eq "NULL"} {
            continue
        }
        set root  [$block findNet [$property getValue]]
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend clock_pins $iterm
        incr x $pin_x
        incr y $pin_y
        odb::dbProperty_destroy $property
    }
    if {[llength $clock_pins] == 0} {
        continue
    }
    set x [expr {$x / [llength $clock_pins]}]
    set y [expr {$y / [llength $clock_pins]}]

    # Nearest leaf by its driver
    if {![dict exists $leaves $root]} {
        dict set leaves $root [tree_leaves $root]
    }
    set nearest_leaf $root
    set nearest      1e18
    foreach leaf [dict get $leaves $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest} {
            set nearest      $distance
            set nearest_leaf $leaf
        }
    }
    set source [feeding_net [feeding_net $nearest_leaf]]

    # Buffer just west of the pin edge, legalized below
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$index]
    set net    [odb::dbNet_create $block clknet_regfile_$index]
    $net    setSigType CLOCK
    $buffer setSourceType TIMING
    $buffer setLocation [expr {$x - 3000}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $clock_pins {
        $iterm connect $net
    }
    incr index
}
global_connect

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

# The placement repair saw scan_en as a constant and left its 7,000 loads
# on one net. Freed, it gets its buffer tree here, before global routing.
# test_mode is freed for this repair alone: held at 0, its port drove 23
# loads unbuffered and broke the slew limit (run R4). Its timing stays that
# of the functional mode.
unset_case_analysis [get_ports test_mode]

# Port buffering skipped both ports under case analysis. Each gets one
# buffer beside its pin, so that the port drives a single buffer input, and
# repair_design below builds the tree behind it. The buffer is made in the
# database, since insert_buffer stops here on the parasitics that the tree
# step estimated (EST-0104).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master crw_${port}_buf]
    set output [odb::dbNet_create $block crw_${port}_buf]
    set box    [$bterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    utl::report "Port $port buffered ([llength $loads] loads)"
}
global_connect

estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -setup

# The platform bars every cell named *xp*, the hold delay cells among them.
# Hold repair alone may use them, since a delay cell gives several times the
# delay of the smallest buffer in the same area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

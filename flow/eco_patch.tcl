# =============================================================================
# eco_patch.tcl : functional ECO on the routed database
# =============================================================================

# Runs in the variant eco on a copy of the base variant's routed database
# (5_route_base.odb). The cones that eco_cones.py took from the patched
# netlist are built in, the new cells are placed with every other cell
# locked, the new flops join the clock and scan of the register beside them,
# and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
source $::env(CRW_ECO_CONES)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

global_route -start_incremental

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 951 "ECO: no instance $name in the database"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 952 "ECO: [$inst getName]/$pin drives no net"
    }
    return $net
}

# The copy of a net behind buffers whose driver lies nearest to a point.
# Synthesis and repair buffer a register's output, and a new load taken from
# the nearest copy keeps its wire short.
proc nearest_copy {net point} {
    set best    $net
    set driver  [$net getFirstOutput]
    set closest [expr {$driver eq "NULL" ? 1e18 : [distance [center [$driver getInst]] $point]}]
    set queue   [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
                continue
            }
            set copy [[$inst findITerm Y] getNet]
            if {$copy eq "NULL"} {
                continue
            }
            lappend queue $copy
            set gap [distance [center $inst] $point]
            if {$gap < $closest} {
                set closest $gap
                set best    $copy
            }
        }
    }
    return $best
}

# Nearest tie cell of a level
proc tie_net {level point} {
    set pattern [expr {$level eq "1" ? "TIEHI*" : "TIELO*"}]
    set best    "NULL"
    set closest 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set gap [distance [center $inst] $point]
        if {$gap < $closest} {
            set closest $gap
            set best    [[$inst findITerm [expr {$level eq "1" ? "H" : "L"}]] getNet]
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 953 "ECO: no tie cell for level $level"
    }
    return $best
}

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# -----------------------------------------------------------------------------
# New flops
# -----------------------------------------------------------------------------
# Each is the scan twin of its synthesized flop, on the clock and scan enable
# nets of the register beside it, and placed beside it
set new_cells {}
set anchors   [dict create]
set nets      [dict create]
set added     0

foreach entry $eco_registers {
    lassign $entry name kind master neighbour d_net q_net
    set next [find_inst $neighbour]
    dict set anchors $name [center $next]
    if {$kind ne "new"} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        utl::error FLW 954 "ECO: register $name is a $master, not a DFFHQN"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
    lappend new_cells $inst
    incr added

    set net [odb::dbNet_create $block eco_[string map {\\ "" [ _ ] _ . _ $ _} $name]]
    [$inst findITerm QN] connect $net
    dict set nets $q_net $net
    foreach pin {CLK SE} {
        set shared [[$next findITerm $pin] getNet]
        [$inst findITerm $pin] connect $shared
        touch $shared
    }
    touch $net
}

# -----------------------------------------------------------------------------
# Cone gates
# -----------------------------------------------------------------------------
foreach entry $eco_cells {
    lassign $entry name master owner pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    if {$inst eq "NULL"} {
        utl::error FLW 955 "ECO: cannot create eco_$name ($master)"
    }
    lappend new_cells $inst
    dict set anchors eco_$name [dict get $anchors $owner]
    incr added
}

# Nets of the cones: gate outputs first, then leaves at their nearest copy
foreach entry $eco_cells {
    lassign $entry name master owner pins
    set inst [$block findInst eco_$name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block eco_net_[string trim $net_name _]]
            $iterm connect $net
            dict set nets $net_name $net
            touch $net
        }
    }
}

proc leaf_net {net_name point} {
    global eco_leaves nets block
    if {[dict exists $nets $net_name]} {
        return [dict get $nets $net_name]
    }
    if {![dict exists $eco_leaves $net_name]} {
        utl::error FLW 956 "ECO: net $net_name is neither a cone net nor a leaf"
    }
    set leaf [dict get $eco_leaves $net_name]
    switch [lindex $leaf 0] {
        const    { set net [tie_net [lindex $leaf 1] $point] }
        port     {
            set bterm [[ord::get_db_block] findBTerm [lindex $leaf 1]]
            if {$bterm eq "NULL"} {
                utl::error FLW 957 "ECO: no port [lindex $leaf 1]"
            }
            set net [nearest_copy [$bterm getNet] $point]
        }
        new      { utl::error FLW 958 "ECO: new flop [lindex $leaf 1] has no net" }
        default  { set net [nearest_copy [output_net [find_inst [lindex $leaf 1]] [lindex $leaf 2]] $point] }
    }
    touch $net
    return $net
}

foreach entry $eco_cells {
    lassign $entry name master owner pins
    set inst  [$block findInst eco_$name]
    set point [dict get $anchors eco_$name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {![$iterm isOutputSignal]} {
            $iterm connect [leaf_net $net_name $point]
        }
    }
}

# -----------------------------------------------------------------------------
# Register inputs, then the old cones swept
# -----------------------------------------------------------------------------
set old_nets {}
foreach entry $eco_registers {
    lassign $entry name kind master neighbour d_net q_net
    set inst  [find_inst $name]
    set iterm [$inst findITerm D]
    set old   [$iterm getNet]
    set net   [leaf_net $d_net [dict get $anchors $name]]
    if {$old eq $net} {
        continue
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
    }
    $iterm connect $net
}

# A net left without loads goes, with its driver when that is a plain gate
set removed 0
while {[llength $old_nets] > 0} {
    set old_nets [lassign $old_nets net]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        touch $net
        continue
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fake|TIE)} $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
        }
    }
    utl::report "ECO: removed [$inst getName] ($master)"
    odb::dbInst_destroy $inst
    incr removed
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# A new flop follows its neighbour in the neighbour's chain: the neighbour's
# QN feeds the new SI, and the load that took the neighbour's scan output
# now takes the new flop's
foreach entry $eco_registers {
    lassign $entry name kind master neighbour d_net q_net
    if {$kind ne "new"} {
        continue
    }
    set inst     [find_inst $name]
    set output   [output_net $inst QN]
    set previous "NULL"
    set moved    0

    # The scan load can sit behind buffers of the neighbour's output
    set queue [list [output_net [find_inst $neighbour] QN]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {![$iterm isInputSignal] || $other eq $inst} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                $iterm disconnect
                $iterm connect $output
                set previous $net
                incr moved
            } elseif {[regexp {^(BUF|HB)} [[$other getMaster] getName]]} {
                lappend queue [[$other findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                $bterm disconnect
                $bterm connect $output
                set previous $net
                incr moved
            }
        }
    }
    if {$moved != 1} {
        utl::error FLW 959 "ECO: neighbour $neighbour has $moved scan loads"
    }
    [$inst findITerm SI] connect $previous
    touch $previous
    touch $output
}

global_connect

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# Every other cell stays where it is. Each new cell takes the run of fill
# cells nearest to its anchor that is wide enough for it, in a row within
# 20 rows of it, and only the fill cells under it are taken out.
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set rows [dict create]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict set rows [lindex $origin 1] [list [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}

set spans [dict create]
set fills [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y list} $fills {
    set runs {}
    foreach fill [lsort -integer -index 0 $list] {
        lassign $fill x0 x1
        if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
            lset runs end 1 $x1
        } else {
            lappend runs [list $x0 $x1]
        }
    }
    dict set spans $y $runs
}

set fill 0
proc place_new {inst anchor} {
    global rows spans fills fill
    lassign $anchor ax ay
    set width [[$inst getMaster] getWidth]
    set best  {}
    set cost  1e18
    dict for {y row} $rows {
        lassign $row orient site height
        if {abs($y + $height / 2 - $ay) > 20 * $height || ![dict exists $spans $y]} {
            continue
        }
        foreach span [dict get $spans $y] {
            lassign $span x0 x1
            if {$x1 - $x0 < $width} {
                continue
            }
            set x [expr {max($x0, min($x1 - $width, $ax - $width / 2))}]
            set x [expr {$x0 + (($x - $x0) / $site) * $site}]
            set gap [expr {abs($x + $width / 2 - $ax) + abs($y + $height / 2 - $ay)}]
            if {$gap < $cost} {
                set cost $gap
                set best [list $x $y $orient]
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 960 "ECO: no room for [$inst getName] near its anchor"
    }
    lassign $best x y orient

    # Fill under the cell goes, and the span is split around it
    set kept {}
    foreach entry [dict get $fills $y] {
        lassign $entry x0 x1 other
        if {$x0 < $x + $width && $x1 > $x} {
            utl::report "ECO: fill [$other getName] taken out for [$inst getName]"
            odb::dbInst_destroy $other
            incr fill
        } else {
            lappend kept $entry
        }
    }
    dict set fills $y $kept
    set split {}
    foreach span [dict get $spans $y] {
        lassign $span x0 x1
        if {$x0 <= $x && $x + $width <= $x1} {
            if {$x > $x0} {
                lappend split [list $x0 $x]
            }
            if {$x1 > $x + $width} {
                lappend split [list [expr {$x + $width}] $x1]
            }
        } else {
            lappend split $span
        }
    }
    dict set spans $y $split

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
    place_new $inst [dict get $anchors [$inst getName]]
}
check_placement -verbose

foreach inst $new_cells {
    lassign [center $inst] x y
    lassign [dict get $anchors [$inst getName]] ax ay
    utl::report [format "ECO: placed %s (%s) at %.3f %.3f, %.2f um from its anchor" \
        [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double(abs($x - $ax) + abs($y - $ay)) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Hold of the touched endpoints, on placement estimates
# -----------------------------------------------------------------------------
# A delay cell goes in front of a register input of the ECO while its hold
# slack is under the flow's margin. The new flops and the scan inputs they
# now drive have no hold buffer of the base flow.
set_propagated_clock [all_clocks]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cell   HB4xp67_ASAP7_75t_R
set endpoints   {}
foreach entry $eco_registers {
    lassign $entry name kind
    lappend endpoints $name/D
    if {$kind eq "new"} {
        lappend endpoints $name/SI
        foreach iterm [[output_net [find_inst $name] QN] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend endpoints [[$iterm getInst] getName]/SI
            }
        }
    }
}

# Each round times every endpoint on fresh estimates and gives a delay
# cell to each one still under the margin
set delay_cells 0
for {set round 0} {$round < 4 && [llength $endpoints] > 0} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach endpoint $endpoints {
        set slack [get_property [get_pins $endpoint] slack_min]
        utl::report [format "ECO: hold slack %8.2f ps at %s, round %d" $slack $endpoint $round]
        if {$slack < $hold_margin} {
            lappend short $endpoint
        }
    }
    foreach endpoint $short {
        set name eco_hold_$delay_cells
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $endpoint] \
            -buffer_name $name -net_name ${name}_net

        # The tool may number the names it is given, so the cell is found
        # as the driver of the endpoint
        set load [[find_inst [file dirname $endpoint]] findITerm [file tail $endpoint]]
        set cell [[[$load getNet] getFirstOutput] getInst]
        if {![string match ${name}* [$cell getName]]} {
            utl::error FLW 962 "ECO: [$cell getName] drives $endpoint, not the new delay cell"
        }
        place_new $cell [center [$load getInst]]
        lappend new_cells $cell
        touch [[$cell findITerm A] getNet]
        touch [[$cell findITerm Y] getNet]
        incr delay_cells
        incr added
    }
    set endpoints $short
}
if {[llength $endpoints] > 0} {
    estimate_parasitics -placement
    foreach endpoint $endpoints {
        set slack [get_property [get_pins $endpoint] slack_min]
        if {$slack < 0} {
            utl::error FLW 963 "ECO: hold slack $slack ps at $endpoint after $delay_cells delay cells"
        }
    }
}
global_connect
check_placement -verbose

foreach inst $new_cells {
    report_checks -through [get_pins [$inst getName]/*] -path_delay min_max -format end
}

# -----------------------------------------------------------------------------
# Touched nets, without their wires
# -----------------------------------------------------------------------------
# Each is logged with its pin count and the extent of its pins, and loses
# its wires. The route follows in eco_route.tcl, in a session of its own.
set rerouted 0
set listing [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set extent [format "%.1f %.1f %.1f %.1f" \
        [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
    puts $listing [format "%-40s %4d pins, %s" $name [llength [$net getITerms]] $extent]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
close $listing
utl::report "ECO: $added cells added, $removed cells removed, $fill fill cells taken out, $rerouted nets to route"

# The base was routed before its fill was placed, and the router takes no
# fill cells, so the fill goes for the route and comes back after it
remove_fillers
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
file copy -force $::env(RESULTS_DIR)/5_route_base.sdc $::env(RESULTS_DIR)/5_4_eco_edit.sdc

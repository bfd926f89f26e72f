# =============================================================================
# place_ties.tcl : one tie cell per load after global placement
# =============================================================================

# Synthesis maps each module on its own, so a constant that crosses a module
# boundary reaches its loads through a buffer or an inverter (lane 15 reads
# base_wrap[15], which is always 0). Placement removes the buffers, and the
# tie cell behind them then drives up to 192 loads. Timing repair leaves
# constant nets alone, so such a net broke the slew limit (run R4). Here an
# inverter driven by a tie becomes a tie of the other value, and every tie
# net is split to one tie cell per load, placed beside it. The flow sources
# this file inside a procedure, so the table of tie cells is global.

set block [ord::get_db_block]
set ::crw_tie_masters [dict create \
    [lindex $::env(CRW_TIELO) 0] [lindex $::env(CRW_TIELO) 1] \
    [lindex $::env(CRW_TIEHI) 0] [lindex $::env(CRW_TIEHI) 1]]
set tie_lo [lindex $::env(CRW_TIELO) 0]
set tie_hi [lindex $::env(CRW_TIEHI) 0]

proc crw_tie_driver {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[dict exists $::crw_tie_masters [$master getName]] && [$iterm isOutputSignal]} {
            return [$master getName]
        }
    }
    return ""
}

set replaced 0
set round 0
# An inverter chain behind a tie folds one stage a round
while {$round < 8} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match "INV*" [$master getName]]} {
            continue
        }
        set in_net  ""
        set out_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]}  { set in_net  [$iterm getNet] }
            if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
        }
        if {$in_net eq "" || $in_net eq "NULL" || $out_net eq "" || $out_net eq "NULL"} {
            continue
        }
        set tie [crw_tie_driver $in_net]
        if {$tie eq ""} {
            continue
        }
        set other   [expr {$tie eq $tie_lo ? $tie_hi : $tie_lo}]
        set new     [odb::dbInst_create $block [[ord::get_db] findMaster $other] "[$inst getName]_tie"]
        lassign [$inst getLocation] x y
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        [$new findITerm [dict get $::crw_tie_masters $other]] connect $out_net
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        incr replaced
        incr found
    }
    if {$found == 0} {
        break
    }
    incr round
}
utl::report "Inverters behind tie cells replaced by ties: $replaced"

# Every tie net of more than one load gets one tie per load
foreach {cell port} $::crw_tie_masters {
    set lib_name [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $::env(CRW_TIE_SEPARATION) $lib_name/$cell/$port
}
global_connect

set worst 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[crw_tie_driver $net] ne ""} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads > $worst} {
            set worst $loads
        }
    }
}
utl::report "Largest tie fanout after the split: $worst"
if {$worst > 1} {
    utl::error FLW 911 "a tie cell still drives $worst loads"
}

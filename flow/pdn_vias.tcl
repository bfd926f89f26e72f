# =============================================================================
# pdn_vias.tcl : removal of grid vias whose cuts leave their metal
# =============================================================================

# Where a register file's M7 strap ends a few nanometres inside an M8 strap,
# pdngen still fills the overlap with a via array of one row. Its metal boxes
# are as narrow as the overlap (24 nm over the south banks) but its cuts keep
# their full 32 nm, so each cut leaves the M8 strap. Such a via is removed.
# The strap keeps its other V7 arrays, one at each M8 strap it crosses.
set block [ord::get_db_block]
set removed 0

# Cut and metal boxes of a generated via, in its own coordinates
proc via_is_malformed {via} {
    set cuts {}
    set metals {}
    foreach box [$via getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend cuts $rect
        } else {
            lappend metals $rect
        }
    }
    foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        foreach metal $metals {
            lassign $metal mx0 my0 mx1 my1
            if {$cx0 < $mx0 || $cy0 < $my0 || $cx1 > $mx1 || $cy1 > $my1} {
                return 1
            }
        }
    }
    return 0
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || ![via_is_malformed $via]} {
                continue
            }
            utl::report [format "Removed %s of %s at %.3f %.3f" [$via getName] [$net getName] \
                [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}

utl::report "Removed $removed grid vias whose cuts leave their metal"

# =============================================================================
# cts_pre.tcl : clock wire model and register file clocks off the tree
# =============================================================================

# -----------------------------------------------------------------------------
# Clock wire model
# -----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, but clock nets route on M4
# and above. The tree is built and repaired with the resistance of M5, which
# global routing then confirms.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Register file clocks
# -----------------------------------------------------------------------------
# The tree builder would put the register files on a tree of their own,
# clocked well before the flops. Their clock pins are taken off here, with
# the net's name kept on the instance, and hung on the register tree after it
# is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        odb::dbStringProperty_create $inst crw_$pin [$net getName]
        $iterm disconnect
    }
}

# =============================================================================
# cts_pre.tcl : register file clocks held off the clock tree
# =============================================================================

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

# =============================================================================
# grt_pre.tcl : repairs on placement parasitics ahead of global routing
# =============================================================================

# On the clock tree database of run R9 the flow's repair_design after
# global routing stopped with GRT-0228 (an edge usage of 65535, an
# underflow of the router's count) at its first repair, with 4 and with 8
# threads and with the tree's non-default rules taken off. Slew,
# capacitance and a first setup repair therefore run here on placement
# parasitics, before the block is routed globally, and the flow's own
# repair after global routing is skipped. The timing repair of
# grt_post.tcl then routed its changes incrementally without a stop.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Slew and capacitance with test_mode free
# The SDC holds test_mode at 0, so a repair under it sees the test_mode
# buffer tree as a constant. Sign-off judges slew on every net whatever the
# case analysis. The margin of 20% covers the gap between placement
# parasitics and extracted ones.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]

# Setup and hold
# Global route parasitics of the R9 database read the worst setup path
# 42 ps slower than placement parasitics, so setup is repaired with that
# margin here.
estimate_parasitics -placement
repair_timing -setup_margin 40 -hold_margin 20 -repair_tns 100 -verbose

detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

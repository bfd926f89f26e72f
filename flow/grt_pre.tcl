# =============================================================================
# grt_pre.tcl : settings of the global route step
# =============================================================================

# The flow's own repair after global routing stopped on the clock tree
# database of run R9 with GRT-0228, an edge usage of 65535 at one edge,
# which is an underflow of the router's count inside repair_design. The
# same database stopped there with 4 and with 8 threads, and with the
# tree's non-default rules taken off. grt_post.tcl repairs slew,
# capacitance and timing on the global route parasitics in its own order,
# so the flow's repair is skipped.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

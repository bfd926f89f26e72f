# =============================================================================
# grt_post.tcl : slew repair of the test_mode tree after global routing
# =============================================================================

# The SDC holds test_mode at 0, so the repairs of the global route step saw
# its buffer tree as a constant and judged no slew on it. Sign-off judges
# slew on every net whatever the case analysis, and run R5 had eleven
# register file enable inputs behind that tree at up to 367.9 ps at SS.
# test_mode is freed here for one slew and capacitance repair on the global
# route parasitics, and held at 0 again before timing repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing

# Four more pins of R5 missed by 1.7 to 3.3 ps once extracted, where the
# global route estimate had kept them under the limit. The margin of 10%
# covers that gap.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_check_types -max_slew -max_capacitance -violators

set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing

# New buffers can slow a path or break a hold margin, so timing is repaired
# again before the cells are legalized and their nets routed
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

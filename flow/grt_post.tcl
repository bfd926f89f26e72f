# =============================================================================
# grt_post.tcl : timing repair on global route parasitics
# =============================================================================

# Slew, capacitance and a first setup repair ran on placement parasitics in
# grt_pre.tcl. Timing is repaired once more on the global route, where the
# worst setup path of run R9 read 62 ps slower than on placement
# parasitics, and the changed cells are legalized and their nets routed.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew and capacitance with test_mode free, as sign-off judges them
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# grt_post.tcl : slew and timing repair on global route parasitics
# =============================================================================

# Slew, capacitance and a first setup repair ran on placement parasitics in
# grt_pre.tcl. Slew, capacitance and timing are repaired once more on the
# global route, where the worst setup path of run R9 read 62 ps slower than
# on placement parasitics, and the changed cells are legalized and their
# nets routed.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew and capacitance on global route parasitics, with test_mode free
# In run R10 one net (a BUFx6f with 54 loads) passed the 20% margin of
# grt_pre.tcl and the global route, and then read 332 ps at SS and 340 ps
# at FF in sign-off against the 320 ps limit. Repaired here, after the
# early repairs, on the clock tree database of R10 with a 10% margin, this
# step ran without the GRT-0228 stop of run R9 and buffered that net. The
# margin of 20% covers the 6% or more that the net gained from global
# route to extraction.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing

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

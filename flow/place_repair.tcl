# =============================================================================
# place_repair.tcl : setup repair after placement buffering
# =============================================================================

# Setup is repaired here, before legalization, so that the placed database
# is judged with sizing and buffering in. Hold waits for the clock tree.
repair_timing_helper -setup

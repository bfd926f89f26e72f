# =============================================================================
# legalize.tcl : legal copy of the global placement for CI checks
# =============================================================================

read_db $::env(CRW_ODB)

# Global placement leaves cells overlapping, some over the keep-out, so the
# floorplan checks read a legalized copy
detailed_placement
check_placement -verbose

# The same supply connection as after the flow's own detailed placement
source $::env(CRW_FLOW)/supply_connect.tcl

write_db $::env(CRW_LEGAL)

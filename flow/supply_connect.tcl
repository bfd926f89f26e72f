# =============================================================================
# supply_connect.tcl : supply pins of cells added by the flow
# =============================================================================

# Buffers and resized cells from placement and repair come without supply
# connections, and only the stock final report would join them
global_connect

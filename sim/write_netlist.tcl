# =============================================================================
# write_netlist.tcl : gate netlist of a placed or routed database
# =============================================================================

read_db $::env(CRW_ODB)

# Physical cells carry no function and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CRW_NETLIST)

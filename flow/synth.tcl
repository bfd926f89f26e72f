# =============================================================================
# synth.tcl : stock synthesis with the hierarchy flattened at the end
# =============================================================================

# Each module is optimized and mapped on its own, and only the mapped netlist
# is flattened. Its cells and registers then carry the flat instance paths
# (u_fifo.slice[0].u_rf.active_q) that the constraints and the testbench
# use. No optimization runs after the flatten, so registers that modules
# hold alike stay apart.
source $::env(SCRIPTS_DIR)/synth.tcl

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped
tee -o $::env(REPORTS_DIR)/synth_stat_flat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

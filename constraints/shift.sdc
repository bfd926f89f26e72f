# =============================================================================
# shift.sdc : scan shift mode constraints of crw
# =============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries

# =============================================================================
# Clocks
# =============================================================================
create_clock -name gclk     -period 10000 [get_ports gclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Case analysis
# =============================================================================
# Shift holds test_mode high, which keeps the register file enables off, and
# scan_en high, which steers every scan flop to its chain and opens every
# clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Derates
# =============================================================================
# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their delays take 10%
# each way and their setup and hold requirements grow by 10%
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files
set_timing_derate -early 1.10 -cell_check $register_files
set_timing_derate -late  1.10 -cell_check $register_files

# =============================================================================
# Uncertainty
# =============================================================================
set_clock_uncertainty -setup 30  [get_clocks gclk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [all_clocks]

# =============================================================================
# Port budgets
# =============================================================================
# Delays outside the block count from the mean clock arrival at the registers.
# The functional ports keep their functional budgets.
source /opt/signoff/sdc.tcl
set gclk_outside [at_mean_arrival gclk]
set ring_outside [at_mean_arrival ring_clk]

# Reset
# The reset fans out to registers across the block, so the block keeps 70%
# of the functional period for its own distribution
set_input_delay  {*}$gclk_outside -max 300   [get_ports grst_n]
set_input_delay  {*}$gclk_outside -min 0     [get_ports grst_n]

# Triangle link
set_input_delay  {*}$gclk_outside -max 350   [get_ports {tri_valid tri_data[*]}]
set_input_delay  {*}$gclk_outside -min 0     [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$gclk_outside -max 350   [get_ports tri_ready]
set_output_delay {*}$gclk_outside -min 0     [get_ports tri_ready]

# Fine raster link
set_output_delay {*}$gclk_outside -max 400   [get_ports {fr_valid fr_data[*]}]
set_output_delay {*}$gclk_outside -min 0     [get_ports {fr_valid fr_data[*]}]
set_input_delay  {*}$gclk_outside -max 400   [get_ports fr_ready]
set_input_delay  {*}$gclk_outside -min 0     [get_ports fr_ready]

# Depth feedback
set_input_delay  {*}$gclk_outside -max 550   [get_ports {rop_valid rop_data[*]}]
set_input_delay  {*}$gclk_outside -min 0     [get_ports {rop_valid rop_data[*]}]

# Ring
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_capture ring_update}]
set_input_delay  {*}$ring_outside -max 4000  $ring_inputs
set_input_delay  {*}$ring_outside -min 0     $ring_inputs
set_output_delay {*}$ring_outside -max 4000  [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0     [get_ports ring_out]

# Scan chains 0 to 14 on gclk and chain 15 on ring_clk, each allowed 40% of
# its clock's period outside the block
set gclk_scan_in  [get_ports {scan_in[0]   scan_in[1]   scan_in[2]   scan_in[3]   scan_in[4]
                              scan_in[5]   scan_in[6]   scan_in[7]   scan_in[8]   scan_in[9]
                              scan_in[10]  scan_in[11]  scan_in[12]  scan_in[13]  scan_in[14]}]
set gclk_scan_out [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                              scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$gclk_outside -max 4000  $gclk_scan_in
set_input_delay  {*}$gclk_outside -min 0     $gclk_scan_in
set_output_delay {*}$gclk_outside -max 4000  $gclk_scan_out
set_output_delay {*}$gclk_outside -min 0     $gclk_scan_out
set_input_delay  {*}$ring_outside -max 4000  [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0     [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000  [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0     [get_ports {scan_out[15]}]

# =============================================================================
# Crossings between gclk and ring_clk
# =============================================================================
# The clocks are asynchronous, so these paths are bounded rather than timed.
# Each ends on a synchronizer's first stage or on a word held stable under a
# synchronized request, which is taken at least two edges of its new clock
# after the request is first sampled. A bound of 1 ns, one functional gclk
# period, keeps every such word settled by then in either direction.
# The first stages are left out of the chains, so these paths exist in shift too.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks gclk]     -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks gclk]

# A hold check between asynchronous clocks has no meaning either
set_false_path -hold -from [get_clocks gclk]     -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks gclk]

# ==============================================================================
# crw.limits.toml : specified limits of the coarse raster walker
# ==============================================================================

kind = "block"
kit  = "asap7"

# About 50,000 cells are planned. This ceiling is twice that, because
# synthesis settings alone move the count by half; the size check allows
# 1.5 times it
cells = 100000

[limits]
ir_drop_pct = 2.0

# ------------------------------------------------------------------------------
# Power assumed for the SRAM macros (estimates from abstract models)
# ------------------------------------------------------------------------------
[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeregfile_64x64  = 1.0

# ------------------------------------------------------------------------------
# Routing layers: signals on M1 to M7, M8 and M9 carry power only
# ------------------------------------------------------------------------------
[routing]
top_layer = "M7"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["gclk"]
modes          = ["func", "bist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["gclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port environment, every port and every mode
# ------------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Port budgets on gclk, functional and BIST modes
# ------------------------------------------------------------------------------
# Triangle link from setup, which abuts the block
[[timing.port]]
name      = ["tri_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Fine raster link
[[timing.port]]
name      = ["fr_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Depth feedback from the ROP, across the cluster
[[timing.port]]
name     = ["rop_*"]
modes    = ["func", "bist"]
input_ns = [0.0, 0.55]

# ------------------------------------------------------------------------------
# Port budgets on ring_clk, every mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Row segments leaving the fine raster link per gclk cycle in the workload run
# (FIGURE segments_per_cycle), from the first segment out to the last, with
# tri_valid and fr_ready held high, a coarse-Z store that culls nothing, and
# runs of back-to-back triangles of one segment each
[[goal]]
figure = "bench_segments_per_cycle"
min    = 0.99

# Cycles from the edge that accepts a triangle into an empty FIFO, with the
# whole block idle and fr_ready high, to the edge on which its first segment
# is valid at the output (FIGURE latency_cycles), worst over the runs that
# print it
[[goal]]
figure = "bench_max_latency_cycles"
max    = 13

# Die of the outline fixed at RTL freeze: a core of 241.650 x 120.960 um,
# twice as wide as tall, from the frozen netlist's cells and macros at the
# 52% starting utilization, with a 2.16 um margin on each side, gives a die
# of 245.970 x 125.280 um (30,815.1 um2)
[[goal]]
figure = "die_area_um2"
max    = 30816

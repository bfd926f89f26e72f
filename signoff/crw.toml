# ==============================================================================
# crw.toml : sign-off configuration of the coarse raster walker
# ==============================================================================

include = "signoff/crw.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Register file macros, simulated by the project's own models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = "tb/models/fakeregfile_64x64.v"

[[macro]]
name  = "fakeregfile_128x64"
model = "tb/models/fakeregfile_128x64.v"

# ------------------------------------------------------------------------------
# Modes: functional first as the main mode, then scan shift and memory BIST
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------------------
# Longest bound on a crossing, one gclk period
# ------------------------------------------------------------------------------
[timing]
max_delay_ns = 1.0

# ------------------------------------------------------------------------------
# Port budgets that the specification leaves to the constraints
# ------------------------------------------------------------------------------
# Reset from the cluster's synchronizer, 30% of the functional gclk period,
# since the reset fans out to registers across the block
[[timing.port]]
name     = ["grst_n"]
input_ns = [0.0, 0.3]

# Scan ports, 40% of their chain's clock period: 0.4 ns on gclk and 4 ns on
# ring_clk in func and bist, 4 ns on both in shift
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Functional links keep their budgets in shift mode
[[timing.port]]
name      = ["tri_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = ["fr_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name     = ["rop_*"]
modes    = ["shift"]
input_ns = [0.0, 0.55]

# ------------------------------------------------------------------------------
# Crossings between gclk and ring_clk
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_q*", "u_ring.release_ack_q*"]
reason = "The ring's configuration request and its acknowledge of the status release are single levels, each held until the gclk side answers, and cross into gclk through crw_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.done_q*", "u_ring.ack_q*", "u_ring.reload_q*", "u_ring.release_request_q*"]
reason = "BIST done, the acknowledge of a configuration transfer, the reload request after a gclk reset and the status release request are single levels, each held until the ring side answers, and cross into ring_clk through crw_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.busy_q*"]
reason = "BIST busy is a single level, high from a taken request until done rises, and crosses into ring_clk through crw_sync, whose stages a ring reset leaves as they are so that a march begun before the reset is still seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.transfer_data*"]
reason = "The configuration word is loaded only when a transfer starts and is held until the acknowledge returns. The gclk side captures it only at the rise of its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.pass_q*", "u_bist.fail_map_q*", "u_bist.cycles_q*"]
reason = "The BIST result is held stable while BIST done is high and until the ring side releases it. The ring copies it only after the synchronized done has been seen low and then read 1 at two ring edges in a row"

# ------------------------------------------------------------------------------
# Scan, inserted in the layout
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the plain flops at the start of the floorplan step, before the core is sized, and the 16 chains are stitched by location after global placement, so the synthesized netlist has neither the scan multiplexers nor the chains, and scan_out is tied low there"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "crw_bist"
text   = ["default: begin"]
reason = "the state register is only ever assigned its named codes, so the default arm never runs"

[[coverage.exclude]]
module = "crw_bist"
text   = ["end else if (active_q && (count_q != 16'hFFFF)) begin"]
reason = "the count restarts at each march of 2,560 cycles and its clock gate stops it otherwise, so it never reaches 0xFFFF outside scan shift"

[[coverage.exclude]]
module = "crw_ring"
text   = ["end else if (ring_shift) begin"]
reason = "the clock gate passes an edge only with ring_shift, ring_capture or the ring reset, except under scan_en, which is 0 outside scan shift"

# ------------------------------------------------------------------------------
# Layout rules of the kit that the sign-off deck leaves to the project
# ------------------------------------------------------------------------------
# Every via cut inside its two metals, and enclosed by its lower metal on two
# opposite sides, over the whole die, short edges included
[decks]
own = ["signoff/crw_vias.drc"]

# ------------------------------------------------------------------------------
# Faults that a test must catch
# ------------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/fault_test_valid_reset.patch"
fails = "bench"

[[fault]]
name  = "via_outside_metal"
build = "python3 tests/cases/fault_via_outside_metal.py"
fails = "drc"

# ------------------------------------------------------------------------------
# Results of the flow
# ------------------------------------------------------------------------------
[files]
synth = "build/orfs/results/asap7/crw/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/crw/base/6_final.odb"
gds   = "build/orfs/results/asap7/crw/base/6_final.gds"

# crw: coarse raster tile walker

`crw` is the coarse raster stage of one raster engine of a desktop GPU. It
takes one triangle per transfer from setup over a 448-bit valid/ready link,
walks the tile rows that its engine owns, tests 16 tiles of a row per clock
against the three edge equations and a 4,096-tile coarse-Z store, and sends
each surviving 16-tile row segment to the fine raster over a 96-bit link.
The ROP writes depth bounds back over a 48-bit port. It is one flat ASAP7
block at 1.0 GHz with 23 register-file macros (a 64-entry triangle FIFO in
seven 64x64 macros and sixteen 128x64 coarse-Z banks), March C- memory
BIST, full scan in 16 chains, and a configuration ring on its own 100 MHz
clock. One GDS serves all eight engines.

![Routed layout of run R7](runs/layout.png)

The picture shows the GDS of run R7, M2 blue, M3 green, M4 yellow and M5
red. The register files are the dark columns along the north and south
edges, each under its six M5 supply pairs, and the keep-out is the dark
square west of centre. The placement picture of run R2 is
`runs/placement.png`.

**Status: signed off (SIGNOFF PASS, run R7).** RTL freeze is declared (crw
Specification, section 1.1), and the outline is fixed at a core of 241.650
x 120.960 um and a die of 245.970 x 125.280 um (section 7.1). Run R7 took
the frozen RTL to GDS in a clean clone with `make signoff`, in one run
without a stop. Its `signoff run` passed every check, in all three modes
at SS and FF, but for two pending rows that no longer covered a failure,
since R7 met the slew limit and the static IR drop that R5 had missed. The
rows were then removed, and `signoff/pending` is empty. `signoff run
--record` on the same results then gave SIGNOFF PASS (28 passed, 6 not
applicable) and wrote `runs/signoff.csv`. `make signoff` in the same clone
at commit fc1f5f8 then gave SIGNOFF PASS with the record compared (29
passed) and passed every check of the project's own on the final results
of R7, 0 of 12 steps failing. `signoff run --release`, which fails on any
open item, also gave SIGNOFF PASS on R7. The implementation figures come
from the run records in `runs/`, and the bench, coverage and mutant
figures from sign-off's run on R7.

## Targets and results

The targets are the specification's. "Run" names the bench run or the
implementation run record in `runs/` that gave the figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `gclk` | 1.0 GHz | met in every mode at SS and FF | R7 |
| Setup and hold in func, shift, bist at SS and FF | 0 ps | setup +5.9 ps (func at SS), hold +15.1 ps (FF) | R7 |
| Clock slew, port register skew | 60 ps, 5% of the period (50 ps) | 50.8 ps, 30.5 ps | R7 |
| Slew | 320 ps | 0 pins over, worst 298.9 ps at SS | R7 |
| Static IR drop | at most 2% per rail | 0.94% VDD, 0.73% VSS | R7 |
| DRC and LVS | clean | 0 markers judged, pass | R7 |
| Cells | about 50,000 (ceiling 100,000) | 71,434 synthesized, 66,735 logic cells (size check passes at 1.5 times the plan) | R7 |
| Latency, empty FIFO to first segment | at most 13 cycles | 10 cycles | `test=latency` |
| Throughput | at least 0.99 segments per cycle | 1.000 over 4,027 segments | `test=workload` |
| Starting utilization | 52% | 51.9% at floorplan, 55.8% routed | R7 |
| Core outline | about twice as wide as tall | core 241.650 x 120.960 um, die 245.970 x 125.280 um, die_area_um2 30,815 | R7 |
| SLVT share | at most 35% of cells | 22.7% of 78,217 cells in the final database | R7, `make check-vt` |
| Scan | 16 chains of at most 600 flops, verified by shift simulation | 15 chains of 457 or 458 on `gclk`, 1 of 161 on `ring_clk`; shift simulation of the final netlist passes | R7, `make check-scan` |
| BIST, March C- over 23 macros | under 20,000 cycles at 1.0 GHz, pass/fail over the ring | 2,560 march cycles, 2,712 from request to `tri_ready`; pass, and the planted fault's fail map, on the final netlist | `test=bist`, R7, `make check-bist` |
| No control output unknown after reset | none | none on the RTL and the final netlist | R7, `make check-xprop` |
| Power | none given | 190.0 mW at 1.0 GHz, about 158 mW of it in the register files | R7 |
| Bench coverage | 90% of lines and branches | 100% of lines and branches, 5 points excluded with reasons | R7 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 17 of 20 | R7 |

The netlist checks of R7 (scan, BIST, four-state, Vt, floorplan) are
those of `make signoff` on the final results. Sign-off itself judges the
clock skew and insertion delay at the port registers (the clocks check,
passed), so the project keeps no check of its own for them.

## Open items

- The ECO stage (`make eco`, `flow/eco.tcl`) has not yet given a routed
  database. Its trial on R5 with the final parasitics read (run R8) fell
  from 319 markers after the first routing pass to 179 in the third, and
  was stopped for memory. R7 needed no ECO, so `make signoff` signs off
  the base variant.
- The rtl check of R7 compared 454 of 25,026 points over random cycles
  only, those fed by 167 registers that synthesis removed. They were low
  bits of edge, corner, intercept and depth values, each constant or read
  by no output. The span solver no longer holds them, and
  `signoff/crw.toml` lists no retimed register, so the next full run
  judges the change.
- The netlist is 1.43 times the planned 50,000 cells, mostly in the span
  solver (run R2, and the crw Specification, section 3.1).
- A ring reset clears the ring's record of an outstanding BIST run. A BIST
  update made after a ring reset, while a march started before it is
  still running, can therefore still reach `gclk` after that march ends
  and start a second run. The specification does not cover a ring reset
  during BIST, and no bench run makes one.
- The flow places filler cells but runs no metal density fill. Sign-off's
  DRC judged no rule that a stock block passes, and left 66,298 markers in
  19 rules that stock blocks break too (run R7). Most are via rules of the
  grid, which the denser M7 and M8 straps of R7 multiplied. The deck ran
  on 65 of the die's 325 windows.
- Setup slack (+5.9 ps) and hold slack (+15.1 ps) pass with little margin,
  and clock slew (50.8 ps against 60 ps) rose from R5's 37.6 ps. Its worst
  pin hangs on a tree net of 13 loads over 45 x 20 um that the tree
  builder left without a leaf buffer (run R7).
- Five mutants survive without a port-visible difference. The crw
  Verification Plan, section 5, gives the reason for each.

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the machine's sign-off command, which judges every result
  (configuration in `signoff/crw.toml`, with the specification's limits in
  `signoff/crw.limits.toml`)
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD
  and Yosys
- Verilator and Icarus Verilog
- Python 3, standard library only, for the reference model
- KLayout's Python module (`$PYTHON_EXE`), for the routed layout picture

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/crw.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then checks a legalized copy of
the placement against the floorplan and scan targets, shows that check
failing on a deliberately broken copy, and runs `signoff run --early` on it.

The full run from a clean checkout, about three hours on 8 threads:

    make signoff

It builds the flow to GDS, runs `signoff run signoff/crw.toml` in full,
then writes the hand-off views and the clock report, and runs the
project's own checks on the views, the final database and the netlist,
each with the self-test that shows it failing on a broken copy. It prints
one line a step, and its summary is in `build/signoff-checks/summary.txt`.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages, saved under `build/orfs` |
| `make cts`, `make grt`, `make route`, `make final` | Later stages, to the GDS |
| `make eco` | ECO variant on the routed database (no trial has routed clean yet, runs R6 and R8) |
| `make check-floorplan` | Utilization, keep-out, pins, macros, region density, supplies, routing layers and scan chains |
| `make check-vt` | SLVT share of the cells |
| `make check-xprop`, `check-scan`, `check-bist` | Netlist checks, each with a `-selftest` target (crw Verification Plan, section 6) |
| `make views` | Hand-off views of the signed-off final database in `build/views`: GDS, LEF abstract, Liberty at SS and FF, netlists with and without physical-only cells, SPEF at SS and FF, and SDC for func, shift and bist |
| `make views-check`, `views-check-selftest` | The views against the RTL ports, the die and the block's own port timing, and the check failing on broken copies |
| `make report-clocks` | Insertion delay, spread and slew of `gclk` and `ring_clk` in each mode at SS and FF, in `build/clocks` |
| `make report-place`, `make image-layout` | Slack by unit and the placement picture, the routed layout picture |
| `model/gen_cases.py` | Regenerates the bench's inputs and expected results in `tests/cases` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Top-level bench and the register-file models |
| `model/` | Reference model and case generator |
| `tests/cases/` | Generated bench inputs and expected results |
| `constraints/` | SDC for the func, shift and bist modes |
| `flow/` | Flow settings and scripts |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, design review, test plan, BIST and scan protocol note, integration note |
| `runs/` | Run table, run records, sign-off figures and the layout pictures |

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

![Routed layout of run R11](runs/layout.png)

The picture shows the GDS of run R11, M2 blue, M3 green, M4 yellow and M5
red. The register files are the dark columns along the north and south
edges, each under its M5 supply straps, and the keep-out is the dark
square west of centre. The placement picture of run R2 is
`runs/placement.png`.

**Status: signed off, release 1.0 (SIGNOFF PASS, run R11).** RTL freeze
is declared (crw Specification, section 1.1), and the outline is fixed at
a core of 241.650 x 120.960 um and a die of 245.970 x 125.280 um (section
7.1). Four RTL changes followed the freeze, each with its review finding
(crw Design Review, R3-1 to R3-4). Run R11 took commit ef371c5 from a
clean clone to GDS with `make signoff`: sign-off passed every check in all
three modes at SS and FF, `signoff run --release` passed on the same
results, and every project check passed with its self-test. That commit
is release 1.0. The implementation figures come from the run records in
`runs/`, and the bench, coverage and mutant figures from sign-off's run
on R11.

## Targets and results

The targets are the specification's. "Run" names the bench run or the
implementation run record in `runs/` that gave the figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `gclk` | 1.0 GHz | met in every mode at SS and FF | R11 |
| Setup and hold in func, shift, bist at SS and FF | 0 ps | setup +11.2 ps (func and bist at SS), hold +15.4 ps (FF) | R11 |
| Clock slew, port register skew | 60 ps, 5% of the period (50 ps) | 29.8 ps, 21.7 ps | R11 |
| Slew | 320 ps | none over, worst 276.5 ps at SS and 256.0 ps at FF | R11 |
| Static IR drop | at most 2% per rail | 1.03% VDD, 0.79% VSS (estimate) | R11 |
| DRC and LVS | clean | 0 markers judged, pass | R11 |
| Cells | about 50,000 (ceiling 100,000) | 71,379 synthesized, 66,799 logic cells (size check passes at 1.5 times the plan) | R11 |
| Latency, empty FIFO to first segment | at most 13 cycles | 10 cycles | `test=latency` |
| Throughput | at least 0.99 segments per cycle | 1.000 over 4,027 segments | `test=workload` |
| Starting utilization | 52% | 53% at floorplan, 56.1% routed | R11 |
| Core outline, die area | about twice as wide as tall, die at most 30,816 um2 | core 241.650 x 120.960 um, die 245.970 x 125.280 um, 30,815 um2 | R11 |
| SLVT share | at most 35% of cells | 21.0% of 79,251 cells in the final database | R11, `make check-vt` |
| Scan | 16 chains of at most 600 flops, verified by shift simulation | 14 chains of 460 and 1 of 461 on `gclk`, 1 of 163 on `ring_clk`; shift simulation of the final netlist passes | R11, `make check-scan` |
| BIST, March C- over 23 macros | under 20,000 cycles at 1.0 GHz, pass/fail over the ring | 2,560 march cycles; pass, and the planted fault's fail map, on the final netlist, also across a ring reset | `test=bist`, R11, `make check-bist` |
| No control output unknown after reset | none | none on the RTL and the final netlist | R11, `make check-xprop` |
| Power | none given | 190.2 mW at 1.0 GHz, 157.8 mW of it in the register files (estimate) | R11 |
| Bench coverage | 90% of lines and branches | 100% of lines, 99.7% of branches, points excluded with reasons | R11 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 17 of 20 | R11 |
| rtl check | every point proved | 7,768 of 7,768 register next states, 99 of 99 outputs | R11 |

Figures marked as estimates rest on the register files' abstract models,
which have a typical view only (crw Specification, section 8). The
netlist checks of R11 (scan, BIST, four-state, Vt, floorplan) and the
checks of the hand-off views are those of `make signoff` on the final
results. Sign-off judges the clock skew and insertion delay at the port
registers (the clocks check, passed), and `make report-clocks` gives them
by clock, mode and corner (run record R11).

The planned size was corrected to the measured one. The plan gave 48,800
cells, and the first synthesis gave 55,941 (run R1) with `TILES` at 16.
The netlist of R11 holds 71,379, 1.46 times the plan, and the crw
Specification, section 3.1, gives the cause of each unit's growth. No
function was added or cut to move the count, and area recovery is later
work.

## Hand-off views

`make views` writes the views for chip integration from the final
database into `build/views`: the GDS, a LEF abstract, Liberty models of
the func mode at SS and FF, the scan-inserted netlist with and without
physical-only cells, the SPEF at SS and FF, and the SDC of func, shift and
bist. `make views-check` holds them against the RTL ports, the die and the
block's own port timing, and `make signoff` builds and checks them. The
crw Integration Note describes the block as an instance and the views,
and the crw BIST and Scan Protocol gives the ring, BIST and scan
sequences. None of the views is committed.

## Release

Release 1.0 is made from commit ef371c5. Run R11, `make signoff` in a
clean clone of that commit, gave SIGNOFF PASS and built the hand-off views,
every project check passed with its self-test, and `signoff run
--release` passed on the same results (`runs/r11_release.rst`). The crw
Specification, section 1.1, holds the release table. CI (`.ci/run`)
passed at commit ef371c5 in 27 minutes, beside run R11 on the same
machine. The commits after ef371c5 change only run records, the notes in
`doc/` and this file.

## Open items

- The cause of GRT-0228 inside the global router was not traced. The
  flow's global route step runs the main repairs before the block is
  routed globally, and a slew repair and a timing repair after it, which
  ran without a stop in run R11 (run records R9 and R11).
- The ECO stage (`make eco`, `flow/eco.tcl`) has not yet given a routed
  database. Its trial on R5 (run R8) fell from 319 markers after the first
  routing pass to 179 in the third, and was stopped for memory.
- The Liberty models of the views keep nominal input setup and hold, up to
  33.1 ps optimistic at SS and 20.2 ps at FF against the block's derated
  timing, at the setup of `fr_ready` (run R11, crw Integration Note,
  section 10). The netlist without physical-only cells leaves the tie
  cells' nets undriven, as the hand-off asks.
- The flow places filler cells but runs no metal density fill. Sign-off's
  DRC judged no rule that a stock block passes, and left 37,864 markers in
  19 rules that stock blocks break too (run R11, against 66,298 in R7). The
  deck ran on 65 of the die's 325 windows.
- Sign-off's power check puts about 7 mW on each register file, the Liberty
  power plus the specification's assumed macro power, against the 1.0 to
  1.5 mW of the plan. The grid was sized for sign-off's figure.
- A BIST update in the first three ring cycles after `tri_ready` rises at
  the end of a run may join that run or start a new one (crw Interface
  Specification, section 7.4), and no bench case makes one.
- In the second run of `test=bist` a planted fault holds the `nocull` bit
  of FIFO macro 6 at 1, so that run's check that depth writes are dropped
  during BIST can never see a culled tile (crw Verification Plan, section
  4).
- Five mutants survive. Four have no port-visible difference, and one,
  in the wrapper of bank 13, needs a planted fault in that bank, which the
  bench lacks (crw Verification Plan, section 5).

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

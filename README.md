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

**Status: release 1.0 signed off (SIGNOFF PASS, run R11); release 1.1
signed off (SIGNOFF PASS for `crw` and `crw-eco`, run R16).** RTL freeze
is declared (crw Specification, section 1.1), and the outline is fixed at a core of 241.650 x 120.960 um and a die of 245.970 x
125.280 um (section 7.1). Run R11 took commit ef371c5 from a clean clone to
GDS with `make signoff`: sign-off passed every check in all three modes at
SS and FF, `signoff run --release` passed on the same results, and every
project check passed with its self-test. That commit is release 1.0.

Release 1.1 keeps the 1.0 design as it is and adds three things: hand-off
views with the block's derates in every Liberty arc and no undriven net in
the logical netlist, a bench without the three gaps of 1.0, and the
`cull_off` configuration bit (ring update bit 20, status bit 61), which
turns coarse-Z culling off. The bit is a functional ECO on the routed
database of 1.0 (crw ECO Plan): the RTL, model and bench changes are
patches in `eco/` that the build applies to a copy, and
`flow/eco_patch.tcl` builds the synthesized cones of the changed registers
into a copy of the 1.0 database. Its own sign-off configuration,
`signoff/crw_eco.toml` (name `crw-eco`), includes the same locked limits
and adds a frozen table and ECO size goals. The detailed router, started
on the routed database, rewrites nets that the ECO did not touch, among
them every clock trunk, and on the root net `gclk` it dropped the
segments that join the port (run R12). The ECO's route therefore gives
`gclk` back the base's wiring, spliced from the base's DEF
(`eco/restore_nets.txt`), before the fill and the final stage. Run R15
signed the ECO off so on everything but the record, whose figures it then
wrote, and run R16, `make signoff` of commit e8b4087 from a clean
clone, gave SIGNOFF PASS for both levels with every project check passing
on both. That commit is release 1.1 (run record R16).

## Targets and results

The targets are the specification's. The base column is release 1.0 (run
R11), and the ECO column release 1.1, the `cull_off` ECO on the base's
routed database (runs R15 and R16, with the same figures). Bench figures
come from sign-off's run of each level.

| Target | Limit | Base, release 1.0 (R11) | ECO, release 1.1 (R15, R16) |
|---|---|---|---|
| Clock `gclk` | 1.0 GHz | met in every mode at SS and FF | met in every mode at SS and FF |
| Setup and hold in func, shift, bist at SS and FF | 0 ps | setup +11.2 ps (func and bist at SS), hold +15.4 ps (FF) | setup +11.7 ps (func and bist at SS), hold +15.4 ps (FF) |
| Clock slew, port register skew | 60 ps, 5% of the period (50 ps) | 29.8 ps, 21.7 ps | clocks check passed |
| Slew | 320 ps | none over, worst 276.5 ps at SS and 256.0 ps at FF | electrical check passed |
| Static IR drop | at most 2% per rail | 1.03% VDD, 0.79% VSS (estimate) | 1.03% (estimate) |
| DRC and LVS | clean | 0 markers judged, pass | 0 markers judged, pass |
| Cells | about 50,000 (ceiling 100,000) | 71,379 synthesized, 66,799 logic cells (size check passes at 1.5 times the plan) | 70,537 synthesized, 65,956 logic; 30 added (at most 69), 4 removed (at most 29), 0 moved, 222 nets routed again (at most 312) |
| Latency, empty FIFO to first segment | at most 13 cycles | 10 cycles (`test=latency`) | 10 cycles |
| Throughput | at least 0.99 segments per cycle | 1.000 over 4,027 segments (`test=workload`) | 1.000 |
| Starting utilization | 52% | 53% at floorplan, 56.1% routed | 56.1% routed |
| Core outline, die area | about twice as wide as tall, die at most 30,816 um2 | core 241.650 x 120.960 um, die 245.970 x 125.280 um, 30,815 um2 | unchanged (frozen check) |
| SLVT share | at most 35% of cells | 21.0% of 79,251 cells (`make check-vt`) | 21.0% of 79,277 |
| Scan | 16 chains of at most 600 flops, verified by shift simulation | 14 chains of 460 and 1 of 461 on `gclk`, 1 of 163 on `ring_clk`; shift simulation passes (`make check-scan`) | 13 of 460 and 2 of 461, 1 of 165; shift simulation passes |
| BIST, March C- over 23 macros | under 20,000 cycles at 1.0 GHz, pass/fail over the ring | 2,560 march cycles; pass, and the planted fault's fail map, on the final netlist (`make check-bist`, fail map 0x001040 in R11) | 2,560; pass, and fail map 0x101040 |
| No control output unknown after reset | none | none on the RTL and the final netlist (`make check-xprop`) | none |
| Power | none given | 190.2 mW at 1.0 GHz, 157.8 mW of it in the register files (estimate) | 190.2 mW (estimate) |
| Bench coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 100% of lines and of branches |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 and 17 of 20 in R11; 29 and 17 with the bench of release 1.1 | 29 of 30, and 17 of 20 |
| rtl check | every point proved | 7,768 of 7,768 register next states, 99 of 99 outputs | rtl check passed |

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

`make signoff` writes the views for chip integration from the final
database of each level: release 1.1, the ECO's database, into
`build/views`, and release 1.0, the base's, into `build/views-1.0`. Each
holds the GDS, a LEF abstract, Liberty models of the func mode at SS and
FF, the scan-inserted netlist with and without physical-only cells, the
SPEF at SS and FF, and the SDC of func, shift and bist. From release 1.1
the Liberty models carry the block's own derates in every arc (setup and
latest clock-to-output at the late derate at SS, hold and earliest
clock-to-output at the early derate at FF), so the chip must put no derate
of its own on them, and the netlist without physical-only cells keeps the
tie cells. `make views-check` holds the views against the RTL ports, the
die and the block's derated port timing within 2 ps, and fails on an
undriven net that a cell reads in either netlist. On R11's database the
release 1.0 models were 33.1 ps optimistic at SS and 24.4 ps at FF, and
`crw.v` had 827 undriven tie nets. The 1.1 scripts on the same database
came within 0.0005 ps, with no undriven net. The crw Integration Note
describes the block as an instance and the views, and the crw BIST and
Scan Protocol gives the ring, BIST and scan sequences. None of the views
is committed.

## Release

The crw Specification, section 1.1, holds the release table.

| Release | Content | Commit | Run |
|---|---|---|---|
| 1.0 | The block as frozen | ef371c5 | R11, `make signoff` from a clean clone: SIGNOFF PASS, `signoff run --release` passed, every project check passed |
| 1.1 | 1.0 unchanged, corrected views and bench, `cull_off` as an ECO | e8b4087 | R16, `make signoff` of both levels from a clean clone: SIGNOFF PASS for `crw` and `crw-eco`, `signoff run --release` passed for both, every project check passed on both |

CI (`.ci/run`, empty HOME, clean clone) passed at commit 0c97114 in 16
minutes, beside `signoff run --release` of R16's results, and at commit
9268426 in 11 minutes. The commits after 0c97114 change only this file
and the run record R16.

## Open items

- The ECO's detailed route rewrites all 75 nets with the clock tree's
  non-default rule, though the ECO touches none (runs R12 and R15): 222
  nets count as routed again, against 67 that the ECO touched. Only
  `gclk` lost a connection, and it takes back the base's wiring; the
  other trunks keep the router's new wiring, which sign-off passed. A
  route that held every other net as special wiring kept the trunks but
  left shorts at the new flops' pins and corner spacing faults that the
  router does not check against held shapes, and did not converge (runs
  R13 and R14). The ECO stage does not check the restored `gclk` wiring
  against the new route itself; sign-off's routing, DRC and LVS checks do.
- The ECO's detailed route stopped on DRT-1231 twice on R11's database, at
  scan enable pins of nets that the ECO did not touch
  (`u_span.g_edge_load[0].a_q[4]/SE` and `u_span.g_slot[0].corner_min[52]/SE`),
  5 to 6 um outside the extent of the span solver's nets that it routes
  again, and with fill present or not. The route now starts with the nets
  of those pins unrouted too (`eco/route_nets.txt`), and unroutes the net
  of any further such pin and runs again, but why the router finds no
  access point there is not traced further (run record R12). R15 and R16
  routed with no stop.
- The ECO copies 25 gates where the patched netlist's logic differs in
  structure from R11's, 9 of them for the load enable of `load_nocull`,
  which connects them to the span solver's slot state nets. The
  transplant matches gates by structure only.
- The cause of GRT-0228 inside the global router was not traced. The
  flow's global route step runs the main repairs before the block is
  routed globally, and a slew repair and a timing repair after it, which
  ran without a stop in run R11 (run records R9 and R11).
- The Liberty models take setup and hold with an ideal input transition,
  so delay that a slow chip driver adds inside the block is not in them,
  and their clock tree arcs carry the block's derates too (crw
  Integration Note, section 10).
- The flow places filler cells but runs no metal density fill. Sign-off's
  DRC judged no rule that a stock block passes, and left 37,864 markers in
  19 rules that stock blocks break too (run R11, against 66,298 in R7). The
  deck ran on 65 of the die's 325 windows.
- Sign-off's power check puts about 7 mW on each register file, the Liberty
  power plus the specification's assumed macro power, against the 1.0 to
  1.5 mW of the plan. The grid was sized for sign-off's figure.
- Four mutants of the RTL survive, none with a port-visible difference
  (crw Verification Plan, section 5). In the ECO's bench a change of
  `cull_off` taken at the lanes is seen only on triangles of several
  segments, and no case writes a captured status word back, which turns
  culling off after a BIST run (crw Design Review, E-13; crw Verification
  Plan, section 7.3).
- Two sentences of the crw Interface Specification, section 7.4, are wider
  than the RTL: an update late in a long `gclk` reset goes out after the
  reload, and a withdrawn transfer taken just before a ring reset meets
  the rule that `tri_ready` waits for `configured`. The same section says
  the BIST busy level falls at the edge at which `tri_ready` rises, and in
  the RTL it falls one edge earlier. No case tests these.
- CI took 28 to 30 minutes on the machine of runs R11 to R14, over the 20
  aimed at, 26 of them in the flow to global placement, which is frozen.
  On the machine of runs R15 and R16 it took 11 minutes (commit 9268426,
  beside R15's base flow) and 16 (commit 0c97114, beside a sign-off run). CI runs the bench, mutant and ECO checks beside
  the flow and the floorplan check beside the early sign-off, and cuts no
  check.

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the machine's sign-off command, which judges every result
  (configurations in `signoff/crw.toml` and `signoff/crw_eco.toml`, with
  the specification's limits in `signoff/crw.limits.toml`)
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD
  and Yosys
- Verilator and Icarus Verilog
- Python 3, standard library only, for the reference model and the ECO's
  cone extraction
- GNU patch and diff, for the ECO's patched copy
- KLayout's Python module (`$PYTHON_EXE`), for the routed layout picture

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/crw.toml --only lock,design,bench,coverage,mutants`
and `signoff run signoff/crw_eco.toml --only lock,design,bench` on the
patched copy beside the flow through global placement, then checks a
legalized copy of the placement against the floorplan and scan targets,
shows that check failing on a deliberately broken copy, and runs `signoff
run --early` on it, the last two side by side. It took 11 minutes at
commit 9268426, beside another run's flow; on the machine of runs R11 to
R14 it took 28 to 30.

The full run from a clean checkout, with 8 threads:

    make signoff

It builds the base to its routed database with the ECO's synthesis beside
it, then the ECO on the base's routed database beside the base's final
stage, so that the two detailed routers never run at once, and then the
sign-off of both levels side by side. The ECO's detailed route (27 GB at
its peak) does not run beside a sign-off: on this 47 GB machine the two
together were killed for want of memory (run R15). For each level it runs
`signoff run` in full (`signoff/crw.toml`, `signoff/crw_eco.toml`), writes
the hand-off views and the clock report, and runs the project's own checks
on the views, the final database and the netlist, each with the self-test
that shows it failing on a broken copy. It prints one line a step and
level, and its summary is in `build/signoff-summary.txt`.

Run R16, both levels from a clean clone, took 2 h 20 min: 86 min to the
base's routed database (46 of them in detailed routing), 30 min for the
ECO's edits and route beside the base's final stage, 7 min for the ECO's
final stage and 18 min for the sign-off of both levels side by side. R11,
the base alone, took 4 h 43 min from a clean clone on a slower machine of
the same kind (its detailed route took 113 min), and a clean-checkout
`make signoff` of a3b7293 took 4 h 0 min there with R11's figures. Plan
for either, by the machine.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages of the base, saved under `build/orfs` |
| `make cts`, `make grt`, `make route`, `make final` | Later stages, to the GDS |
| `make eco-source` | The patched copy of the sources in `build/eco/src`, from the patches in `eco/` |
| `make eco` | The ECO: synthesis of the patched RTL, its cones in a copy of the base's routed database, route of the touched nets, final stage and GDS, in the variant `eco` |
| `make signoff-base`, `make signoff-eco` | Sign-off and own checks of one level, on results that exist |
| `make check-floorplan` | Utilization, keep-out, pins, macros, region density, supplies, routing layers and scan chains |
| `make check-vt` | SLVT share of the cells |
| `make check-xprop`, `check-scan`, `check-bist` | Netlist checks, each with a `-selftest` target (crw Verification Plan, section 6) |
| `make views` | Hand-off views of a final database (`VIEWS_RESULTS`, default the base) in `VIEWS` (default `build/views`) |
| `make views-check`, `views-check-selftest` | The views against the RTL ports, the die and the block's derated port timing, and the check failing on broken copies |
| `make report-clocks` | Insertion delay, spread and slew of `gclk` and `ring_clk` in each mode at SS and FF, in `build/clocks` |
| `make report-place`, `make image-layout` | Slack by unit and the placement picture, the routed layout picture |
| `model/gen_cases.py` | Regenerates the bench's inputs and expected results in `tests/cases` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, as frozen for release 1.0 |
| `eco/` | The `cull_off` ECO: patches of the RTL and of the model, bench and cases, and its register table |
| `tb/` | Top-level bench and the register-file models |
| `model/` | Reference model and case generator |
| `tests/cases/` | Generated bench inputs and expected results |
| `constraints/` | SDC for the func, shift and bist modes |
| `flow/` | Flow settings and scripts |
| `signoff/` | Sign-off configurations of the base and the ECO, and the specification's limits |
| `doc/` | Specification, interface, ECO plan, design review, test plan, BIST and scan protocol note, integration note |
| `runs/` | Run table, run records, sign-off figures and the layout pictures |

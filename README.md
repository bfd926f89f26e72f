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

![Routed layout of run R20](runs/layout.png)

The picture shows the GDS of run R20, M2 blue, M3 green, M4 yellow and M5
red. The register files are the dark columns along the north and south
edges, each under its M5 supply straps, and the keep-out is the dark
square west of centre. The placement picture of run R2 is
`runs/placement.png`.

**Status: release 1.3 signed off (SIGNOFF PASS, runs R20 and R21).** The
outline is fixed at a core of 241.650 x 120.960 um and a die of 245.970 x
125.280 um (crw Specification, section 7.1).

Release 1.3 corrects the GDS of release 1.2 (runs R18 and R19), which has
four V7 arrays of the power grid whose cuts reach 4 nm past the M8 strap
over them, above banks 8, 11, 12 and 15 (V7.AUX.1). Sign-off's DRC judges
a sample of the die's windows only, and it passed R19. The grid script
now removes any grid via whose cuts leave its own metal, and sign-off runs
the project's via rules over the whole die (crw Verification Plan, section
8). The RTL, the netlist and every figure are those of release 1.2. Run
R20, `make signoff` in the working checkout, gave SIGNOFF PASS with every
project check passing, and `signoff run --release` passed on its results.
Run R21, `make signoff` of commit a5153d4 from a clean clone, gave SIGNOFF
PASS with every project check passing and R20's DEF and netlist, and
`signoff run --release` passed on its results. That commit is release 1.3.

Release 1.2 builds the block from one RTL again, by a full run. That RTL
holds the `cull_off` configuration bit (ring update bit 20, status bit 61),
which turns coarse-Z culling off and which release 1.1 added as an ECO, and
mends two faults of the configuration ring. An update made during a `gclk`
reset now reaches the post-reset clear and the triangles after it, and a
ring reset near the end of a BIST run no longer loses the run's report
(crw Interface Specification, section 7.4). The constraints also derate
the register files' setup and hold requirements by 10%, as their delays.
Run R18, `make signoff` of commit e78ecc2 from a clean clone, passed
every sign-off check but the record of its figures, and every project
check. Its figures were then recorded, and at commit a65636d `signoff run
--release` on its results gave SIGNOFF PASS. Run R19, `make signoff` of
a65636d from a clean clone, gave SIGNOFF PASS with every project check
passing and repeated R18's figures, netlist and DEF, and `signoff run
--release` passed on its results. That commit is release 1.2.

Releases 1.0 (run R11), 1.1 (run R16) and 1.2 (run R19) were signed off before. The ECO
of release 1.1, its patches in `eco/`, its scripts `flow/eco_*`, its
sign-off configuration `eco/crw_eco.toml` and the splice test in
`tests/eco_splice` stay in the tree, outside the build and CI. They run at
commit e8b4087, release 1.1, where the Makefile builds them (crw ECO Plan).

## Targets and results

The targets are the specification's. The results are those of release
1.3, run R21, and the bench figures come from its sign-off run. They equal
those of release 1.2 (run R18) but for the project's via rules. The
figures of releases 1.0 and 1.1 are in run records R11 and R16.

| Target | Limit | Release 1.3 (R21) |
|---|---|---|
| Clock `gclk` | 1.0 GHz | met in every mode at SS and FF |
| Setup and hold in func, shift, bist at SS and FF | 0 ps | setup +10.8 ps (func and bist at SS), hold +9.2 ps (FF); register file inputs held to 55 ps setup and hold |
| Clock slew, port register skew | 60 ps, 5% of the period (50 ps) | 27.5 ps, 43.3 ps |
| Slew | 320 ps | none over, worst 294.9 ps at SS and 302.4 ps at FF |
| Static IR drop | at most 2% per rail | 1.03% VDD, 0.92% VSS (estimate) |
| DRC and LVS | clean | 0 markers judged, pass; the project's via rules over the whole die, 0 markers |
| Cells | about 50,000 (ceiling 100,000) | 71,477 synthesized, 66,894 logic cells (the size check allows 1.5 times the ceiling) |
| Latency, empty FIFO to first segment | at most 13 cycles | 10 cycles (`test=latency`), see the open items |
| Throughput | at least 0.99 segments per cycle | 1.000 over 4,027 segments (`test=workload`) |
| Starting utilization | 52% | 52.7% at global placement (CI), 56.3% routed |
| Core outline, die area | about twice as wide as tall, die at most 30,816 um2 | core 241.650 x 120.960 um, die 245.970 x 125.280 um, 30,815 um2 |
| SLVT share | at most 35% of cells | 20.6% of 79,977 cells (`make check-vt`) |
| Scan | 16 chains of at most 600 flops, verified by shift simulation | 12 chains of 460 and 3 of 461 on `gclk`, 1 of 165 on `ring_clk`; shift simulation passes (`make check-scan`) |
| BIST, March C- over 23 macros | under 20,000 cycles at 1.0 GHz, pass/fail over the ring | 2,560 march cycles; pass, and the planted fault's fail map 0x101040, on the final netlist (`make check-bist`) |
| No control output unknown after reset | none | none on the RTL and the final netlist (`make check-xprop`) |
| Power | none given | 190.2 mW at 1.0 GHz, 157.8 mW of it in the register files (estimate) |
| Bench coverage | 90% of lines and branches | 100% of lines and of branches |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 16 of 20 in control |
| rtl check | every point proved | 7,771 of 7,771 register next states, 99 of 99 outputs |

Figures marked as estimates rest on the register files' abstract models,
which have a typical view only (crw Specification, section 8). The
netlist checks (scan, BIST, four-state, Vt, floorplan) and the checks of
the hand-off views are those of `make signoff` on the final results.
Sign-off judges the clock skew and insertion delay at the port registers
(the clocks check), and `make report-clocks` gives them by clock, mode and
corner.

The planned size was corrected to the measured one. The plan gave 48,800
cells, and the first synthesis gave 55,941 (run R1) with 16 tiles a
segment. The crw Specification, section 3.1, gives the cause of each
unit's growth. No function was added or cut to move the count, and area
recovery is later work.

## Hand-off views

`make signoff` writes the views for chip integration from the final
database into `build/views`: the GDS, a LEF abstract, Liberty models of
the func mode at SS and FF, the scan-inserted netlist with and without
physical-only cells, the SPEF at SS and FF, and the SDC of func, shift and
bist. The Liberty models carry the block's own derates in every arc
(setup and latest clock-to-output at the late derate at SS, hold and
earliest clock-to-output at the early derate at FF), so the chip must put
no derate of its own on them. Each model is written in an OpenROAD
session with its corner alone. `make views-check` holds the views against
the RTL ports, the die and the block's derated port timing within 2 ps,
and fails on an undriven net that a cell reads in either netlist. The crw
Integration Note describes the block as an instance and the views, and
the crw BIST and Scan Protocol gives the ring, BIST and scan sequences.
None of the views is committed.

## Release

The crw Specification, section 1.1, holds the release table.

| Release | Content | Commit | Run |
|---|---|---|---|
| 1.0 | The block as frozen | ef371c5 | R11, `make signoff` from a clean clone: SIGNOFF PASS, `signoff run --release` passed, every project check passed |
| 1.1 | 1.0 unchanged, corrected views and bench, `cull_off` as an ECO | e8b4087 | R16, `make signoff` of both levels from a clean clone: SIGNOFF PASS for `crw` and `crw-eco`, `signoff run --release` passed for both, every project check passed on both |
| 1.2 | One RTL with `cull_off`, two ring faults mended, register file check derates | a65636d | R19, `make signoff` from a clean clone: SIGNOFF PASS, `signoff run --release` passed, every project check passed; the same figures as R18 on e78ecc2 |
| 1.3 | 1.2 with the grid vias whose cuts left their metal removed, and the project's via rules in sign-off | a5153d4 | R21, `make signoff` from a clean clone: SIGNOFF PASS, `signoff run --release` passed, every project check passed |

CI (`.ci/run`, empty HOME, clean clone) passed at commit 97262f7 in
10.4 minutes on the idle machine, and at a5153d4 in 14.0 minutes on 7
cores beside run R21. The commits after a5153d4 change only documents,
run records and this file.

## Open items

- A triangle's latency of 10 cycles holds when its first owned row gives
  a segment that is sent. Each owned row ahead of the first segment that
  gives none adds a cycle, and each segment dropped as empty adds one
  (crw Interface Specification, section 5.2), so a bounding box four or
  more owned rows looser than the triangle reaches the output after more
  than 13 cycles. The bench measures the latency with a triangle whose
  first owned row gives a segment.
- Five mutants of the RTL survive (crw Verification Plan, section 5). Four
  change nothing that a port can show. The fifth reloads the ring's
  transfer word at every `ring_clk` edge, and shows only with `gclk`
  slower than about a third of `ring_clk`, where no case runs.
- No case writes a captured status word back, which turns culling off
  after a BIST run (crw Design Review, E-13), and no case makes a ring
  reset after the `gclk` side has taken the reload word (crw Verification
  Plan, section 7.3). A change of `cull_off` taken at the lanes instead of
  at the load stage is seen only on triangles of several segments.
- ABC maps each module of the hierarchy on its own, and its result for
  the span solver moves with small changes to that module. One input port
  and an OR gate made its slowest paths 60 ps slower, and setup missed by
  56 ps after global routing (run R17). `cull_off` is therefore applied
  outside `crw_span`, which is the module of release 1.0. Any later
  change to `crw_span` needs its synthesized timing compared first.
- The cause of GRT-0228 inside the global router was not traced. The
  flow's global route step runs the main repairs before the block is
  routed globally, and a slew repair and a timing repair after it (run
  records R9 and R11).
- The Liberty models take setup and hold with an ideal input transition,
  so delay that a slow chip driver adds inside the block is not in them,
  and their clock tree arcs carry the block's derates too (crw
  Integration Note, section 10).
- Sign-off's DRC judges the kit's rules in a sample of the die's 10 um
  windows (65 of 325 in run R20), with a deck whose enclosure rules miss
  cuts short of enclosure at a line end (run record R20). The project's
  via rules cover the cuts over the whole die, and `--seed` draws other
  windows for the rest. No rule other than the via rules is judged over
  the whole die.
- The flow places filler cells but runs no metal density fill. Sign-off's
  DRC judged no rule that a stock block passes, and left 37,964 markers in
  rules that stock blocks break too (run R18).
- Sign-off's power check puts about 7 mW on each register file, the Liberty
  power plus the specification's assumed macro power, against the 1.0 to
  1.5 mW of the plan. The grid was sized for sign-off's figure.
- The ECO of release 1.1 left open points that its scripts still have:
  its detailed route rewrote every clock trunk and needed `gclk` restored
  from the base, and it stopped on DRT-1231 at pins of nets that it did
  not touch, whose cause was not traced (run records R12 to R16). Release
  1.2 does not use those scripts.

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the machine's sign-off command, which judges every result
  (configuration in `signoff/crw.toml`, with the specification's limits
  in `signoff/crw.limits.toml`). Its DRC runs the kit's rules on a sample
  of the die's windows, and runs the project's via rules
  (`signoff/crw_vias.drc`) as an own deck over the whole die.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD
  and Yosys
- Verilator and Icarus Verilog
- Python 3, standard library only, for the reference model, the case
  generator and the views check
- KLayout's Python module (`$PYTHON_EXE`), for the routed layout picture

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/crw.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then checks a legalized copy of
the placement against the floorplan and scan targets, shows that check
failing on a deliberately broken copy, and runs `signoff run --early` on
it, the last two side by side. It took 14.0 minutes at commit a5153d4, on
7 cores beside run R21.

The full run from a clean checkout, with 8 threads:

    make signoff

It builds the block to its final database, then runs `signoff run` in
full (`signoff/crw.toml`), writes the hand-off views and the clock report,
and runs the project's own checks on the views, the final database and
the netlist, each with the self-test that shows it failing on a broken
copy. It prints one line a step, and its summary is in
`build/signoff-summary.txt`. Run R19 took 1 h 29 min from a clean clone:
77 min to the GDS, 43 of them in detailed routing (27 GB at its peak),
and 12 min for the sign-off and checks. Run R21 took 2 h 4 min beside
other runs, 34 min of it for the sign-off and checks, which now plant two
faults and run the via rules over the whole die.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages, saved under `build/orfs` |
| `make cts`, `make grt`, `make route`, `make final` | Later stages, to the GDS |
| `make signoff-base` | Sign-off and own checks on results that exist |
| `make check-floorplan` | Utilization, keep-out, pins, macros, region density, supplies, grid vias, routing layers and scan chains |
| `make check-vt` | SLVT share of the cells |
| `make check-xprop`, `check-scan`, `check-bist` | Netlist checks, each with a `-selftest` target (crw Verification Plan, section 6) |
| `make views` | Hand-off views of a final database (`VIEWS_RESULTS`, default the flow's) in `VIEWS` (default `build/views`) |
| `make views-check`, `views-check-selftest` | The views against the RTL ports, the die and the block's derated port timing, and the check failing on broken copies |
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
| `eco/` | The `cull_off` ECO of release 1.1, outside the build: patches, register table, nets lists and its sign-off configuration |
| `doc/` | Specification, interface, ECO plan, design review, test plan, BIST and scan protocol note, integration note |
| `runs/` | Run table, run records, sign-off figures and the layout pictures |

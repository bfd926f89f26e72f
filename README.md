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

![Placement of run R2](runs/placement.png)

The picture shows run R2 after detailed placement: macros grey, flops
coloured by unit (span solver green, lanes blue, output yellow, FIFO
magenta, coarse-Z wrappers orange, input cyan, BIST red), other cells dark
grey, and the keep-out outlined in red.

**Status: not signed off.** The RTL, bench and placed database meet the
targets below that have been measured. The clock tree and global routing
are done (run R4), detailed routing, GDS and the full sign-off run have not
been completed yet, and RTL freeze has not been declared. The bench, coverage and mutant figures come from the `make ci`
run on a clean clone of commit 236625e, the implementation figures from the
runs in `runs/`, and the netlist checks from commit e360885.

## Targets and results

The targets are the specification's. "Run" names the bench run or the
implementation run record in `runs/` that gave the figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `gclk` | 1.0 GHz | met after placement at SS (-1.2 ps) | R2 |
| Placed slack at SS before routing | no worse than -50 ps | -1.2 ps WNS, -3.6 ps TNS | R2 |
| Setup and hold in func, shift, bist at SS and FF | 0 ps | sign-off not yet run; at global route setup -15.3 ps (16 endpoints), hold +19.1 ps in func and shift | R4 |
| Cells | about 50,000 (ceiling 100,000) | 55,941 flat (first synthesis), 71,675 hierarchical | R1, R2 |
| Latency, empty FIFO to first segment | at most 13 cycles | 10 cycles | `test=latency` |
| Throughput | at least 0.99 segments per cycle | 1.000 over 4,027 segments | `test=workload` |
| Starting utilization | 52% | 51.9% at floorplan, 52.6% after placement | R2 |
| Core outline | about twice as wide as tall | 241.650 x 120.960 um (trial) | R2 |
| SLVT share | at most 35% of cells | 23.9% of the 70,649 logic cells after placement | R2, `make check-vt` |
| Scan | 16 chains of at most 600 flops, verified by shift simulation | 15 chains of 457 or 458 on `gclk`, 1 of 161 on `ring_clk`; shift simulation passes on the placed netlist | R2, `make check-scan` |
| BIST, March C- over 23 macros | under 20,000 cycles at 1.0 GHz, pass/fail over the ring | 2,560 march cycles, 2,712 from request to `tri_ready`; pass, and the planted fault's fail map, on the synthesized and placed netlists | `test=bist`, `make check-bist` |
| No control output unknown after reset | none | none on the RTL, synthesized and placed netlists | `make check-xprop` |
| Static IR drop | at most 2% per rail | not yet run | |
| Bench coverage | 90% of lines and branches | 100% of lines and branches, 5 points excluded with reasons | `make ci` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 17 of 20 | `make ci` |

## Open items

- Detailed routing, GDS and the full sign-off in all three modes have not
  run to the end. At global route, setup misses by 15.3 ps in the span
  solver's load stage, and 420 loads of two constant nets and the
  unbuffered `test_mode` port break the slew limit (run R4).
- The timing-closed netlist is 1.43 times the planned 50,000 cells, mostly
  in the span solver (run R2, and the crw Specification, section 3.1).
- The netlist checks and the Vt check have run on the placed design, not
  yet on a final one.
- A BIST update made in the last few `ring_clk` cycles of a running march
  can reach `gclk` after the march ends and start a second run whose
  result is not reported. The specification asks that no second run
  starts. No bench run reaches this window.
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

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/crw.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then checks a legalized copy of
the placement against the floorplan and scan targets, shows that check
failing on a deliberately broken copy, and runs `signoff run --early` on it.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages, saved under `build/orfs` |
| `make cts`, `make grt`, `make route`, `make final` | Later stages, not yet closed |
| `make check-floorplan` | Floorplan and scan check on `3_place.odb` |
| `make check-xprop`, `check-scan`, `check-bist` | Netlist checks, each with a `-selftest` target (crw Verification Plan, section 6) |
| `make report-place` | Slack by unit and the placement picture |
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
| `doc/` | Specification, interface, design review and test plan |
| `runs/` | Run table, run records and the layout picture |

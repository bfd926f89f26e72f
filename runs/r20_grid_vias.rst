.. ============================================================================
.. r20_grid_vias.rst : grid vias off their M8 strap, and the via rules
.. ============================================================================

=============================================
R20: Grid Vias off Their M8 Strap
=============================================

The GDS of release 1.2 (runs R18 and R19) breaks the kit's rule V7.AUX.1,
which wants every V7 cut inside M7 and M8, at (112.680, 35.758),
(155.442, 35.758) and (177.198, 35.758) um, and sign-off passed it. R20 is
the full run after the fix. ``make final`` started at 05:52 UTC in the
working checkout with ``build/`` empty, on the flow files of commit
b656599, the GDS was written at 07:18, and ``make signoff`` on those
results ended at 07:55.

Cause
=====

The power grid database of the unchanged flow, built at the start of this
work, holds four narrow V7 arrays of VSS, one over each of banks 8, 11, 12
and 15. Over bank 8::

    VSS via via7_8_544_24_1_7_78_78 112.642 35.756 113.186 35.788
    VSS M7 112.642 2.529 113.186 35.788
    VSS M8 3.36 35.76 242.56 37.36

The macro grid's M7 strap ends at the top of the bank, 28 nm inside the
M8 strap, and pdngen filled the overlap with a via array of one row. Its
definition has metal boxes 24 nm tall and cuts of 32 nm::

    M7 -272 -16 272 16
    M8 -261 -12 261 12
    V7  218 -16 250 16

so each of its seven cuts reaches 4 nm below the M8 strap. The marker of
the report at 35.758 um is the middle of that 4 nm sliver. No other via
definition of the grid has a cut outside its own metal.

Fix
===

``flow/pdn_vias.tcl`` runs after pdngen and removes every grid via whose
cuts leave its own metal boxes. Its lines in the PDN log of R20::

    Removed via7_8_544_24_1_7_78_78 of VSS at 112.914 35.772
    Removed via7_8_544_24_1_7_78_78 of VSS at 220.320 35.772
    Removed via7_8_544_24_1_7_78_78 of VSS at 177.120 35.772
    Removed via7_8_544_24_1_7_78_78 of VSS at 155.520 35.772
    Removed 4 grid vias whose cuts leave their metal

Each of these straps keeps its V7 arrays at the other M8 straps that it
crosses. Global routing gave the lines of R19 again (``worst slack max
-1.88``, ``worst slack min 20.04``), and every sign-off figure equals
R19's.

Why no check saw it
===================

Sign-off's DRC runs the flow's deck on a sample of the die's 10 um
windows, 65 of 325 in R20, and in R19 it passed with the four arrays in
the GDS. The deck's enclosure rules also miss cuts that are short of
enclosure at a line end. The expression of its rule V7.M7.EN.1 was run
alone on a test layout of six V7 cuts, each in its own M7 shape under one
M8 plane, with these results:

.. table:: Enclosure of V7 by M7 on a test layout (nm)

   ===== ====== ====== ============ ================
   Sides Top    Bottom V7.M7.EN.1   V7.M7.EN (own)
   ===== ====== ====== ============ ================
   10    0      30     not flagged  flagged
   10    5      30     not flagged  flagged
   10    30     30     not flagged  not flagged
   5     5      5      not flagged  flagged
   30    0      0      not flagged  not flagged
   0     0      30     flagged      flagged
   ===== ====== ====== ============ ================

The rule asks for 11 nm on at least two opposite sides, so the first,
second, fourth and last cuts break it. The deck's rule flagged only the
last.

Checks added
============

``signoff/crw_vias.drc`` runs as an own deck of sign-off's DRC. Sign-off
runs it on the whole GDS, not on the windows (its command line in
``build/signoff/drc/own0.log.cmd`` reads the full ``6_final.gds``). It
holds every V1 to V8 cut inside its two metals and every V2 to V8 cut to
the kit's enclosure by its lower metal on two opposite sides, with
booleans (crw Verification Plan, section 8). On the GDS of R20 it gave no
marker in any of its 15 rules, alone in 2 minutes 13 seconds and again in
sign-off.

The floorplan check gained the item ``grid_vias``, which CI runs on the
placed database::

    PASS grid_vias: 0 of 69436 grid vias with cuts off their metal

Its self-test adds such a narrow array 4 nm below a VSS M8 strap::

    FAIL grid_vias: 1 of 69437 grid vias with cuts off their metal {broken_via7_8 of VSS at 70.848 24.972}

Sign-off's faults check planted one cut of the removed array back into a
copy of the GDS, and the own deck failed on it at the first place of the
report::

    FAIL  drc          4 of 5 items passed, 518 s
            fail own/crw_vias/V7.AUX.1: 1 of 'V7 must be inside M7 and M8' at (112.68, 35.76) in crw

The same check planted the lost reset of ``test_valid`` in ``crw_span``,
which the bench had missed. The last case of ``test=resets`` now catches
it::

    FAIL  bench        15 of 16 items passed, 36 s
            fail run/test=resets: BENCH FAIL at edge 91523 (91523000): segment 873, ...

The first failure is a segment of the triangle walked before the reset,
received as the first segment after it::

    expected id 5b2d014c row 6 col 7 index 7 cover ffff full ffc0 epoch 0
    got      id 3552014b row 62 col 144 index 1824 cover ffff full ffff epoch 3

Two more sign-off runs were made on the results of R20. ``signoff run
--only drc --seed 2``, whose windows hold the first place of the report,
passed on the 65 windows of that seed::

    PASS  drc          4 of 4 items passed, 549 s
            note: the deck ran on 65 of the die's 325 windows; --seed draws others

``signoff run --release`` passed in the working checkout, where the
specification's lock files lie beside it::

    SIGNOFF PASS crw: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Summary
=======

``build/signoff-summary.txt`` of the run, every step passing::

    PASS  signoff-run                 SIGNOFF PASS crw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  check-floorplan             check_floorplan: every item passed
    PASS  check-floorplan-selftest    check-floorplan-selftest: every fault was caught

.. table:: R19 and R20

   ============================== =================== ===================
   Figure                         R19                 R20
   ============================== =================== ===================
   Grid vias with cuts off metal  4 arrays, 28 cuts   0
   Own via rules, markers         not run             0
   Setup, hold (ps)               +10.8, +9.2         +10.8, +9.2
   Router violations              0                   0
   Power (mW)                     190.23              190.23
   Faults planted and caught      none planted        2 of 2
   ============================== =================== ===================

The R19 count of narrow arrays comes from the power grid database of the
unchanged flow, which was built again for this run and stopped at global
routing. Its GDS was not built again, so the own deck did not run on it.

Times
=====

The flow to the GDS took 86 minutes, 50 of them in detailed routing
(27.4 GB at its peak), and the sign-off run 28 minutes, 17 of them in the
faults check.

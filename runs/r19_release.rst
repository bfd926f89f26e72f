.. ============================================================================
.. r19_release.rst : release run of crw, release 1.2
.. ============================================================================

=======================================
R19: Release Run of 1.2
=======================================

R19 is ``make signoff`` in a clean clone of commit a65636d, 8 threads, with
``build/`` empty at the start. That commit holds the design of run R18
(commit e78ecc2) and the sign-off figures that R18 recorded. The run
started at 07:36 UTC, the routed database was written at 08:49, the GDS at
08:53, and the summary at 09:05: 1 hour 29 minutes in all. CI ran on 7
cores beside it for 12 minutes. Commit a65636d is release 1.2.

Summary
=======

``build/signoff-summary.txt`` of the run::

    Sign-off of crw
    PASS  flow                        flow: final database, netlist and GDS in /var/cache/crw-r19/build/orfs/results/asap7/crw/base
    PASS  signoff-run                 SIGNOFF PASS crw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  views                       views: written to /var/cache/crw-r19/build/views
    PASS  views-check                 check_views: PASS
    PASS  views-check-selftest        views-check-selftest: PASS (each broken copy failed)
    PASS  report-clocks               CLOCK gclk     mode func  corner SS  registers  6928  insertion min  324.0 mean  359.4 max  406.2 ps  spread  82.2 ps
    PASS  check-scan                  SCAN PASS: 16 chains, 589 shift edges, 2372 bits compared
    PASS  check-scan-selftest         check-scan-selftest: PASS (the swapped netlist and the broken database failed)
    PASS  check-bist                  BIST PASS: fail map 101040 as expected, march 2560 cycles
    PASS  check-bist-selftest         check-bist-selftest: PASS (the unexpected fail map was caught)
    PASS  check-xprop                 XPROP PASS: tri_ready, fr_valid and ring_out known at every sample
    PASS  check-xprop-selftest        check-xprop-selftest: PASS (the broken copy failed)
    PASS  check-vt                    PASS vt: 16495 of 79977 cells are SLVT, 20.6%, limit 35%
    PASS  check-vt-selftest           check-vt-selftest: the all-SLVT copy failed
    PASS  check-floorplan             check_floorplan: every item passed
    PASS  check-floorplan-selftest    check-floorplan-selftest: every fault was caught
    0 of 16 steps failed

``signoff run --release``, run on the same results after the summary,
passed::

    SIGNOFF PASS crw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone without the specification's lock
files beside it. ``signoff run --only lock`` passed in the working
checkout, where they are.

Repeat of R18
=============

R19 repeated R18 exactly. The global route step gave the same lines
(``worst slack max -1.88``, ``worst slack min 20.04``), the detailed
router the same violation counts at each iteration, and the final DEF and
netlist (``6_final.def``, ``6_final.v``) equal R18's byte for byte. The
GDS has the same size as R18's and differs in 1,518 bytes, which were not
traced one by one. Every sign-off figure equals R18's, among them setup
+10.8 ps, hold +9.2 ps, 71,477 synthesized cells, 190.23 mW, 37,964 stock
DRC markers, and mutants at 29 of 30 and 16 of 20 in control logic. The
figures are those of the record R18.

Times
=====

The detailed route took 42.7 minutes (peak 27.2 GB), against 49.9 minutes
in R18. The flow to the GDS took 77 minutes and the sign-off and project
checks 12.

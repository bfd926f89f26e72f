.. ============================================================================
.. r21_release.rst : release run of crw, release 1.3
.. ============================================================================

=======================================
R21: Release Run of 1.3
=======================================

R21 is ``make signoff`` in a clean clone of commit a5153d4, 8 threads, with
``build/`` empty at the start. That commit holds the corrected power grid,
the project's via rules and the planted faults of run R20. The run started
at 07:59 UTC, the GDS was written at 09:29, and the summary at 10:03: 2
hours 4 minutes in all, beside the sign-off runs of R20 and CI.

Summary
=======

``build/signoff-summary.txt`` of the run::

    Sign-off of crw
    PASS  flow                        flow: final database, netlist and GDS in /var/cache/crw-r21/src/build/orfs/results/asap7/crw/base
    PASS  signoff-run                 SIGNOFF PASS crw: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    PASS  views                       views: written to /var/cache/crw-r21/src/build/views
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

Sign-off's DRC, with the project's via rules over the whole die, and its
faults check, with both planted faults caught, passed::

    PASS  drc          4 of 4 items passed, 830 s
    PASS  faults       2 of 2 items passed, 1068 s

``signoff run --release``, run on the same results after the summary,
passed::

    SIGNOFF PASS crw: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in a clone without the specification's lock
files beside it. In the working checkout, where they are, ``signoff run
--release`` passed on the results of R20.

Repeat of R20
=============

The final DEF and netlist (``6_final.def``, ``6_final.v``) equal those of
R20 byte for byte, and every sign-off figure equals R20's and R19's,
among them setup +10.8 ps, hold +9.2 ps, 71,477 synthesized cells and
190.23 mW.

Times
=====

The detailed route took 48.6 minutes (27.2 GB at its peak). The flow to
the GDS took 90 minutes and the sign-off and project checks 34, longer
than R19's 12 because of the faults check (18 minutes) and the runs
beside it.

.. ============================================================================
.. r16_release.rst : release run of crw, release 1.1
.. ============================================================================

=======================================
R16: Release Run of 1.1
=======================================

R16 is ``make signoff`` in a clean clone of commit e8b4087, 8 threads,
with ``build/`` empty at the start, on the machine of run R15. It built
the base, the database of release 1.0, from its frozen files, then the
``cull_off`` ECO on that base's routed database, and signed off both
levels, with the views of each level and every project check. The run
started at 16:23 UTC, the base was routed at 17:49, and the summary
was written at 18:43: 2 hours 20 minutes in all. Commit e8b4087 is release 1.1.

Summary
=======

``build/signoff-summary.txt`` of the run::

    Sign-off of crw, level base
    PASS  flow                        flow: final database, netlist and GDS in /var/cache/crw-rel16/build/orfs/results/asap7/crw/base
    PASS  signoff-run                 SIGNOFF PASS crw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  views                       views: written to /var/cache/crw-rel16/build/views-1.0
    PASS  views-check                 check_views: PASS
    PASS  views-check-selftest        views-check-selftest: PASS (each broken copy failed)
    PASS  report-clocks               CLOCK gclk     mode func  corner SS  registers  6926  insertion min  330.2 mean  361.4 max  384.4 ps  spread  54.3 ps
    PASS  check-scan                  SCAN PASS: 16 chains, 589 shift edges, 2376 bits compared
    PASS  check-scan-selftest         check-scan-selftest: PASS (the swapped netlist and the broken database failed)
    PASS  check-bist                  BIST PASS: fail map 101040 as expected, march 2560 cycles
    PASS  check-bist-selftest         check-bist-selftest: PASS (the unexpected fail map was caught)
    PASS  check-xprop                 XPROP PASS: tri_ready, fr_valid and ring_out known at every sample
    PASS  check-xprop-selftest        check-xprop-selftest: PASS (the broken copy failed)
    PASS  check-vt                    PASS vt: 16611 of 79251 cells are SLVT, 21.0%, limit 35%
    PASS  check-vt-selftest           check-vt-selftest: the all-SLVT copy failed
    PASS  check-floorplan             check_floorplan: every item passed
    PASS  check-floorplan-selftest    check-floorplan-selftest: every fault was caught
    Sign-off of crw, level eco
    PASS  flow                        flow: final database, netlist and GDS in /var/cache/crw-rel16/build/orfs/results/asap7/crw/eco
    PASS  signoff-run                 SIGNOFF PASS crw-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  views                       views: written to /var/cache/crw-rel16/build/views
    PASS  views-check                 check_views: PASS
    PASS  views-check-selftest        views-check-selftest: PASS (each broken copy failed)
    PASS  report-clocks               CLOCK gclk     mode func  corner SS  registers  6927  insertion min  330.8 mean  361.7 max  384.5 ps  spread  53.7 ps
    PASS  check-scan                  SCAN PASS: 16 chains, 589 shift edges, 2373 bits compared
    PASS  check-scan-selftest         check-scan-selftest: PASS (the swapped netlist and the broken database failed)
    PASS  check-bist                  BIST PASS: fail map 101040 as expected, march 2560 cycles
    PASS  check-bist-selftest         check-bist-selftest: PASS (the unexpected fail map was caught)
    PASS  check-xprop                 XPROP PASS: tri_ready, fr_valid and ring_out known at every sample
    PASS  check-xprop-selftest        check-xprop-selftest: PASS (the broken copy failed)
    PASS  check-vt                    PASS vt: 16619 of 79277 cells are SLVT, 21.0%, limit 35%
    PASS  check-vt-selftest           check-vt-selftest: the all-SLVT copy failed
    PASS  check-floorplan             check_floorplan: every item passed
    PASS  check-floorplan-selftest    check-floorplan-selftest: every fault was caught

``signoff run --release`` of both configurations, run on the same results
after the summary, passed::

    SIGNOFF PASS crw-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS crw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone without the specification's lock
files beside it; ``signoff run --only lock`` of both configurations passed
in the working checkout, where they are (run record R15).

Figures
=======

.. table:: R16, release 1.1 against release 1.0

   ======================================= ================ ================
   Figure                                  Base (1.0)       ECO (1.1)
   ======================================= ================ ================
   Setup, func and bist at SS              +11.2 ps         +11.7 ps
   Hold, every mode at FF                  +15.4 ps         +15.4 ps
   Hold at SS                              +41.6 ps         +41.8 ps
   Setup, shift at SS                      +661.1 ps        +645.3 ps
   Setup at FF                             +265.7 ps        +266.1 ps
   Cells synthesized (sign-off's count)    71,379           70,537
   Cells placed                            80,078           80,104
   Cells added, removed, moved             --               30, 4, 0
   Nets routed again                       --               222
   Wire length                             436,175 um       436,579 um
   Static drop                             1.03%            1.03%
   Power at 1.0 GHz                        190.16 mW        190.17 mW
   Stock DRC markers                       37,864           37,871
   Insertion of gclk, func at SS           330.2-384.4 ps   330.8-384.5 ps
   SLVT share                              21.0% of 79,251  21.0% of 79,277
   ======================================= ================ ================

The base level gave the figures of R11 and R15, and the ECO level those
of R15, within the record check's 2%. The layout picture of R11 stays,
since the ECO's 30 cells among 193,723 and its rewritten trunks do not
show at the picture's scale.

Route of the ECO
================

The ECO's detailed route ran without a DRT-1231 stop, with the two nets
of ``eco/route_nets.txt`` unrouted too, and ended with 0 violations after
24.5 minutes of the router (peak 26.6 GB). ``gclk`` took back the base's
wiring::

    eco_splice: net gclk: wiring differed, taken from the source

The routed DEF before the splice and the spliced DEF were equal, byte for
byte, to those of run R15, so the route repeats exactly at 8 threads.

Times
=====

.. table:: Time of each stage of R16, 8 threads

   ================================================ ==========
   Stage                                            Time
   ================================================ ==========
   Base to its routed database, ECO synthesis beside 86 min
   Base detailed route (part of the above)          46 min
   ECO edits (``eco_patch.tcl``)                    1 min
   ECO route, restore and read-back, base final     29 min
   stage beside
   ECO final stage and GDS                          7 min
   Sign-off and project checks of both levels       18 min
   Whole run                                        2 h 20 min
   ================================================ ==========

R11 took 4 h 43 min for the base alone, and a clean-checkout ``make
signoff`` of commit a3b7293 took 4 h 0 min with R11's figures, both on
machines of the same kind as R16's. R16's machine was faster: its base
route took 46 minutes against R11's 113, and the same stage took 42
minutes in R15.

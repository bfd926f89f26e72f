.. ============================================================================
.. r18_release.rst : full run of release 1.2
.. ============================================================================

=================================
R18: Full Run of Release 1.2
=================================

R18 is ``make signoff`` in a clean clone of commit e78ecc2, 8 threads,
with ``build/`` empty at the start. It is the first full run since R11 and
builds the block from one RTL: the ``cull_off`` bit, the two mended ring
faults and the span solver of release 1.0, with the register files' check
derates in the constraints. The run started at 05:41 UTC, the GDS was
written at 07:07, and the summary at 07:20: 1 hour 40 minutes in all.

Summary
=======

``build/signoff-summary.txt`` of the run::

    Sign-off of crw
    PASS  flow                        flow: final database, netlist and GDS in /var/cache/crw-r18/build/orfs/results/asap7/crw/base
    FAIL  signoff-run                 SIGNOFF FAIL crw (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  views                       views: written to /var/cache/crw-r18/build/views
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

Every check of sign-off passed but the record, which compares the run's
main figures with ``runs/signoff.csv``, written from run R10::

    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 420, recorded as 414 (within 0.02)

The six new endpoints are the crossing paths of the ring's new and
changed registers, which the crossing bounds except (91 crossings).
``signoff run --record`` on R18's results then wrote the 19 figures of
``crw`` in ``runs/signoff.csv``, and every other check passed again::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crw: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Global route
============

The repairs on global route parasitics closed setup but for the
legalization after them::

    worst slack max -33.85
    worst slack min 17.57
    [INFO RSZ-0094] Found 68 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    worst slack max -1.88
    worst slack min 20.04

Run R11 ended the same step at +0.06 ps, and run R17, with the span
solver mapped otherwise, at -56.40 ps (run record R17).

Ring faults
===========

The two bench runs that the crw Verification Plan gives in sections 2.3
and 2.4 were run by hand, with the bench check's own Verilator build, on
the RTL of a9f74b6 with ``crw_ring.v`` from before the mend. Both failed
at both ring clocks, and both pass on the RTL of R18::

    update_in_reset: drain: 275 of 550 segments after 3000 cycles
    update_in_reset: tri_ready is high 6 cycles before its reset sequence can have ended
    update_in_reset: BENCH FAIL: 30 errors
    bist_end_reset:  ring reset 20.2 cycles before tri_ready rose: bist_done read 0 at 3 of 3 polls, 500 to 2500 cycles after the rise, so the run was never reported
    bist_end_reset:  BENCH FAIL: 16 errors

With the 10 ns ring clock every update case failed but those whose update
came 13.8 ns into the reset or turned culling off, since the post-reset
clear had written the old clear depth and culled every tile. With the
25 ns ring clock the first triangles after ``tri_ready`` rose also walked
with the old engine number and ``cull_off``. No report came for a ring
reset from 20.2 cycles before the rise of ``tri_ready`` to the third ring
edge after it, and one 24.5 cycles or more before the rise was reported.

Figures
=======

.. table:: R18 against releases 1.0 and 1.1

   ======================================= ================ ================ ================
   Figure                                  1.0, run R11     1.1, run R16     1.2, run R18
   ======================================= ================ ================ ================
   Setup, func and bist at SS              +11.2 ps         +11.7 ps         +10.8 ps
   Hold, every mode at FF                  +15.4 ps         +15.4 ps         +9.2 ps
   Hold at SS                              +41.6 ps         +41.8 ps         +32.8 ps
   Setup, shift at SS                      +661.1 ps        +645.3 ps        +633.6 ps
   Setup at FF                             +265.7 ps        +266.1 ps        +266.6 ps
   Worst slew, SS and FF                   276.5, 256.0 ps  passed           294.9, 302.4 ps
   Port register skew                      21.7 ps          passed           43.3 ps
   Cells synthesized (sign-off's count)    71,379           70,537           71,477
   Logic cells                             66,799           65,956           66,894
   Cells placed                            80,078           80,104           80,804
   Wire length                             436,175 um       436,579 um       435,442 um
   Static drop, VDD and VSS                1.03%, 0.79%     1.03%            1.03%, 0.92%
   Power at 1.0 GHz                        190.16 mW        190.17 mW        190.23 mW
   Stock DRC markers                       37,864           37,871           37,964
   SLVT share                              21.0% of 79,251  21.0% of 79,277  20.6% of 79,977
   Scan chains, gclk and ring_clk flops    6,901 and 163    6,902 and 165    6,903 and 165
   ======================================= ================ ================ ================

The worst setup path runs from ``u_span.issue_a[5]`` to
``u_span.base_edge_max[27]``. The worst hold path at FF runs from
``u_bist.address_q[6]`` to the write enable register of FIFO slot 3
(``u_fifo.slice[3].u_rf.wen_q``), between flops. With the check derates
each register file input needs 55 ps of setup and of hold, and sign-off
passed every such check in every mode at SS and FF. The 16 chains hold 12
of 460 and 3 of 461 flops on ``gclk`` and 165 on ``ring_clk``. The
layout picture ``layout.png`` is of R18's GDS.

Times
=====

.. table:: Time of each stage of R18, 8 threads

   ================================================ ==========
   Stage                                            Time
   ================================================ ==========
   Synthesis                                        3 min
   Floorplan to detailed placement                  about 12 min
   Clock tree                                       5.1 min
   Global route with its repairs                    11.8 min
   Detailed route (peak 26.9 GB)                    49.9 min
   Fill, final report and GDS                       about 5 min
   Sign-off and project checks                      13 min
   Whole run                                        1 h 40 min
   ================================================ ==========

Not checked
===========

``lock`` is not applicable in a clone without the specification's lock
files beside it. ``signoff run --only lock`` passed in the working
checkout, where they are.

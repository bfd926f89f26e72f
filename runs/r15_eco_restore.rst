.. ============================================================================
.. r15_eco_restore.rst : the ECO with gclk restored, and its --record run
.. ============================================================================

=======================================
R15: ECO Route with the Root Restored
=======================================

R15 builds both levels with the ECO route of commit 2130f43: the detailed
route on a copy of the edited database, as in run R12, after which
``gclk`` takes back the base's wiring (``eco/restore_nets.txt``), spliced
from the base's DEF by ``flow/eco_splice.py``. It ran in one clone, 8
threads, on a machine new to this project. The clone was made at commit
751c39c, with ``build/`` empty, and ``make signoff-route`` built the base
to its routed database from 13:35 to 14:48 UTC, synthesis of the patched
RTL beside it. The clone was then moved to the commits that changed the
ECO's route and ``make signoff``, and ``make signoff`` ran there. No file
that the base's stages read changed between 751c39c and 2130f43 (the
difference is the ECO's route, its self-test inputs, run records and
``signoff/pending``), so the base was not built again. R15 is therefore
not a clean-checkout run of one commit; the release run is R16.

Base
====

The detailed route of the base took 42 minutes with a peak of 26.2 GB
and ended with 0 violations. Sign-off gave ``SIGNOFF PASS crw: 28
passed`` and every project check of the base passed with its self-test,
with setup +11.2 ps and hold +15.4 ps at FF, as in R11. Synthesis gave
71,379 cells, as in R11.

First start of the ECO
======================

In the first start of ``make signoff``, the ECO's detailed route ran
beside the base's sign-off, as the Makefile then had it. The machine's
out-of-memory killer ended the router five minutes in, at 25.9 GB of its
own, and the ECO level failed at its flow step with every other step not
run. The Makefile now runs the ECO's route beside the base's final stage
only, and the sign-off of both levels after it (``make
signoff-eco-route``).

Route
=====

The second start routed the touched nets, with the two nets of
``eco/route_nets.txt`` unrouted too, in 26.5 minutes of the router with a
peak of 26.7 GB::

    [INFO DRT-0199]   Number of violations = 0.
    ECO route: 2 nets added after DRT-1231
    eco_splice: net gclk: wiring differed, taken from the source
    eco_splice: 1 nets spliced from .../route_base.def into .../route_spliced.def, 81502 nets kept as in .../route_drt.def

No DRT-1231 stop occurred. Against the base's routed DEF, the routed DEF
before the splice had 30 nets more and 4 fewer, and 194 nets whose wiring
differed, all 75 nets of the non-default rule ``CTS_NDR_0`` among them,
as in R12. Its ``gclk`` had no M6 segment left (765 characters of wiring
against the base's 1,152). The read-back, antenna check and fill took 27
seconds, the final stage and GDS 7 minutes.

Sign-off
========

``make signoff`` ran both levels side by side in 20 minutes. Every step of
both levels passed; ``signoff run signoff/crw_eco.toml`` gave::

    PASS  frozen       7 of 7 items passed, 398 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  routing      5 of 5 items passed, 1067 s
    PASS  goals        7 of 7 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN crw-eco (not signed off): 28 passed; open: record; not applicable: lock, antenna, rebuilt, levels, faults

The record was open because ``runs/signoff.csv`` had no row for
``crw-eco``. ``signoff run signoff/crw_eco.toml --record`` on the same
results, at the same commit, then wrote that row: 19 figures, with every
other check passing again, and the record check failing only on the
pending row that it made stale. With the row and the pending file
emptied committed (e8b4087), ``signoff run signoff/crw_eco.toml`` on the
same results gave::

    SIGNOFF PASS crw-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no copy of the
specification's lock files beside it. In the working checkout, where they
are, ``signoff run --only lock`` passed for both configurations at the
same commit. The frozen table found 0 changes
in ports, pins, pin order, outline, placement and clock tree, beyond the
4 placement and 3 clock tree changes that its exceptions list. The goals
read 30 cells added (at most 69), 4 removed (at most 29), 0 moved (at
most 0) and 222 nets routed again (at most 312).

.. table:: R15, ECO against base

   ======================================= ================ ================
   Figure                                  Base             ECO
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
   Vias                                    814,654          815,124
   Static drop                             1.03%            1.03%
   Power at 1.0 GHz                        190.16 mW        190.17 mW
   Stock DRC markers                       37,864           37,871
   Branch coverage of the bench            99.7%            100%
   Mutants killed                          29 of 30         29 of 30
   ======================================= ================ ================

The base column is R15's own base level. Its slack, cells, drop, power
and DRC markers are those of R11; its bench is that of release 1.1, which
kills one mutant more than R11's (29 of 30 against 28). The
layout picture of R11 stays, since 30 cells among 193,723 and the
rewritten trunks do not show at its scale.

The project checks of the ECO level all passed, each with its self-test::

    PASS  views-check                 check_views: PASS
    PASS  report-clocks               CLOCK gclk     mode func  corner SS  registers  6927  insertion min  330.8 mean  361.7 max  384.5 ps  spread  53.7 ps
    PASS  check-scan                  SCAN PASS: 16 chains, 589 shift edges, 2373 bits compared
    PASS  check-bist                  BIST PASS: fail map 101040 as expected, march 2560 cycles
    PASS  check-xprop                 XPROP PASS: tri_ready, fr_valid and ring_out known at every sample
    PASS  check-vt                    PASS vt: 16619 of 79277 cells are SLVT, 21.0%, limit 35%
    PASS  check-floorplan             check_floorplan: every item passed

Times
=====

.. table:: Time of each stage of R15, 8 threads

   ================================================ ==========
   Stage                                            Time
   ================================================ ==========
   Base to its routed database, ECO synthesis beside 73 min
   Base detailed route (part of the above)          42 min
   ECO edits (``eco_patch.tcl``)                    1 min
   ECO detailed route and restore                   31 min
   ECO final stage and GDS, base final beside       7 min
   Sign-off and project checks of both levels       20 min
   ================================================ ==========

.. ============================================================================
.. runs.rst : table of the implementation runs of crw
.. ============================================================================

==========
crw Runs
==========

Each run that decided something is listed below with its record. Slack is
at the SS corner with placement parasitics, or with global-route
parasitics from global routing on, 5% derates and 30 ps setup uncertainty.
Hold before the clock tree is not judged. For R5, R7, R10 to R16 and R18 to R21 the slack is sign-off's,
the worst over the three modes with extracted parasitics, and the DRC
count is the router's and sign-off's. For R4 it is the router's count at
its last completed pass. R9 gives the slack of its clock tree stage, the
last that it completed.

.. table:: Runs

   ===== =============================== ============ ========== ========== =========== ========== ======= =================
   Run   Change                          Stage        WNS (ps)   TNS (ns)   Hold (ps)   Overflow   DRC     Area
   ===== =============================== ============ ========== ========== =========== ========== ======= =================
   R1    First synthesis, flat           Global place -186.9     -124.9     not judged  not run    not run 55,941 cells
   R2    Pipeline re-cut, hierarchy      Detailed     -1.2       -0.004     not judged  not run    not run 71,675 cells,
         kept in synthesis               place                                                             52.6% of core
   R3    Clock tree trial on R2          Clock tree   +0.1       0          -46.3       not run    not run 15,237 hold buffers
   R4    Clock wires on M5, register     Global route -15.3      -0.082     +19.1       0          37      5,669 HB cells,
         file clock buffers, HB cells                                                                      area +3.7%
         for hold
   R5    Frozen RTL, strap clearance,    Sign-off     +4.6       0          +12.0       0          0       78,991 cells,
         one tie a load, port buffers                                                                      55.8% of core
   R6    ECO on R5: slew repair          Detailed     not run    not run    not run     not read   888,815 8 buffers, stopped
                                         route                                                     (30%)
   R7    Denser grid over the register   Sign-off     +5.9       0          +15.1       0          0       79,052 cells,
         files, slew repair after                                                                          55.8% of core
         global route
   R8    ECO on R5, final SPEF read,     Detailed     not run    not run    not run     not read   179     8 buffers, stopped
         no extraction                   route                                                             in 3rd pass
   R9    RTL of R3-1 to R3-4, branch     Global       +0.002     0          not judged  0          not run 70,864 cells,
         register fix, M7 dense only     route,                                                            stopped by
         over the register files         stopped                                                           GRT-0228
   R10   R9 with the repairs ahead of    Sign-off     +13.4      0          +14.5       0          0       80,071 cells,
         global routing                                                                                    56.1% of core,
                                                                                                           slew missed
                                                                                                           on one net
   R11   R10 with a slew repair on       Sign-off     +11.2      0          +15.4       0          0       80,078 cells,
         global route parasitics;                                                                          56.1% of core,
         release 1.0                                                                                       SIGNOFF PASS
   R12   ``cull_off`` ECO on R11's       Sign-off     +7.1       0          +6.8        not run    0       80,104 cells,
         routed database                                                                                   30 added, 4
                                                                                                           removed; gclk
                                                                                                           open
   R13   ECO route with every other      Sign-off     as R14     as R14     as R14      not run    M2/M3   shorts at new
         net held as special wiring                                                                corners flops' pins,
                                                                                                           not converging
   R14   ``make signoff`` of both levels Sign-off     +11.2      0          +15.9       0          M2/M3   base SIGNOFF
         from a clean clone at 751c39c                                                             corners PASS; ECO
                                                                                                           as R13
   R15   ECO route on the database,      Sign-off     +11.7      0          +15.4       0          0       80,104 cells,
         ``gclk`` restored from the                                                                        30 added, 4
         base; ``--record``                                                                                removed; only
                                                                                                           record open
   R16   ``make signoff`` of both levels Sign-off     +11.7      0          +15.4       0          0       SIGNOFF PASS
         from a clean clone at e8b4087;                                                                    for crw and
         release 1.1                                                                                       crw-eco
   R17   Full run of one RTL with        Global       -56.4      -0.666     +20.0       0          not run span solver
         ``cull_off``, ring mended,      route,                                                            mapped 60 ps
         check derates (a9f74b6)         stopped                                                           slower
   R18   R17 with ``crw_span`` of 1.0,   Sign-off     +10.8      0          +9.2        0          0       80,804 cells,
         ``cull_off`` at its input                                                                         56.3% of core,
         word (e78ecc2)                                                                                    only record
                                                                                                           failed
   R19   ``make signoff`` from a clean   Sign-off     +10.8      0          +9.2        0          0       SIGNOFF PASS,
         clone at a65636d; release 1.2                                                                     repeats R18
   R20   Grid vias whose cuts leave      Sign-off     +10.8      0          +9.2        0          0       SIGNOFF PASS,
         their metal removed, own via                                                                      via rules 0
         rules over the whole die                                                                          markers
   R21   ``make signoff`` from a clean   Sign-off     +10.8      0          +9.2        0          0       SIGNOFF PASS,
         clone at a5153d4; release 1.3                                                                     repeats R20
   ===== =============================== ============ ========== ========== =========== ========== ======= =================

The records are ``r1_first_synthesis.rst``, ``r2_hierarchical_synthesis.rst``,
``r3_clock_tree_trial.rst``, ``r4_clock_tree_and_route.rst``,
``r5_first_full_pass.rst``, ``r6_eco_trial.rst``, ``r7_grid_and_slew.rst``,
``r8_eco_spef.rst``, ``r9_grt_stop.rst``, ``r10_closure.rst``,
``r11_release.rst``, ``r12_eco.rst``, ``r13_eco_route.rst``,
``r14_release_trial.rst``, ``r15_eco_restore.rst``,
``r16_release.rst``, ``r17_span_synthesis.rst``, ``r18_release.rst``,
``r19_release.rst``, ``r20_grid_vias.rst`` and ``r21_release.rst``;
R13 to R16 give the ECO level's slack, and
R14's base level gave R11's figures again. The slack of R12 is read with the
root clock net open and unannotated.
``r7_clock_branch_register.rst`` records a rerun of R7's clock tree stage
from its placement, with the fix for its clock slew. The DRC
figure of R4 is the router's count at its 16th pass, where it had stopped
falling, with detailed routing still running. The placement picture of R2 is
``placement.png``, and ``layout.png`` shows M2 to M5 of the R20 GDS
(``make image-layout``). ``signoff.csv`` holds the main sign-off figures of
R18 for ``crw`` and of R15 for ``crw-eco``, written by ``signoff run
--record``, against which every later sign-off run of each configuration
is compared. R17 gives the slack of its global route step on global route
parasitics, after the repairs, and its hold figure is the flow's.

The timing and slew repair variant of runs R6 and R8 never routed clean and
was removed from the flow after R11 (script ``flow/eco.tcl``, target ``make
eco``). The functional ECO of release 1.1, on the routed database of the
base, is described in the crw ECO Plan. Its scripts stay in the tree and
run at commit e8b4087, where the target ``make eco`` builds it.

.. ============================================================================
.. r11_release.rst : release run of crw, release 1.0
.. ============================================================================

=======================================
R11: Release Run
=======================================

R11 is ``make signoff`` in a clean clone of commit ef371c5, 8 threads,
with ``build/`` empty at the start. Every stage, from synthesis to the
views and the project's checks, was built from that commit's files. The
run started at 12:53 UTC, the flow reached GDS at 16:15, and sign-off
gave SIGNOFF PASS at 16:57. ``signoff run --release``, started on the same
results at 16:16, passed at 16:58. Commit ef371c5 is release 1.0.

An earlier start of the same run, on the same commit, reached detailed
routing and ended there when its machine was stopped. It left no result,
and R11 was started again from an empty ``build/``.

Change against R10
==================

.. table:: Change of R11 against R10

   ===================================== =========================================================
   Change                                Reason
   ===================================== =========================================================
   Slew and capacitance repair on        The routed wire of one net, a BUFx6f with 54 loads, put
   global route parasitics, with         23 pins over the slew limit at SS in R10, although the
   ``test_mode`` free and a 20% margin,  repair ahead of global routing had seen it under the
   ahead of the timing repair after      limit less 20% on placement parasitics
   global routing, in
   ``flow/grt_post.tcl``
   The slew row of ``signoff/pending``   Sign-off fails a pending row under which nothing fails
   removed
   ===================================== =========================================================

The RTL, the constraints, the floorplan and the scripts of every stage up
to the clock tree are those of R10. Synthesis gave the same 71,379 cells,
and the repairs that open the global route step, which run on the clock
tree database, gave the same lines as in R10.

Global route
============

The repairs ahead of global routing, on placement parasitics::

    [INFO RSZ-0038] Inserted 145 buffers in 7 nets.
    [INFO RSZ-0040] Inserted 129 buffers.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    worst slack max 40.01
    worst slack min 16.52

Global routing ended with no overflow after its extra iterations, at
19.7% use of the routing resources. On its parasitics setup read
-21.6 ps.
The new slew repair found six slew violations and buffered four nets, and
the timing repair after it closed setup without a stop::

    worst slack max -21.61
    worst slack min 8.36
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO RSZ-0040] Inserted 19 buffers.
    [INFO RSZ-0032] Inserted 60 hold buffers.
    worst slack max 0.06
    worst slack min 20.12

A trial of this step on R10's clock tree database, before the change was
committed, gave the same lines. The step took 24 minutes.

The detailed router took 113 minutes at 8 threads with a peak of 26.9 GB,
and ended with 0 markers after 24,749 in the first pass (R10: 69 minutes
and 23,940). The machine of R11 runs its cores at 2.0 GHz, and the first
two passes alone took 72 minutes. The final report of the flow read
+11.2 ps of setup.

Sign-off
========

``signoff run`` on R11 passed 29 checks, with five not applicable::

    PASS  electrical   19 of 19 items passed, 1084 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/crw.toml --release --out build/signoff-release``,
run on the same results beside it, ended with the same line::

    SIGNOFF PASS crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared R11 with ``runs/signoff.csv``, written from R10,
and passed, so that file was not rewritten. The main figures against R10
are listed below.

.. table:: Sign-off of R11 against R10

   ===================================== ================== ==================
   Figure                                R10                R11
   ===================================== ================== ==================
   Setup slack, func and bist at SS      +13.4 ps           +11.2 ps
   Hold slack at FF                      +14.5 ps           +15.4 ps
   Clock slew (TT)                       30.0 ps            29.8 ps
   Clock skew                            42.6 ps            42.9 ps
   Port register skew, gclk at SS        21.5 ps            21.7 ps
   Slew, worst pin at SS                 332.4 ps, 23 over  276.5 ps, 0 over
   Slew, worst pin at FF                 340.2 ps, 32 over  256.0 ps, 0 over
   Static drop, VDD and VSS              1.03%, 0.79%       1.03%, 0.79%
   DRC markers judged                    0                  0
   Stock-rule markers set aside          37,885             37,864
   of them V7.M8.AUX.2                   11,154             11,154
   of them V6.M7.AUX.2                   4,354              4,354
   Power, of it in the register files    190.2, 157.8 mW    190.2, 157.8 mW
   Synthesized cells, logic cells        71,379, 66,799     71,379, 66,799
   Registers                             7,071              7,071
   Placed cells, utilization             80,071, 56.1%      80,078, 56.1%
   Wire length                           436,188 um         436,175 um
   rtl check, register next states       7,768 of 7,768     7,768 of 7,768
   proved
   Excepted endpoints                    414                414
   Mutants caught, all and control       28 of 30, 17 of 20 28 of 30, 17 of 20
   ===================================== ================== ==================

The repair on global route parasitics removed the slew miss. The net that
R10 missed on is buffered, and the worst pin is now 43.5 ps under the
limit at SS. Setup slack fell by 2.2 ps against R10, on a path of the
same load-stage copies, and the placed cells rose by seven.

Worst paths by mode
===================

The worst setup path at SS and hold path at FF of each mode in sign-off's
timing reports of R11 are excerpted below (fanout, load in fF, slew, delay
and arrival in ns), leaving out the ``max_delay`` paths of the crossings.
The excerpts were taken from the reports by a short script that was not
committed. Func and bist share their worst paths. In shift the worst
setup path is clocked by ``ring_clk`` at 10 ns. The worst hold path of
every mode is an input port through a hold buffer, against the budget of
the crw Specification, section 9::

    func SS setup, slack +11.2 ps
      u_span.load_edge_column[3]$_DFFE_PP_ -> u_span.g_slot[1].corner_max[41]$_DFFE_PP_, 25 pins on the data path
        2 2.3890 0.0426 0.0731 0.4391 ^ u_span.load_edge_column[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        47 55.1052 0.0771 0.0466 0.4857 ^ place9498/Y (BUFx10_ASAP7_75t_L)
        ...
        1 0.5705 0.0370 0.0128 1.2698 ^ _106956_/Y (AOI21x1_ASAP7_75t_SL)
        0.0370 0.0000 1.2698 ^ u_span.g_slot[1].corner_max[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

    func FF hold, slack +15.4 ps
      tri_data[208] (input port clocked by gclk) -> u_in.data_q[208]$_DFF_P_, 4 pins on the data path
        1 0.6896 0.0066 0.0006 0.1866 v tri_data[208] (in)
        1 0.5742 0.0135 0.0412 0.2278 v hold11864/Y (HB4xp67_ASAP7_75t_R)
        1 8.3375 0.0247 0.0174 0.2452 v input658/Y (BUFx2_ASAP7_75t_L)
        0.0310 0.0062 0.2514 v u_in.data_q[208]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

    shift SS setup, slack +5279.9 ps
      ring_rst_n (input port clocked by ring_clk) -> u_ring.transfer_data[9]$_DFFE_PP_, 7 pins on the data path
        1 12.8001 0.0615 0.0348 4.2165 ^ ring_rst_n (in)
        31 23.2032 0.1315 0.0813 4.2978 ^ input470/Y (BUFx3_ASAP7_75t_R)
        ...
        1 0.7156 0.0396 0.0299 4.5470 ^ _096739_/Y (AOI21x1_ASAP7_75t_SL)
        0.0396 0.0001 4.5471 ^ u_ring.transfer_data[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

    shift FF hold, slack +15.4 ps
      the same path as func

    bist SS setup, slack +11.2 ps
      the same path as func

    bist FF hold, slack +15.4 ps
      the same path as func

Clocks
======

``make report-clocks`` (a step of ``make signoff``) gave the insertion
delay of each clock at its register and register file clock pins, with
the flow's extraction, in one session a corner. Every mode has the same
tree, and func and bist gave the same figures, as listed below. In shift
``scan_en`` holds each clock gate's test enable at 1, and OpenSTA passes
no edge through a gate so held, so the shift rows cover only the 4,194 of
6,926 ``gclk`` pins that no gate drives.

.. table:: Clock insertion delay of R11 (ps, late derate applied)

   ============ ======== ============ ======= ======= ======= ======== ===============
   Clock        Corner   Mode         Min     Mean    Max     Spread   Worst pin slew
   ============ ======== ============ ======= ======= ======= ======== ===============
   ``gclk``     SS       func, bist   330.2   361.4   384.4   54.3     50.4
   ``gclk``     SS       shift        330.2   363.5   384.4   54.3     50.4
   ``gclk``     FF       func, bist   189.3   213.4   231.0   41.7     28.9
   ``gclk``     FF       shift        189.3   214.1   231.0   41.7     28.9
   ``ring_clk`` SS       func, bist   178.5   185.5   195.3   16.8     22.5
   ``ring_clk`` SS       shift        178.5   179.9   181.7   3.2      22.5
   ``ring_clk`` FF       func, bist   104.7   108.7   113.9   9.2      15.3
   ``ring_clk`` FF       shift        104.7   105.9   107.9   3.2      15.3
   ============ ======== ============ ======= ======= ======= ======== ===============

The worst ``gclk`` pin slew is at a register file's read clock. Sign-off's
own figures, on its extraction and without the derate, read from the
register clock pins of its timing data, were a mean ``gclk`` arrival of
338.3 ps at SS and 200.1 ps at FF, with the earliest at 317.1 ps and
183.9 ps and the latest at 360.0 ps and 216.4 ps, and a mean ``ring_clk``
arrival of 173.4 ps and 101.8 ps. Each differs from R10's by less than
1 ps.

Project checks
==============

``make signoff`` ran every check of the project's own after sign-off, on
the final database and netlist, each with its self-test. Its summary, in
which the floorplan lines stand twice as the summary file gave them::

    PASS  flow                  flow: final database, netlist and GDS in .../base
    PASS  signoff-run           SIGNOFF PASS crw: 29 passed; not applicable: frozen,
                                antenna, rebuilt, levels, faults
    PASS  views                 views: written to /work/r11/build/views
    PASS  views-check           check_views: PASS
    PASS  views-check-selftest  views-check-selftest: PASS (each broken copy failed)
    PASS  report-clocks         CLOCK gclk mode func corner SS registers 6926 ...
    PASS  check-scan            SCAN PASS: 16 chains, 589 shift edges, 2376 bits compared
    PASS  check-scan-selftest   check-scan-selftest: PASS (the swapped netlist and the
                                broken database failed)
    PASS  check-bist            BIST PASS: fail map 001040 as expected, march 2560 cycles
    PASS  check-bist-selftest   check-bist-selftest: PASS (the unexpected fail map was caught)
    PASS  check-xprop           XPROP PASS: tri_ready, fr_valid and ring_out known at
                                every sample
    PASS  check-xprop-selftest  check-xprop-selftest: PASS (the broken copy failed)
    PASS  check-vt              PASS vt: 16611 of 79251 cells are SLVT, 21.0%, limit 35%
    PASS  check-vt-selftest     check-vt-selftest: the all-SLVT copy failed
    PASS  check-floorplan       check_floorplan: every item passed
    PASS  check-floorplan-selftest  check-floorplan-selftest: every fault was caught
    PASS  check-floorplan       check_floorplan: every item passed
    PASS  check-floorplan-selftest  check-floorplan-selftest: every fault was caught
    0 of 16 steps failed

``make check-bist`` includes the sequences with a ring reset inside a
march and a request after it, and gave the same cycle counts as in R10:
``tri_ready`` 140 ``gclk`` edges after the first update, 2,712 cycles
from a request to ``tri_ready`` again, and ``bist_done`` between 2,550 and
2,780 cycles after the request. The views check found the Liberty models
at most 33.1 ps optimistic at SS and 20.2 ps at FF against the block's
derated timing, at the setup of ``fr_ready``, which it reports as a note.

Time
====

The run took from 12:53 to 17:36 UTC, 4 hours 43 minutes: synthesis to
the clock tree 44 minutes, global routing 24, the detailed routing step
123 (113 of them in the router), filler, final stages and reports 11,
sign-off 42 (beside the release run), and the views and project checks
39.

CI (``.ci/run``, with an empty ``HOME``, in a clean clone of ef371c5) ran
beside R11's synthesis and placement and passed in 27 minutes.

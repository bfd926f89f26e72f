.. ============================================================================
.. r10_closure.rst : closure and release run on the changed RTL and flow
.. ============================================================================

=======================================
R10: Closure and Release Run
=======================================

R10 is ``make signoff`` in a clean clone, 8 threads. It was started at
commit ebb131d, which differed from R9 only in a first global route hook
that skipped the flow's repair. It was stopped by hand when it entered
global routing, since the trials on R9's database (``r9_grt_stop.rst``)
had shown that hook to stop as well. The clone was then brought to commit
a1d1113, which changes only ``flow/grt_pre.tcl``, ``flow/grt_post.tcl``
and run records, and ``make signoff`` went on from global routing. Every
stage up to the clock tree was therefore built from the same files as at
a1d1113. Its synthesis, floorplan, placement and clock tree equal R9's in
every figure below.

Changes against R7
==================

.. table:: Changes of R10 against R7

   ===================================== =========================================================
   Change                                Reason
   ===================================== =========================================================
   BIST busy level read by the ring      A ring reset during a march let a later request start a
   through a synchronizer that a ring    second run (review finding R3-1). An update during a
   reset does not clear, and transfers   ``gclk`` reset was sent without its BIST request (R3-2)
   marked after the reload request
   Constant and unread low bits of the   167 registers had no flop in the netlist, so the rtl
   span solver removed                   check compared what they fed over random cycles (R3-3)
   Slot, group and load-stage selects    They started the worst placed and routed paths of R7
   copied by destination group           (R3-4)
   A register left on a tree branch is   One FIFO head register on a branch net set the clock
   moved to the nearest leaf             slew and the earliest arrival of R7
   M7 every 21.6 um over the logic, two  The static solve of the R7 database gave 1.04% VDD and
   M7 pairs over each register file      0.83% VSS with half of R7's V6 and V7 cuts
   Repairs on placement parasitics       The flow's repair after global routing stopped with
   before global routing, timing repair  GRT-0228 on this database (run R9)
   after it
   ===================================== =========================================================

Placement and global route
==========================

The 20 worst ``gclk`` setup paths of the placement, at SS with placement
parasitics, are the same in func and bist. Thirteen start at
``u_span.load_edge_column``, the edge copy of the load stage's column
part, six at the edge copies of the group count, and one at
``u_span.load_col_min``. The worst has +12.6 ps, where R7's placement had
-6.6 ps at ``u_span.active`` (``r7_worst_paths.txt`` lists R7's worst
paths of each mode)::

    Startpoint: u_span.load_edge_column[1]$_DFFE_PP_
    Endpoint: u_span.g_slot[1].corner_min[42]$_DFFE_PP_
         3   75.5   75.5 v u_span.load_edge_column[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         8   45.2  120.7 ^ _106223_/Y (INVx2_ASAP7_75t_SL)
        21   51.3  171.9 ^ place9197/Y (BUFx6f_ASAP7_75t_L)
                   12.6   slack (MET)

In shift, the 20 worst ``gclk`` paths start at ``scan_in`` ports and at
registers that feed the register files, all with more than 5 ns to spare
at the 10 ns shift period.

The repairs ahead of global routing, on placement parasitics, found 8
slew and 1 capacitance violations with ``test_mode`` free and inserted 145
buffers in 7 nets, then repaired setup to a margin of 40 ps::

    [INFO RSZ-0038] Inserted 145 buffers in 7 nets.
    [INFO RSZ-0040] Inserted 129 buffers.
    [INFO RSZ-0051] Resized 527 instances: 120 up, 0 up match, 0 down, 407 VT
    [INFO RSZ-0032] Inserted 36 hold buffers.
    worst slack max 40.01
    worst slack min 16.52

Global routing had no overflow. On its parasitics setup read -21.6 ps,
and the repair after it closed that without a stop::

    worst slack max -21.61
    [INFO RSZ-0040] Inserted 19 buffers.
    [INFO RSZ-0032] Inserted 58 hold buffers.
    worst slack max 0.06
    worst slack min 20.12

Detailed routing took 69 minutes at 8 threads with a peak of 26.9 GB, and
ended with 0 markers after 23,940 in the first pass (R7: 71 minutes,
23,334). The final report of the flow read +13.4 ps of setup.

Sign-off
========

``signoff run`` on R10 passed 27 checks and failed two, with five not
applicable::

    FAIL  electrical   10 of 19 items passed, 382 s
    FAIL  record       19 of 21 items passed, 0 s
    SIGNOFF FAIL crw (not signed off): 27 passed; failed: electrical, record;
        not applicable: frozen, antenna, rebuilt, levels, faults

The main figures against R7 are listed below.

.. table:: Sign-off of R10 against R7

   ===================================== ================== ==================
   Figure                                R7                 R10
   ===================================== ================== ==================
   Setup slack, func and bist at SS      +5.9 ps            +13.4 ps
   Hold slack at FF                      +15.1 ps           +14.5 ps
   Clock slew (TT)                       50.8 ps            30.0 ps
   Clock skew                            86.0 ps            42.6 ps
   Port register skew, gclk at SS        30.5 ps            21.5 ps
   Slew, pins over 320 ps at SS          0 (worst 298.9)    23 (worst 332.4)
   Static drop, VDD and VSS              0.94%, 0.73%       1.03%, 0.79%
   DRC markers judged                    0                  0
   Stock-rule markers set aside          66,298             37,885
   of them V7.M8.AUX.2                   31,316             11,154
   of them V6.M7.AUX.2                   11,962             4,354
   Power, of it in the register files    190.0, 157.9 mW    190.2, 157.8 mW
   Synthesized cells, logic cells        71,434, 66,735     71,379, 66,799
   Registers                             7,028              7,071
   Placed cells, utilization             79,052, 55.8%      80,071, 56.1%
   Wire length                           448,407 um         436,188 um
   rtl check, register next states       6,769 of 7,223     7,768 of 7,768
   proved
   Crossings                             66                 89
   Mutants caught, all and control       28 of 30, 17 of 20 28 of 30, 17 of 20
   ===================================== ================== ==================

The select copies gave 7.5 ps more setup slack. The clock slew fell to
30.0 ps and the skew halved, since the tree builder left no register on a
branch net. The static solve that chose the grid had given 1.04% and
0.83%, and sign-off read 1.03% and 0.79%, while the markers of the two
grid via rules fell by 27,770. The rtl check proved every point, so no
register is left to random cycles.

Slew miss
=========

All pins over the limit are loads of one net, ``net7754``, driven by a
BUFx6f with 54 loads (``place7771``)::

    _083587_/A1      0.320000    0.332415   -0.012415 (VIOLATED)
    _083614_/A       0.320000    0.330266   -0.010266 (VIOLATED)

The repair ahead of global routing saw this net under the limit less 20%
on placement parasitics. The routed wire added more than that margin. A
faster Vt of the same driver, tried on the final database and parasitics,
gave 322.7 ps at SS and 337.2 ps at FF, so the net needs another buffer
and its loads routed again. The miss stands in ``signoff/pending``.

Record
======

Two recorded figures moved. ``excepted_endpoints`` rose from 396 to 414,
since the BIST busy level and the transfer mark of R3-1 and R3-2 added
crossings (66 to 89) whose endpoints the crossing bounds except. The wire
length fell 2.7%, with M7 freed over the logic. ``signoff run --record``
on R10 then rewrote ``runs/signoff.csv``.

Worst paths by mode
===================

The worst ``gclk`` setup path at SS and hold path at FF of each mode in
sign-off's timing reports of R10 are excerpted below (fanout, load in fF,
slew, delay and arrival in ns). Func and bist share their worst paths.
The worst hold path in every mode is a scan connection into a register's
scan input, whose hold check the timer keeps in every mode::

    func SS setup, slack +13.4 ps
      u_span.load_edge_column[2]$_DFFE_PP_ -> u_span.g_slot[1].corner_min[18]$_DFFE_PP_, 25 pins on the data path
        3 3.0705 0.0459 0.0772 0.4485 v u_span.load_edge_column[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        13 20.4796 0.0413 0.0346 0.4831 v place9505/Y (BUFx6f_ASAP7_75t_L)
        ...
        1 0.5793 0.0188 0.0216 1.2660 ^ _108229_/Y (OA21x2_ASAP7_75t_SL)
        0.0188 0.0000 1.2661 ^ u_span.g_slot[1].corner_min[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

    func FF hold, slack +14.5 ps
      u_span.g_slot[0].edge_value[62]$_DFFE_PP_ -> u_span.load_row_max[5]$_DFFE_PP_, 2 pins on the data path
        6 5.3307 0.0336 0.0398 0.2268 v u_span.g_slot[0].edge_value[62]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.0337 0.0007 0.2275 v u_span.load_row_max[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

    shift SS setup, slack +5624.8 ps
      scan_in[2] -> u_in.data_q[189]$_DFF_P_, 3 pins on the data path
        1 8.1526 0.1567 0.1902 4.5822 v hold14673/Y (HB4xp67_ASAP7_75t_R)
        1 2.3630 0.0228 0.0644 4.6466 v input530/Y (BUFx2_ASAP7_75t_L)
        0.0230 0.0011 4.6477 v u_in.data_q[189]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

    shift FF hold, slack +14.5 ps
      u_span.g_slot[0].edge_value[62]$_DFFE_PP_ -> u_span.load_row_max[5]$_DFFE_PP_, 2 pins on the data path
        6 5.3307 0.0336 0.0398 0.2268 v u_span.g_slot[0].edge_value[62]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.0337 0.0007 0.2275 v u_span.load_row_max[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

    bist SS setup, slack +13.4 ps
      u_span.load_edge_column[2]$_DFFE_PP_ -> u_span.g_slot[1].corner_min[18]$_DFFE_PP_, 25 pins on the data path
        3 3.0705 0.0459 0.0772 0.4485 v u_span.load_edge_column[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        13 20.4796 0.0413 0.0346 0.4831 v place9505/Y (BUFx6f_ASAP7_75t_L)
        ...
        1 0.5793 0.0188 0.0216 1.2660 ^ _108229_/Y (OA21x2_ASAP7_75t_SL)
        0.0188 0.0000 1.2661 ^ u_span.g_slot[1].corner_min[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

    bist FF hold, slack +14.5 ps
      u_span.g_slot[0].edge_value[62]$_DFFE_PP_ -> u_span.load_row_max[5]$_DFFE_PP_, 2 pins on the data path
        6 5.3307 0.0336 0.0398 0.2268 v u_span.g_slot[0].edge_value[62]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.0337 0.0007 0.2275 v u_span.load_row_max[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

Clocks
======

``make report-clocks`` (a step of ``make signoff``) gave the insertion
delay of each clock at its register and register file clock pins, with
the flow's extraction, in one session a corner. Every mode has the same
tree, and func and bist gave the same figures, as listed below. In shift
``scan_en`` holds each clock gate's test enable at 1, and OpenSTA passes
no edge through a gate so held, so the shift rows cover only the 4,194 of
6,926 ``gclk`` pins that no gate drives.

.. table:: Clock insertion delay of R10 (ps, late derate applied)

   ============ ======== ============ ======= ======= ======= ======== ===============
   Clock        Corner   Mode         Min     Mean    Max     Spread   Worst pin slew
   ============ ======== ============ ======= ======= ======= ======== ===============
   ``gclk``     SS       func, bist   330.4   361.6   384.2   53.8     50.4
   ``gclk``     SS       shift        330.4   363.6   384.2   53.8     50.4
   ``gclk``     FF       func, bist   189.4   213.5   230.5   41.2     28.9
   ``gclk``     FF       shift        189.4   214.2   230.5   41.2     28.9
   ``ring_clk`` SS       func, bist   178.8   185.5   195.0   16.2     22.6
   ``ring_clk`` SS       shift        178.8   180.0   181.6   2.8      22.6
   ``ring_clk`` FF       func, bist   104.8   108.7   113.8   9.0      15.3
   ``ring_clk`` FF       shift        104.8   106.0   107.8   3.0      15.3
   ============ ======== ============ ======= ======= ======= ======== ===============

The worst ``gclk`` pin slew is at a register file's read clock. Sign-off's
own figures, on its extraction and without the derate, were a mean
``gclk`` arrival of 338.4 ps at SS and 200.2 ps at FF, and a mean
``ring_clk`` arrival of 173.4 ps and 101.8 ps.

Project checks
==============

``make signoff`` ran every check of the project's own after sign-off, on
the final database and netlist, each with its self-test. Its summary,
with the sign-off line as it stood before the record was rewritten::

    PASS  flow                  flow: final database, netlist and GDS in .../base
    FAIL  signoff-run           SIGNOFF FAIL crw (not signed off): 27 passed;
                                failed: electrical, record
    PASS  views                 views: written to /work/r10/build/views
    PASS  views-check           check_views: PASS
    PASS  views-check-selftest  views-check-selftest: PASS (each broken copy failed)
    PASS  report-clocks         CLOCK gclk mode func corner SS registers 6926 ...
    PASS  check-scan            SCAN PASS: 16 chains, 589 shift edges, 2376 bits compared
    PASS  check-scan-selftest   check-scan-selftest: PASS
    PASS  check-bist            BIST PASS: fail map 001040 as expected, march 2560 cycles
    PASS  check-bist-selftest   check-bist-selftest: PASS
    PASS  check-xprop           XPROP PASS: tri_ready, fr_valid and ring_out known
    PASS  check-xprop-selftest  check-xprop-selftest: PASS (the broken copy failed)
    PASS  check-vt              PASS vt: 16611 of 79244 cells are SLVT, 21.0%, limit 35%
    PASS  check-vt-selftest     check-vt-selftest: the all-SLVT copy failed
    PASS  check-floorplan       check_floorplan: every item passed
    PASS  check-floorplan-selftest  every fault was caught

``make check-bist`` includes the sequence with a ring reset inside a march
and a request after it. The views check found the Liberty models up to
33.0 ps optimistic at SS and 22.3 ps at FF against the block's derated
timing, at ``fr_ready``, which it reports as a note. The run took from
07:25 to 10:34 UTC, of which 07:53 to 08:20 it stood stopped.

After the slew row had been added to ``signoff/pending``, ``signoff run
--record`` on the same results gave::

    OPEN  electrical   10 of 19 items passed, 420 s
    SIGNOFF OPEN crw (not signed off): 27 passed; open: electrical

``signoff run --release`` was not run, since it fails on any open item.

Next fix
========

With the repairs ahead of global routing in place, a trial of the global
route step on R10's clock tree database ran the slew repair on global
route parasitics as R7 did, with ``test_mode`` free and a 10% margin. It
did not stop, found the one net over the limit and buffered it::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    worst slack max 0.06
    worst slack min 20.12

That repair belongs in ``flow/grt_post.tcl`` ahead of the timing repair.
It is not in the flow yet, since no run has taken it through detailed
routing and sign-off.

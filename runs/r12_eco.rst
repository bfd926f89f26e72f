.. ============================================================================
.. r12_eco.rst : cull_off ECO on the routed database of run R11
.. ============================================================================

=======================================
R12: cull_off ECO on R11
=======================================

R12 is the functional ECO of release 1.1 (crw ECO Plan) built on the routed
database of run R11, release 1.0, with 8 threads. The patched RTL was
synthesized with the frozen synthesis script, its cones were built into a
copy of R11's ``5_route.odb`` by ``flow/eco_patch.tcl``, and the flow's
final stage wrote the database, netlist and GDS. R11's database was not
rebuilt: its files were copied from R11's build folder, and the base
level of R12 is R11 itself.

Synthesis of the patched RTL
============================

The patched RTL synthesized in 7 minutes into 70,560 cells, against 71,402
in the same count of R11's netlist. The cone
report of ``flow/eco_cones.py`` gives the fan-in of each register of the
ECO in the patched netlist, up to registers and ports, without synthesis
buffers, and for the two changed registers in the frozen netlist too::

    ECO cone of u_ring.cull_off_copy$_SDFFE_PN0P_ (new): 3 gates in the patched netlist
    ECO cone of u_ring.transfer_data[21]$_DFFE_PP_ (new): 10 gates in the patched netlist
    ECO cone of u_ring.cull_off_q$_SDFFE_PN0P_ (new): 7 gates in the patched netlist
    ECO cone of u_ring.ring_q[61]$_SDFFE_PN0P_ (changed): 7 gates in the patched netlist, 6 in the frozen one
    ECO cone of u_span.load_nocull$_DFFE_PP_ (changed): 28 gates in the patched netlist, 23 in the frozen one
    ECO cones: 5 registers, 25 gates copied, 10 base gates reused, 27 leaf nets

Yosys names a register after the cell type that it inferred, and that
name changed for ``u_ring.ring_q[61]`` (``$_SDFFE_PP0P_`` in R11,
``$_SDFFE_PN0P_`` now), so the script finds registers by the name before
the ``$``. Of the cones' 55 gates, 10 are the same logic as a gate of R11's
netlist that the routed database still holds, and their outputs are used
as they are. The other 25 were copied.

Placement and hold
==================

``flow/eco_patch.tcl`` created the three flops as SDFHx1, the scan twins of
their synthesized DFFHQNx1, each on the clock and scan enable nets of the
register beside it in the RTL: ``engine_copy[0]`` (``ring_clk``),
``transfer_data[20]`` (``ring_clk``) and ``engine_q[0]``
(``clknet_leaf_375_gclk_regs``). Each new flop follows its neighbour in
the neighbour's chain. The old cones of the two changed registers lost 4
gates, the rest of them still serving other registers::

    ECO: removed _096774_ (OA211x2_ASAP7_75t_SL)
    ECO: removed _122733_ (AO21x1_ASAP7_75t_R)
    ECO: removed _096773_ (NAND2x1_ASAP7_75t_R)
    ECO: removed _122732_ (NOR2x1_ASAP7_75t_R)

Every other cell stayed where it was. Each new cell took the run of fill
cells nearest its anchor (the register that it feeds, or for a new flop
its neighbour), and 41 fill cells were taken out under them. The new cells
landed between 0.27 and 1.30 um from their anchors. On placement
estimates, with both corners loaded, the inputs of the five registers and
the scan inputs next to the new flops had this hold slack against the
flow's margin of 20 ps::

    ECO: hold slack    -4.19 ps at u_ring.ring_q\[1\]$_SDFFE_PN0P_/SI, round 0
    ECO: hold slack    13.04 ps at u_ring.depth_copy\[9\]$_SDFFE_PN0P_/SI, round 0
    ECO: hold slack    33.08 ps at u_ring.cull_off_copy$_SDFFE_PN0P_/D, round 0
    ECO: hold slack    36.81 ps at u_ring.ring_q\[61\]$_SDFFE_PP0P_/D, round 0
    ECO: hold slack    58.94 ps at u_span.load_nocull$_DFFE_PP_/D, round 0
    ECO: hold slack    39.71 ps at u_ring.ring_q\[1\]$_SDFFE_PN0P_/SI, round 1
    ECO: hold slack    57.71 ps at u_ring.depth_copy\[9\]$_SDFFE_PN0P_/SI, round 1

The two scan inputs that now follow a new flop had lost the hold buffers
of the base's chain, and one HB4xp67 each brought them over the margin.
The worst setup slack through the new cells on the same estimates was
+348 ps at ``u_span.load_nocull`` and +179 ps at ``u_ring.cull_off_q``.
In all, 30 cells were added (3 flops, 25 cone gates, 2 delay cells) and 4
removed, and 67 nets lost their wires.

Route
=====

The first route of the touched nets, in the same session as the edits,
stopped in the router's first pass::

    [ERROR DRT-1231] Pin u_span.g_edge_load\[0\].a_q\[4\]$_DFFE_PP_/SE does not have access point

The pin is on ``net16947``, a branch of the scan enable tree with 52
loads that the ECO did not touch, at (46.7, 78.3) um, far from every new
cell. In the routed database the flop stands between two DECAPx1 fill
cells, which the base placed after its route, so the fill was taken out
for the route and placed again after it. The second route stopped at the
same pin. The list of touched nets, which the edit session now writes
with the extent of each net's pins, shows the cause to lie with the nets
that the load enable of ``load_nocull`` connects to. The copied gates of
that enable read the span solver's slot state (``_033664_``,
``_033673_``, ``_033709_``, ``_042879_``, 5 to 7 pins from y = 39 to 72
um) and ``net9215`` (30 pins from x = 21 to 61 um), and these nets lose
their wires and are routed again through the span solver's densest
region. The failing pin lies 6 um outside their extent. A retry in the
same session, with ``net16947`` unrouted too, counted its violations on
from where the failed route had left them (164, then 329, 480 and 664 at
the same points of the first pass), so the router keeps its state between
calls and a retry must start a new session. It stopped again, at
``u_span.g_slot[0].corner_min[52]$_DFFE_PP_/SE`` (``net16953``, at
(23.7, 58.6) um, 5 um outside the extent of ``net9215``).

The route is therefore a session of its own, ``flow/eco_route.tcl``, on
the database that the edit session writes, and the Makefile runs it again
with the net of each DRT-1231 pin unrouted, up to four times. The two nets
found here stand in ``eco/route_nets.txt``, with which every route now
starts.

With both nets unrouted from the start, the route of R12 ran without a
stop. The router went four times over the whole die, as it does on the
base, and then over the tiles with violations only::

    [INFO DRT-0199]   Number of violations = 595.
    [INFO DRT-0199]   Number of violations = 254.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:14:36, elapsed time = 01:00:19, memory = 24506.86 (MB), peak = 26702.10 (MB)

The antenna check found no violation, and the fill went back in, 106,006
fill and decoupling cells against 106,019 in R11.

Sign-off
========

``make signoff-eco`` ran ``signoff run signoff/crw_eco.toml`` on the ECO's
final database beside the project's checks. Sign-off failed three checks,
all on one net, and found everything else in order::

    FAIL  parasitics   0 of 3 items passed, 558 s
    FAIL  lvs          6 of 7 items passed, 738 s
    FAIL  routing      4 of 5 items passed, 1298 s
    ERROR record       0 of 1 items passed, 0 s

    1 of 81503 signal nets open: gclk (port gclk on M5 at 115.644 125.160 um does not reach clkbuf_0_gclk/A)

The ECO did not touch ``gclk``. Of the 81,477 nets of R11's final DEF,
194 differ in the ECO's, and among them are all 75 nets with the clock
tree's non-default rule (``CTS_NDR_0``): the detailed router, started on a
routed database, wrote every such net again. On ``gclk`` it rerouted the
branch at ``clkbuf_0_gclk`` and dropped the M4, M5 and M6 segments that
joined the route to the port on the north edge, so the port reaches
``delaybuf_18_gclk`` and ``clkbuf_0_gclk`` no more. Sign-off's extraction
says so too (``RCX-0114 Net 66059 gclk does not start from an iterm or a
bterm``). Timing with ``gclk`` unannotated is not final, and its slack is
given below only as read. The record check wants a row for ``crw-eco`` in
``runs/signoff.csv``, which only a passing run may write.

Every other check passed, the frozen table and the ECO goals among them::

    PASS  equiv        6 of 6 items passed, 335 s
    PASS  crossings    9 of 9 items passed, 465 s
    PASS  frozen       7 of 7 items passed, 489 s
    PASS  slack        54 of 54 items passed, 565 s
    PASS  gatesim      20 of 20 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1275 s
    PASS  rtl          6 of 6 items passed, 1290 s
    PASS  goals        7 of 7 items passed, 0 s

The figures against R11 are given in the following table.

.. table:: R12 against R11

   ======================================= ================ ================
   Figure                                  R11              R12
   ======================================= ================ ================
   Setup, func and bist at SS              +11.2 ps         +7.1 ps (as read)
   Hold, every mode at FF                  +15.4 ps         +6.8 ps (as read)
   Hold at SS                              +41.6 ps         +34.9 ps
   Setup, shift at SS                      +661.1 ps        +645.3 ps
   Setup at FF                             +265.7 ps        +272.6 ps
   Cells synthesized (sign-off's count)    71,379           70,537
   Cells added, removed, moved             --               30, 4, 0
   Nets routed again                       --               223
   Static drop                             1.03%            1.03%
   Power at 1.0 GHz                        190.2 mW         190.2 mW
   Stock DRC markers                       37,864           37,871
   Scan chains                             14 x 460, 461,   13 x 460, 2 x 461,
                                           163              165
   ======================================= ================ ================

The hold slack fell by 8.6 ps, which follows the rewritten clock trunks
and the open root rather than the ECO's 30 cells. Both figures are read
on a database with an open clock root and will be read again once the
route keeps the trunks.

The ECO goals were derived from the synthesized cones before the run:
cells added at most 69 (55 cone gates, 3 flops, 11 delay cells), cells
removed at most 29 (the frozen cones of the two changed registers), none
moved, and nets routed again at most 312 (a net on each signal pin of
those cells). The measured 223 include nets that the router moved.

Project checks
==============

The project's checks of ``make signoff-eco`` all passed on the ECO's final
results, each with its self-test, and the views of release 1.1 were
written from the ECO's database into ``build/views``::

    PASS  views                       views: written to /work/main/build/views
    PASS  views-check                 check_views: PASS
    PASS  views-check-selftest        views-check-selftest: PASS (each broken copy failed)
    PASS  report-clocks               CLOCK gclk     mode func  corner SS  registers  6927  insertion min  290.8 mean  320.5 max  347.8 ps  spread  57.0 ps
    PASS  check-scan                  SCAN PASS: 16 chains, 589 shift edges, 2373 bits compared
    PASS  check-bist                  BIST PASS: fail map 101040 as expected, march 2560 cycles
    PASS  check-xprop                 XPROP PASS: tri_ready, fr_valid and ring_out known at every sample
    PASS  check-vt                    PASS vt: 16619 of 79277 cells are SLVT, 21.0%, limit 35%
    PASS  check-floorplan             check_floorplan: every item passed

The chain table traced from the ECO's database has chains 7 and 14 at 461
flops, the other 13 ``gclk`` chains at 460 and chain 15 at 165, 7,067 scan
flops in all. The layout picture of R11 stays, since 30 cells among
193,723 do not show in it.

Times
=====

.. table:: Time of each stage of R12, 8 threads

   ================================================ ==========
   Stage                                            Time
   ================================================ ==========
   Synthesis of the patched RTL                     7 min
   Cone extraction and edits (``eco_patch.tcl``)    8 min
   Detailed route, with ``eco/route_nets.txt``      60 min
   Final stage and GDS                              8 min
   Sign-off and project checks side by side         22 min
   ================================================ ==========

The two route attempts that stopped on DRT-1231 took 25 and 35 minutes
before ``eco/route_nets.txt`` existed.

Trial with the root restored
============================

As a trial, outside the flow and not reproducible by ``make``, the ECO's
``5_route.odb`` was written as DEF, the ``gclk`` net of that DEF was
replaced by the one of R11's final DEF, and the DEF was read back and taken
through the final stage and ``signoff run`` with a copy of
``signoff/crw_eco.toml`` whose files name the result. Sign-off passed every
check but the record::

    PASS  parasitics   3 of 3 items passed, 300 s
    PASS  lvs          7 of 7 items passed, 664 s
    PASS  drc          3 of 3 items passed, 1141 s
    PASS  routing      5 of 5 items passed, 1182 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL crw-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Setup read +11.7 ps and hold +15.4 ps, against +11.2 ps and +15.4 ps in
R11, so the lower slack of R12 came from the open root and not from the
ECO. The other 74 rewritten trunks gave no fault. The flow must do the same
by script (hold the trunks out of the route, or put the root's base wire
back), and the trial's figures stand only for this diagnosis.

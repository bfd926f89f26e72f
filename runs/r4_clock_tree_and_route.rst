.. ============================================================================
.. r4_clock_tree_and_route.rst : clock tree, hold repair and routing
.. ============================================================================

=====================================
R4: Clock Tree, Hold Repair, Routing
=====================================

R4 takes the R2 placement (``base`` up to ``3_place.odb``) through the clock
tree, timing repair, global and detailed routing in the variant ``route1``.

Cause of the R3 hold failure
============================

R3's database holds 15,237 hold buffers (BUFx2_ASAP7_75t_R), not 180:
RSZ-0032 counts only the last pass. Repair stalled at -46.3 ps of hold
(TNS -1.09 ns) on scan inputs. Its -67.5 ps of setup was read before the
repair, which brought setup to +0.1 ps. Timing of the R3 database at the
fast corner showed three causes, all in the clock tree:

* The last level of the register tree spread over 110 ps (370 to 481 ps at
  SS). Level-4 buffers drove 13 leaf buffers each across up to 65 um, and
  the platform prices clock wire at 51 ohm/um, so single leaves took 90 ps
  at FF where others took 28 (``clkbuf_leaf_143_gclk_regs``).
* The register files hung on the leaf nets were clocked 6 to 77 ps after
  the flops of their own wrappers at SS, and up to 125 ps after their
  launching flops at FF, so a macro input needed up to 7 hold buffers.
* Scan inputs have no logic in front of them, so every ps of skew between
  neighbouring chain flops is a ps of hold to add, and BUFx2 gives 11 ps at
  FF.

The gated branches were not the cause: their flops sat at 397 to 450 ps,
inside the spread of the free tree. The dont-use of SDF* blocks only the
upsizing of scan flops, which does not help hold, so it stays.

Changes
=======

The following changes were made, all in ``flow/``:

========================== =====================================================
Setting                    Change
========================== =====================================================
``cts_pre.tcl``            ``set_wire_rc -clock -layer M5`` before the tree
``config.mk``              ``CTS_BUF_LIST = BUFx12_ASAP7_75t_L``
``cts_post.tcl``           one BUFx12 per register file beside its clock pins,
                           fed from the net above the tree buffer of its
                           nearest leaf
``cts_post.tcl``           ``repair_design`` after scan_en is freed
``cts_post.tcl``           setup repair, then hold repair with HB*xp67 freed
``config.mk``              ``PRE_FINAL_REPORT_TCL`` with M8 and M9 resistance
========================== =====================================================

Clock tree results
==================

The runs below were judged with placement parasitics, M5 clock wires and
the flow SDC with scan_en free (func and shift hold in one pass).

==================================== ========== ============ ============
Figure                               R3         R4 leaf feed R4 final
==================================== ========== ============ ============
gclk flops, latency spread at SS     110 ps     52 ps        67 ps
register files after wrapper flops   6 to 77 ps 22 to 31 ps  -33 to -15 ps
Setup WNS after repair (flow)        +0.1 ps    +0.05 ps     -2.5 ps
Hold WNS after repair (flow)         -46.3 ps   +20.0 ps     +15.1 ps
Hold cells                           15,237     6,372 HB4    5,669 HB4
Worst register file read path        not read   +57 ps       +94 ps
==================================== ========== ============ ============

The first R4 tree fed each register file buffer from the leaf level, which
clocked the register files 22 to 31 ps after their wrapper flops. Feeding it one
level higher saved 700 hold cells and gave the read paths 37 ps.

The first global route of R4 (no overflow) stopped in ``repair_design``::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
    (13, 53) usage=65535 limit=3300

``scan_en`` still drove all of its 7,052 loads on one net. Placement had
read it as a constant and left it unbuffered, and global routing warned
``GRT-0281 Net scan_en has a large fanout of 7052 terminals``. Taking the
clock nets off their non-default rules did not change the error. With
``repair_design`` after the enable is freed, the tree step buffers it::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 340 buffers in 1 nets.

Global and detailed routing
===========================

Global routing of the final tree had no overflow (19.95% of the derated
resources, M2 the fullest at 39.3%)::

    Total          3844855        766858           19.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 569162 um

Its repair with global-route parasitics (BUFx2 only, since the platform's
dont-use applies again in that step)::

    [INFO RSZ-0046] Found 298 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -7.837 |  -8.772 | ...
        final |       0 |     325 |            0 |    +0.1% |  20.013 |   0.000 | ...
    [INFO RSZ-0032] Inserted 325 hold buffers.
    global route report_wns   wns max -15.33
    global route report_tns   tns max -81.63
    setup violation count 16
    hold violation count 0
    max slew violation count 421

Of the 421 slew violators, 420 are loads of two constant nets that no
repair touches: ``net16`` from the tie cell ``_123496__17`` (191 loads,
171 of them AND2 inputs) and ``_010796_`` from its inverter ``_073998_``
(198 loads, 1.84 ns of slew against 320 ps). Why synthesis kept gates
with a constant input was not traced. The last is the
``test_mode`` port itself (356.5 ps), which placement left unbuffered
under case analysis.

Detailed routing started at once, on 6 threads, and was still running
when this record was written::

    [INFO DRT-0199]   Number of violations = 24792.   (iteration 0, 22 min)
    [INFO DRT-0199]   Number of violations = 3421.    (iteration 1, 27 min)
    Total wire length = 449316 um.
    Total number of vias = 830489.

Most markers are on M2 (eolKeepOut, end of line, shorts), with M5 and M7
nearly empty. By its 16th pass the router had come down to 37 markers and
had stayed at 37 for eight passes, so it was no longer converging. It was
still running when this record was committed::

    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0195] Start 16th stubborn tiles iteration.
    Total number of vias = 812898.

Detailed routing, the final stage and sign-off timing were not finished
here, so the routed slack, the final DRC count and the
sign-off figures are still open.

Left open
=========

* Setup at global route: -15.3 ps on 16 endpoints, all in the span
  solver's load stage (``u_span.load_offset`` to ``u_span.g_slot[0].depth``
  through a BUFx10 with 39 loads).
* The two constant nets and ``test_mode`` above break the slew limit and
  will fail the electrical check until they are buffered or removed.

.. ============================================================================
.. r5_first_full_pass.rst : frozen RTL from synthesis to GDS and sign-off
.. ============================================================================

=====================================
R5: Frozen RTL, First Full Pass
=====================================

R5 takes the frozen RTL through the whole flow to GDS in a clean clone, 8
threads, variant ``base``, and then through a full ``signoff run``. It
started at commit 603471b. Global placement stopped on a variable that the
flow clears before placement, and the clock tree step on ``insert_buffer``
(EST-0104), and each time the run went on from that stage at the commit
that fixed it (0fa35a7, then f51e083). The final stage was run again at
commit fe0da6c, after sign-off's Yosys had stopped on a net named like an
instance. Synthesis and floorplan took the same inputs at every one of
these commits.

Changes against R4
==================

=============================== ============================================
Change                          Reason
=============================== ============================================
``rtl/crw_ring.v``              a BIST update during a running march could
                                start a second, unreported run
``flow/plan.tcl``               a register file pin edge 42 nm from an M2-M5
                                via stack held R4 at 37 M4 markers
``flow/place_ties.tcl``         a tie net of 192 loads and an inverter net
                                of 198 broke the slew limit in R4
``flow/cts_post.tcl``           ``scan_en`` and ``test_mode`` ports drove
                                their loads without a buffer
``flow/final_rc.tcl``           nets named like the port buffers stopped
                                Yosys and Icarus on the final netlist
``flow/config.mk``              core size fixed at RTL freeze
=============================== ============================================

Stages
======

==================== ============ ========== =========== ===================
Stage                WNS (ps)     TNS (ns)   Time        Notes
==================== ============ ========== =========== ===================
Synthesis                                    3 min 36 s  71,457 cells
Floorplan                                    2 min       51.9% utilization
Global placement     -46.0        -0.087     7 min 23 s  835 ties split
Detailed placement   -2.3         -0.003     5 min
Clock tree                                   6 min 41 s  810 hold cells
Global route         -10.2        -0.122     29 min 30 s no overflow, hold 0
Detailed route                               62 min      0 markers
Final                0            0          6 min       4 slew misses
==================== ============ ========== =========== ===================

Slack is the flow's own, at SS with its parasitics (global route
estimates up to global routing, extraction at the final stage). The
register file of FIFO slice 3 now stands at x = 78.840 um, 0.486 um east of
its R4 place, and detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 2818.
    [INFO DRT-0199]   Number of violations = 1803.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Global routing, M2 the fullest layer::

    M2              629895        255310           40.53%             0 /  0 /  0
    Total          3836042        768460           20.03%             0 /  0 /  0

Sign-off
========

``signoff run signoff/crw.toml`` on the final database, netlist and GDS
of ``base`` took 15 minutes. 25 checks passed, and rtl, ir, electrical
and record failed::

    PASS  slack        54 of 54 items passed, 469 s
    FAIL  electrical   13 of 19 items passed, 465 s
            fail slew/func/SS: 15 pins over; worst _126610_/A 0.3679 ns (at most 0.32)
    FAIL  rtl          5 of 6 items passed, 886 s
            fail registers: 381 of 7223 registers' next states differ from the RTL
            note: 167 registers of the RTL have no partner
    FAIL  ir           0 of 2 items passed, 902 s
            fail drop/VDD: 3.9821 % (at most 2), 27.9 mV at u_fifo.slice[3].u_rf.u_macro
            fail drop/VSS: 3.6836 % (at most 2), 25.8 mV at u_fifo.slice[3].u_rf.u_macro
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL crw (not signed off): 25 passed; failed: rtl, ir, electrical, record

.. table:: Sign-off figures of R5

   ============================== ===================================
   Figure                         R5
   ============================== ===================================
   Setup slack, worst mode        +4.6 ps (func and bist, SS)
   Hold slack, worst mode         +12.0 ps (every mode, FF)
   Clock latency, gclk at SS      330 ps
   Clock skew, port skew          64.9 ps, 29.5 ps
   Clock slew                     37.6 ps
   Placed cells, cell area        78,991, 9,945 um2
   Utilization                    55.8%
   Wire length, vias              449,081 um, 811,467
   Power                          190.1 mW, 157.9 mW of it in the
                                  23 register files
   IR drop                        3.98% (VDD), 3.68% (VSS)
   DRC, LVS                       0 violations, pass
   ============================== ===================================

Causes
======

* Electrical. Eleven of the 15 pins are BIST multiplexer inputs behind the
  ``test_mode`` buffer. Every repair after the clock tree step held
  ``test_mode`` at 0, so no repair saw their slew on the routed wires. The
  other four miss by 1.7 to 3.3 ps. The ECO stage of run R6 repairs them.
* rtl. Synthesis removed 167 RTL registers, low bits of the span solver's
  edge, corner, intercept and depth values and of the z0 field, so their
  loads could not be matched by name. They are now listed under
  ``[[retimed]]``, and what they feed is compared over random runs.
* IR drop. The drop is 3 to 4% along both macro rows and 1 to 2% over the
  logic. The worst nodes are the centres of the register files, which
  draw 157.9 mW in all and reach the grid through the M5 straps that cross
  their M4 supply bars every 5.4 um. A denser grid over the macro rows
  needs a new floorplan stage and a full run.
* record. ``runs/signoff.csv`` did not exist yet.

Second sign-off run
===================

With the removed registers listed, ``signoff run signoff/crw.toml
--record`` on the same results (commit 9d9dac7) passed the rtl check and
wrote ``runs/signoff.csv``. The electrical and ir failures stand in
``signoff/pending``::

    PASS  rtl          7 of 7 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL crw (not signed off): 26 passed; failed: ir, electrical

make signoff
============

``make signoff`` in the same clone (commit ed5439e) found the flow's
results up to date, ran ``signoff run`` in full and the project's own
checks on the final database and netlist, each with its self-test::

    PASS  signoff-run       SIGNOFF OPEN crw (not signed off): 27 passed; open: ir, electrical
    PASS  check-scan        SCAN PASS: 16 chains, 586 shift edges, 2370 bits compared
    PASS  check-bist        BIST PASS: fail map 001040 as expected, march 2560 cycles
    PASS  check-xprop       XPROP PASS: tri_ready, fr_valid and ring_out known at every sample
    PASS  check-vt          PASS vt: 17631 of 78156 cells are SLVT, 22.6%, limit 35%
    PASS  check-floorplan   check_floorplan: every item passed
    0 of 12 steps failed

The floorplan check read 55.8% utilization with the fill cells left out,
region densities of 20.7 to 62.1% against 70%, no signal wire above M7 or
on M1 to M4 inside the keep-out, and 15 chains of 457 or 458 flops on
``gclk`` and one of 161 on ``ring_clk``.

.. ============================================================================
.. r7_grid_and_slew.rst : denser grid and slew repair, full run and sign-off
.. ============================================================================

=====================================
R7: Denser Grid and Slew Repair
=====================================

R7 takes the frozen RTL through the whole flow to GDS in a clean clone at
commit 3656f1e, 8 threads, variant ``base``, started by ``make signoff``,
which then ran ``signoff run`` in full and the project's own checks on the
final results. It ran without a stop.

Changes against R5
==================

=============================== ============================================
Change                          Reason
=============================== ============================================
``flow/pdn.tcl``: M7 straps     static drop of 3.98% on VDD in R5, worst at
every 5.4 um, M8 and M9 every   the centres of the register files, whose
10.8 um, M5 pairs every 1.08 um current reached M7 over up to 10.8 um of M6
over each register file
``flow/grt_post.tcl``: one      15 pins over the slew limit in R5, eleven of
slew and capacitance repair     them behind the ``test_mode`` buffer, which
after global route with         every repair had held at 0, and four that
``test_mode`` free and a 10%    missed by 1.7 to 3.3 ps once extracted
margin, then timing repair
=============================== ============================================

The grid was chosen by static solves of the R5 database with the R5
power (crw Specification, section 8), which gave 0.94% on VDD for it. The
hook was tried first on a copy of the global route database of R5, where
it found three nets, added six buffers and left no slew or capacitance
violator with ``test_mode`` free.

Stages
======

==================== ============ ========== =========== ===================
Stage                WNS (ps)     TNS (ns)   Time        Notes
==================== ============ ========== =========== ===================
Synthesis                                    4 min 6 s   71,434 cells
Floorplan                                    1 min 32 s  51.9% utilization
Global placement     -45.8                   7 min 21 s
Detailed placement   -6.6                    2 min 43 s
Clock tree                                   7 min 17 s  544 hold cells
Global route         -5.3                    41 min 27 s no overflow, hold +20
Detailed route                               70 min 55 s 0 markers
Final                +5.9         0          4 min 48 s
==================== ============ ========== =========== ===================

Slack is the flow's own at SS. At global route the stock repair left
-11.9 ps, and the repair of ``grt_post.tcl`` found one slew violation
with ``test_mode`` free, added two buffers and brought setup to -5.3 ps::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    worst slack max -5.25
    worst slack min 20.00

Global routing had no overflow. M7 lost 16% of its resources to the
straps and carried 0.87% of the demand::

    M5              667928         41220            6.17%             0 /  0 /  0
    M7              444767          3869            0.87%             0 /  0 /  0
    Total          3722928        766872           20.60%             0 /  0 /  0

Detailed routing ended clean after six optimization passes, with a peak
of 27.5 GB::

    [INFO DRT-0199]   Number of violations = 23334.
    [INFO DRT-0199]   Number of violations = 2974.
    [INFO DRT-0199]   Number of violations = 2057.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
========

``signoff run signoff/crw.toml`` on the final database, netlist and GDS
took 14 minutes. Every check passed but two, which failed only because
their pending rows no longer covered a failure::

    FAIL  electrical   19 of 20 items passed, 283 s
            fail pending/*: nothing fails under the pending row crw:electrical: remove the row
    FAIL  ir           2 of 3 items passed, 623 s
            fail pending/*: nothing fails under the pending row crw:ir: remove the row
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL crw (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The rows were removed from ``signoff/pending`` after this run (commit
bccdcf3). ``signoff run signoff/crw.toml --record`` on the same results
then passed and wrote ``runs/signoff.csv``::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make signoff
============

``make signoff`` in the same clone at commit fc1f5f8 found the flow's
results up to date, ran ``signoff run`` in full, now with the record
compared, and the project's own checks on the final database and netlist,
each with its self-test::

    PASS  signoff-run       SIGNOFF PASS crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check-scan        SCAN PASS: 16 chains, 586 shift edges, 2370 bits compared
    PASS  check-bist        BIST PASS: fail map 001040 as expected, march 2560 cycles
    PASS  check-xprop       XPROP PASS: tri_ready, fr_valid and ring_out known at every sample
    PASS  check-vt          PASS vt: 17727 of 78217 cells are SLVT, 22.7%, limit 35%
    PASS  check-floorplan   check_floorplan: every item passed
    0 of 12 steps failed

``signoff run signoff/crw.toml --release`` on the same results at commit
2d05625, which fails on any open item, passed as well::

    SIGNOFF PASS crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check read 55.8% utilization with the fill cells left out,
region densities of 20.9 to 62.0% against 70%, and 15 chains of 457 or 458
flops on ``gclk`` and one of 161 on ``ring_clk``.

.. table:: Sign-off figures of R7 against R5

   ============================== ==================== ====================
   Figure                         R5                   R7
   ============================== ==================== ====================
   Setup slack, worst mode        +4.6 ps              +5.9 ps (func, SS)
   Hold slack, worst mode         +12.0 ps             +15.1 ps (FF)
   Clock latency, gclk at SS      330 ps               334 ps
   Clock skew, port skew          64.9 ps, 29.5 ps     86.0 ps, 30.5 ps
   Clock slew                     37.6 ps              50.8 ps
   Slew, worst pin at SS          367.9 ps, 15 over    298.9 ps, 0 over
   Cell area                      9,945 um2            9,944 um2
   Wire length                    449,081 um           448,410 um
   Power                          190.1 mW             190.0 mW
   IR drop, VDD and VSS           3.98%, 3.68%         0.94%, 0.73%
   DRC, LVS                       0, pass              0, pass
   ============================== ==================== ====================

The port skew limit is 5% of the period, 50 ps. The clock slew limit of
the kit is 60 ps. The worst drop on VDD is now at a register file clock
buffer beside FIFO slice 1, 6.55 mV, and on VSS at the register file of
FIFO slice 0, 5.12 mV.

Sign-off's DRC judged no marker. It set aside 66,298 markers in 19 rules
that stock blocks break too, against 28,385 in R5. The growth is in the
via rules of the grid, V7.M8.AUX.2 (31,316, from 4,466) and V6.M7.AUX.2
(11,962, from 3,224), since M7 now crosses M6 and M8 four times as often.
The deck ran on 65 of the die's 325 windows, as in R5.

Causes of the changes
=====================

* Slew. The ``test_mode`` tree was buffered at global route, and no pin
  is over the limit in any mode or corner.
* IR drop. Each register file now has six M5 pairs and at least one M7
  pair above it, and the drop fell as the trial solve had shown.
* Clock slew and skew rose (37.6 to 50.8 ps, 64.9 to 86.0 ps) and stay
  within their limits. The worst clock pin, FIFO head register 223, hangs
  in R7 on a net of 13 loads over a 45 x 20 um box, driven straight from
  the buffer ``clkbuf_2_3_0_u_fifo.head_clock`` above the leaves. In R5 it
  was on a leaf net of 12 loads over 14 x 4 um. The tree builder gives a
  sink cluster of one register no leaf buffer, and register 223 was such a
  cluster. It was also the earliest gclk pin, which set the skew. The
  trace and the fix are in ``r7_clock_branch_register.rst``.

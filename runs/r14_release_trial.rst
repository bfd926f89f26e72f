.. ============================================================================
.. r14_release_trial.rst : make signoff of both levels at commit 751c39c
.. ============================================================================

=======================================
R14: Both Levels from a Clean Clone
=======================================

R14 is ``make signoff`` in a clean clone of commit 751c39c, 8 threads,
with ``build/`` empty at the start: the base of release 1.0 built again
from its frozen files, and the ECO of release 1.1 with the held route of
run R13. A first start of the same clone, at commit 7b056dd, whose base
files are the same, was ended by the machine's out-of-memory killer in
the base's detailed route while two other runs shared the machine; the
clone was then moved to 751c39c and ``make signoff`` started again with
nothing else running.

Base
====

Every one of the 16 steps of the base passed, and sign-off gave::

    SIGNOFF PASS crw: 28 passed

The views of 1.0 passed their check and its self-test, scan shift passed
on 16 chains, BIST gave the expected fail map (101040), the four-state
run, the SLVT share (21.0% of 79,251 cells) and the floorplan check
passed, and the insertion delay of ``gclk`` at SS in func was 330.2 to
384.4 ps, as in R11. The base built from a clean clone is therefore the
database of release 1.0 again.

ECO
===

Every project check of the ECO level passed (views of 1.1 and their
check, scan with 2,373 bits compared, BIST, four-state, SLVT 16,619 of
79,277 cells, floorplan), but sign-off failed on the faults of the held
route that run R13 describes: corner spacing on M2 (4) and M3 (16) and
5 shorts on M2 in the routing check, 5 M3.S.6 markers in the DRC check's
windows, 3 shorts in LVS. The parasitics and LVS checks also failed on
the pending rows of R12, whose open net the held route had removed, and
the record check had no row for ``crw-eco``. Setup read +11.2 ps and hold
+15.9 ps at FF, 70,537 cells were synthesized, and power was 190.17 mW.

The build folder of R14 was on a machine that has since been replaced,
and the figures above are the ones written down from its logs and
summary while it ran.

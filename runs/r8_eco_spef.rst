.. ============================================================================
.. r8_eco_spef.rst : ECO trial on R5 with the final parasitics read
.. ============================================================================

=====================================
R8: ECO Trial with Read Parasitics
=====================================

R8 runs the ECO stage of commit 3656f1e plus the change below, 4 threads,
on copies of the routed database, SDC and final SPEF of R5. It asks
whether the 888,815 markers of R6 came from the extraction that R6 ran in
the same session before routing. It was stopped in the third optimization
pass of detailed routing, when R7 reached detailed routing and the two
routers would not have fitted in memory together.

Change against R6
=================

=============================== ============================================
Change                          Reason
=============================== ============================================
``flow/eco.tcl`` reads the      R6 extracted the routed wires in the ECO
base variant's final SPEF for   session and then counted 888,815 markers at
every corner, and extracts      30% of the first routing pass, where plain
nothing                         reroutes of R5 counted 110
``flow/eco.tcl`` locks the      only new and resized cells move in the
unchanged cells around          legalization
legalization
``Makefile``                    the eco target builds the base variant to
                                its final stage, for the SPEF
=============================== ============================================

Repair
======

On the SPEF of R5 the session read sign-off's setup slack and nearly its
hold slack (+12.0 ps in sign-off)::

    worst slack max 4.60
    worst slack min 11.70
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
    ECO: 8 cells added, resized or moved, 5 nets to route again

Routing
=======

The router held 25.7 GB of memory at 4 threads. Its markers at the end
of each pass:

.. table:: Markers of R8 by routing pass

   ============================ ========== ==========
   Pass                         Markers    Time
   ============================ ========== ==========
   First pass, whole die        319        26 min
   1st optimization             245        27 min
   2nd optimization             243        4.5 min
   3rd optimization, 40%        179        stopped
   ============================ ========== ==========

Result
======

Without the extraction the router stayed in the hundreds of markers, as
the plain reroutes of R5 had, so the extraction in the R6 session was what
broke the routing. The reason inside the tool was not traced. The markers
of the untouched nets (M1 and M2 spacing, most of them) still fall slowly,
and no R8 route ended, so no database came out and nothing was signed off
from it. The layout stays that of R5 until R7.

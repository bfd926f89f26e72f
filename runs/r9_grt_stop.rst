.. ============================================================================
.. r9_grt_stop.rst : closure run stopped in global routing
.. ============================================================================

================================================
R9: Closure Run Stopped in Global Routing
================================================

R9 is ``make signoff`` in a clean clone of commit 6c22780, 8 threads. It
carries the RTL changes of review findings R3-1 to R3-4 (crw Design
Review), the register on a tree branch moved to a leaf in
``flow/cts_post.tcl``, and the grid with M7 every 21.6 um over the logic
and two M7 pairs over each register file (crw Specification, section 8).
It stopped in the global route step, so nothing was judged.

Stages before the stop
======================

.. table:: R9 against R7 up to the clock tree

   =============================== ============== ==============
   Figure                          R7             R9
   =============================== ============== ==============
   Synthesized cells               71,434         70,864 with macros
   Utilization at the floorplan    51.9%          53%
   Placed worst slack, SS          -6.6 ps        +12.6 ps
   Clock tree hold buffers         544            239
   Registers moved off a branch    (no fix)       0
   Setup after the tree's repair   +0.16 ps       +0.002 ps
   =============================== ============== ==============

The select copies of R3-4 took the placed worst slack from -6.6 to
+12.6 ps. The tree builder left no register on a branch net this time, so
the fix of ``cts_post.tcl`` moved nothing.

Stop
====

The flow's repair after global routing stopped at its first repair, after
about 50,000 of 80,704 drivers::

    repair_design -verbose
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
        (49, 207) usage=65535 limit=3300
    Error: global_route.tcl, 121 GRT-0228

An edge usage of 65535 is an underflow of the router's 16-bit count, at
the horizontal edge at about (26.7, 112.0) um, the west pin edge of FIFO
macro 0. The global route itself had no overflow. The step was run again
from R9's clock tree database outside the run, each time to the same
stop at the same edge.

.. table:: Trials of the global route step on R9's clock tree database

   ============================================= ====================================
   Trial                                         Result
   ============================================= ====================================
   As in R9, 4 threads in place of 8             GRT-0228 at (49, 207)
   Non-default rules taken off the 75 tree nets  GRT-0228 at (49, 207)
   Flow's repair skipped, ``grt_post.tcl``'s own GRT-0228 at (49, 207) in its
   repair_design on global route parasitics      repair_design
   repair_design on placement parasitics, then   Crash in the router's dirty net
   repair_timing on global route parasitics      update (signal 11)
   Both repairs on placement parasitics, then    Crash in the router's dirty net
   legalization in incremental routing           update (signal 11)
   Both repairs on placement parasitics before   No stop, no overflow, setup -21.6 ps
   global routing, setup margin 40 ps            and hold +8.4 ps on global route
                                                 parasitics
   Same, setup margin 70 ps                      +41.9 ps reached on placement
                                                 parasitics, 1,019 hold buffers
   Margin 40 ps, then repair_timing on global    No stop, setup +0.06 ps and hold
   route parasitics and incremental routing      +20.1 ps on global route parasitics
   ============================================= ====================================

Every repair that routed its changes incrementally stopped, while the
one global route of the whole block did not. Once the repairs had run
ahead of global routing, a timing repair after it routed its changes
incrementally without a stop. The last trial is the fix, and run R10
carries it (``r10_closure.rst``).

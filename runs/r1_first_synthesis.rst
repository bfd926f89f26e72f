.. ============================================================================
.. r1_first_synthesis.rst : first full-size synthesis and placement
.. ============================================================================

=====================================
R1: First Synthesis and Placement
=====================================

The first complete RTL, before commit 0ac4ac2, was synthesized flat with
the ORFS ASAP7 platform (LVT, RVT and SLVT, empty adder map, ``-noabc``)
and placed on the trial floorplan.

Synthesis gave 55,941 cells and 12,978 um2, macros included, 12% above the
planned 50,000 cells with ``TILES`` at 16. At 8, half of the lanes would go.
In the hierarchical netlist of R2 the 16 lanes hold 26,106 cells, so 8
would save roughly 13,000 cells and land about as far below the plan as 16
lies above it, while halving the tiles tested per clock. Neither value is
clearly nearer, so ``TILES`` stays at the planned 16, and the RTL is built
for 16 only.

Global placement missed the -50 ps bar by far::

    tns max -124940.53
    wns max -186.92
    Startpoint: u_span.base_depth_step[5]$_DFF_P_
    Endpoint: g_lane[6].u_lane.near_q[3]$_SDFF_PP0_

The worst paths ran from the segment base registers into the lanes' near
depth and edge sign registers, with about 33 gate levels, and from the ring
and prefetch registers into the triangle slots. Flat synthesis also merged
equal registers across modules, leaving 5,917 flops against about 7,000 in
the RTL, which moved logic between stages.

Fix. The walker's arithmetic was re-cut so that no stage holds more than a
three-operand add (a carry-save step and one adder), with a load register
ahead of the triangle slots. Synthesis keeps the module hierarchy until
mapping and flattens afterwards (R2).

Not checked in this run: hold, clock tree, routing.

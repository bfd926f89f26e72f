.. ============================================================================
.. r2_hierarchical_synthesis.rst : re-cut pipeline, hierarchy kept in synthesis
.. ============================================================================

========================================
R2: Re-cut Pipeline, Hierarchical Synthesis
========================================

The RTL of commit 47c06cd and the flow of commit c126a3c were taken through
synthesis, floorplan and placement (``make place``, 8 threads). Synthesis
keeps the module hierarchy until mapping and then flattens, so that equal
registers of different modules are not merged and the flat instance names
that the BIST constraints use survive.

Synthesis gave 71,675 cells and 14,576 um2, macros included, with 7,028
flops (7,022 scan flops and 6 synchronizer first stages) and 29 clock
gates. This is 1.43 times the planned 50,000 cells and within the
specification's ceiling of 100,000. The extra cells are the price of the
timing: the flat netlist of R1 was smaller but missed by 187 ps.

The floorplan script sized the core at 52% from the scan netlist, giving a
core of 241.650 x 120.960 um (29,230 um2)::

    Cells 9045 um2, macros 6133 um2
    Core 241.650 x 120.960 um, 51.9% utilization

Timing at the slow corner before and after repair and detailed placement::

    3_3_place_gp.odb   wns max -15.2   tns max -79.5   13 endpoints, u_span -> u_span
    3_place.odb        wns max -1.2    tns max -3.6     4 endpoints, u_span -> u_span

.. table:: Before and after

   ============================== ============ =============
   Figure                         R1           R2
   ============================== ============ =============
   Cells after synthesis          55,941       71,675
   WNS after global placement     -186.9 ps    -15.2 ps
   WNS after detailed placement   not run      -1.2 ps
   ============================== ============ =============

The remaining worst paths start at ``u_span.active``, which drives about 80
loads through four buffers in the segment-issue loop, so about 250 ps pass
before any logic. Duplicating that register would remove most of it.

The floorplan check passed every item on ``3_place.odb``: utilization
52.6%, no instance in the keep-out, routing obstructions on M1 to M4 over
it, every pin on its side, macros flush with the core edge in R0 (north)
and MX (south) with pins facing their channels, 16 chains (15 of 457 or
458 flops on ``gclk``, one of 161 on ``ring_clk``). Region densities were
as follows.

.. table:: Region density after detailed placement

   ============= ========
   Region        Density
   ============= ========
   input         33.2%
   fifo_north    27.7%
   fifo_south    30.2%
   span          56.5%
   banks_north   19.0%
   banks_south   21.5%
   lanes         52.7%
   output        47.3%
   ============= ========

SLVT cells were 29.0% of the synthesized netlist. After placement
``make check-vt`` counts 16,885 of 70,649 logic cells, 23.9%, against the
limit of 35%.
Early sign-off on the placed database passed lock, placement (taps), sdc,
constrained and exceptions in every mode. A sign-off run of the structure,
macros, grid and crossings checks on the same database, with a temporary
configuration that named it as the final layout, passed all four::

    PASS  grid         7 of 7 items passed, 41 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  macros       11 of 11 items passed, 44 s
    PASS  crossings    8 of 8 items passed, 82 s

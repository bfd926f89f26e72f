.. ============================================================================
.. r17_span_synthesis.rst : first full run of release 1.2, stopped
.. ============================================================================

=======================================
R17: First Run of Release 1.2, Stopped
=======================================

R17 is ``make signoff`` in a clean clone of commit a9f74b6, 8 threads. That
commit builds the block from one RTL again: the ``cull_off`` change of
release 1.1 is in ``rtl/``, with the two mended ring faults and the check
derates of the register files. Its clock tree was built 22 minutes after
the start and its global route 18 minutes later. The run was stopped in
detailed routing, because the repair after global routing had left setup
56 ps short, and the cause lay in synthesis.

Global route
============

The repairs ahead of global routing and the repair on global route
parasitics gave these lines (``5_1_grt.log``)::

    worst slack max -20.84
    worst slack min 20.00
    worst slack max -64.66
    worst slack min 0.83
    [INFO RSZ-0034] Found 5 slew violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 61 hold buffers.
    worst slack max -56.40
    worst slack min 20.01

On the same step run R11 ended at +0.06 ps. OpenSTA on ``5_1_grt.odb``
with global route parasitics gave 20 failing endpoints, all in the span
solver: ``base_depth[31]`` at -56.4 ps, ``base_depth[30]`` at -46.9 ps,
the group bases ``base_edge_max`` and ``base_edge_min`` from -35.9 to
-0.7 ps, and the slot corners ``corner_max[41]`` and ``corner_min[21]`` at
-10.0 and -5.1 ps. The worst path starts at ``issue_group[1]`` and runs
through 31 cells, and every gate on it is SLVT, so the repair had no Vt
left to swap.

Cause
=====

The RTL of ``crw_span`` differed from release 1.0 by one input port,
``cfg_cull_off``, and an OR at ``load_nocull``. Each module keeps its
hierarchy in synthesis, so ABC maps ``crw_span`` on its own, and its
result moved with that small change. OpenSTA on the synthesized netlist
(``1_2_yosys.v``) at SS with ideal clocks and no wires gave these arrivals
at the slowest endpoints of the span solver.

.. table:: Arrival at SS after synthesis, ideal clocks

   ===================================== ============ ============ ============
   Endpoint                              Release 1.0  a9f74b6      e78ecc2
   ===================================== ============ ============ ============
   ``base_depth[31]``                    849.4 ps     910.1 ps     849.4 ps
   ``base_edge_min[167]``                under 842    913.5 ps     under 842
   ``g_slot[1].edge_value[93]``          847.4 ps     under 903    847.4 ps
   ``g_slot[1].depth_corner[35]``        851.7 ps     908.1 ps     851.7 ps
   Area of ``crw_span``                  3,586.4 um2  3,486.0 um2  3,586.4 um2
   ===================================== ============ ============ ============

ABC gave a module 3% smaller whose slow paths all arrive about 60 ps
later, and placement and repair could not win that back. A target period
of 800 ps for ABC (``ABC_CLOCK_PERIOD_IN_PS``) was tried on the same RTL
and gave the same 910.1 ps at ``base_depth[31]``, since the flow's ABC
script uses the target only in its buffering and sizing steps. That
setting was not kept.

Fix
===

Commit e78ecc2 applies ``cull_off`` in ``crw.v`` to bit 446 (``nocull``)
of the word that the span solver loads. That bit feeds only
``load_nocull``, so the function is unchanged, and ``crw_span.v`` is again
the file of release 1.0. Its synthesis maps the module exactly as release
1.0, with the same area and the same arrival at every endpoint above. The
bench passed its 12 runs on that RTL. Run R18 is the full run of it.

Not checked
===========

R17 reached no detailed route, extraction or sign-off, so nothing of its
layout was judged. The check derates of the register files were read on
its floorplan only: with them a flop into ``wen_in`` of a 64x64 register
file shows a library setup time and hold time of 55.0 ps.

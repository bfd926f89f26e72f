.. ============================================================================
.. r6_eco_trial.rst : first ECO trial on the routed R5 database
.. ============================================================================

=====================================
R6: ECO Trial on the Routed Database
=====================================

R6 runs ``flow/eco.tcl`` (``make eco``, 4 threads) on a copy of the routed
database of R5, to repair the slew misses that sign-off found there. It was
stopped in detailed routing and gave no database.

Repair
======

With the wires of R5 extracted, the session read the same setup slack as
sign-off at SS, and a hold slack of +11.7 ps with ``scan_en`` free::

    worst slack max 4.60
    worst slack min 11.70

With ``test_mode`` free and a 5% slew margin, the repair found five nets
and buffered them. Setup and hold needed nothing::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    ECO: 10 cells added, resized or moved, 13 nets to route again

Routing
=======

The router read 705,246 guides, assigned tracks for every net and began
its first pass over the whole die. After 20% of that pass it counted no
marker, and after 30% it counted 888,815::

    Completing 20% with 0 violations.
    Completing 30% with 888815 violations.
    Completing 40% with 888815 violations.

The run was stopped there, about 35 minutes in. An earlier trial of the
same script, with hold repair to 20 ps (251 delay cells, 621 nets to route
again) and 8 threads, was stopped at 20% of the same pass for memory, with
no marker counted. What produced the markers was not traced. The
incremental global route, the removal and replacement of the fill cells
and the net renaming of ``final_rc.tcl``, which this trial ran first, are
the steps to examine next.

Result
======

No database. The layout that is signed off stays that of R5, whose 15
slew misses remain open.

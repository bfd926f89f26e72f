.. ============================================================================
.. r3_clock_tree_trial.rst : first clock tree on the R2 placement
.. ============================================================================

============================
R3: Clock Tree Trial
============================

The R2 placement went through clock tree synthesis with the register file
clock pins hung on the register tree after it was built, and timing repair
with a hold margin of 20 ps::

    repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 180 hold buffers.
    cts final report_wns   wns max -67.53
    cts final report_tns   tns max -2627.06
    hold violation count 2548

These lines were first read as the result, and they are not. RSZ-0032
counts only the last pass of the repair, and the database holds 15,237
hold buffers (BUFx2). The flow writes ``4_cts_final.rpt`` before its
``POST_CTS_TCL`` step, so the -67.5 ps of setup is from before the repair,
which brought setup to +0.1 ps. Hold stalled at -46.3 ps (TNS -1.09 ns),
mostly on scan inputs of the shift paths. The causes, all in the clock
tree, and their fixes are in the record of run R4.

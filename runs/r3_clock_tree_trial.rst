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

Hold was left at about -46 ps, mostly on scan inputs of the shift paths.
The likely causes are chains that cross gated and free clock branches, and
the platform's dont-use list, which bars the hold delay cells and the
resizing of scan flops. This trial decided the next work, and its fixes are
not yet in the flow.

.. ============================================================================
.. runs.rst : table of the implementation runs of crw
.. ============================================================================

==========
crw Runs
==========

Each run that decided something is listed below with its record. Slack is
at the SS corner with placement parasitics, or with global-route
parasitics from global routing on, 5% derates and 30 ps setup uncertainty.
Hold before the clock tree is not judged. No run has finished detailed
routing, so the DRC count is that of the router's last completed pass.

.. table:: Runs

   ===== =============================== ============ ========== ========== =========== ========== ======= =================
   Run   Change                          Stage        WNS (ps)   TNS (ns)   Hold (ps)   Overflow   DRC     Area
   ===== =============================== ============ ========== ========== =========== ========== ======= =================
   R1    First synthesis, flat           Global place -186.9     -124.9     not judged  not run    not run 55,941 cells
   R2    Pipeline re-cut, hierarchy      Detailed     -1.2       -0.004     not judged  not run    not run 71,675 cells,
         kept in synthesis               place                                                             52.6% of core
   R3    Clock tree trial on R2          Clock tree   +0.1       0          -46.3       not run    not run 15,237 hold buffers
   R4    Clock wires on M5, register     Global route -15.3      -0.082     +19.1       0          37      5,669 HB cells,
         file clock buffers, HB cells                                                                      area +3.7%
         for hold
   ===== =============================== ============ ========== ========== =========== ========== ======= =================

The records are ``r1_first_synthesis.rst``, ``r2_hierarchical_synthesis.rst``,
``r3_clock_tree_trial.rst`` and ``r4_clock_tree_and_route.rst``. The DRC
figure of R4 is the router's count at its 16th pass, where it had stopped
falling, with detailed routing still running. The placement picture of R2 is
``placement.png``.

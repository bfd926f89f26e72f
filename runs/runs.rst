.. ============================================================================
.. runs.rst : table of the implementation runs of crw
.. ============================================================================

==========
crw Runs
==========

Each run that decided something is listed below with its record. Slack is
at the SS corner with placement parasitics, 5% derates and 30 ps setup
uncertainty. Hold before the clock tree is not judged. No run has reached
global routing, so overflow and DRC counts are not yet available.

.. table:: Runs

   ===== =============================== ============ ========== ========== =========== ========== ======= =================
   Run   Change                          Stage        WNS (ps)   TNS (ns)   Hold (ps)   Overflow   DRC     Area
   ===== =============================== ============ ========== ========== =========== ========== ======= =================
   R1    First synthesis, flat           Global place -186.9     -124.9     not judged  not run    not run 55,941 cells
   R2    Pipeline re-cut, hierarchy      Detailed     -1.2       -0.004     not judged  not run    not run 71,675 cells,
         kept in synthesis               place                                                             52.6% of core
   R3    Clock tree trial on R2          Clock tree   -67.5      -2.63      -46         not run    not run 180 hold buffers
   ===== =============================== ============ ========== ========== =========== ========== ======= =================

The records are ``r1_first_synthesis.rst``, ``r2_hierarchical_synthesis.rst``
and ``r3_clock_tree_trial.rst``. The placement picture of R2 is
``placement.png``.

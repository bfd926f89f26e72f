# =============================================================================
# restore_nets.txt : base nets whose wiring the ECO's route gives back
# =============================================================================

# The detailed router, started on the base's routed database, rewrote every
# net with the clock tree's non-default rule, though the ECO touched none
# (run R12). On gclk it dropped the M4, M5 and M6 segments that join the
# route to the port on the north edge, which left the root open. The ECO
# touches no pin of gclk, so the base's wiring serves as it is; the other
# rewritten trunks stay connected and pass sign-off as the router left them.
gclk

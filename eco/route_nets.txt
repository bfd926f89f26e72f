# =============================================================================
# route_nets.txt : base nets routed again with the ECO's nets
# =============================================================================

# The route holds every net that keeps its wires as special wiring, and
# routes only the nets of the ECO and those below (flow/eco_route_held.py).
#
# A route on the database of run R11 itself stopped with DRT-1231 on a scan
# enable pin of each of these two nets (run R12). They are routed again here
# as well, as in the trial on R11's database that first routed clean.
net16947
net16953
# In that trial's first attempt, each of these held nets was left in a
# short or a spacing violation with a routed net on M2, which the router
# cannot mend while the held wire stays; the second attempt routed them
# too, with no violation.
_025571_
_033248_
_033738_
_055452_

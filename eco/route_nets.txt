# =============================================================================
# route_nets.txt : base nets routed again with the ECO's nets
# =============================================================================

# The router stopped with DRT-1231 on a scan enable pin of each net below
# when the ECO's nets were routed on the database of run R11 (run R12). The
# route starts with them unrouted, and adds any net that stops it again.
net16947
net16953

# =============================================================================
# registers.txt : registers of the cull_off ECO
# =============================================================================

# Register                Kind      Register beside it, for clock and scan
u_ring.cull_off_copy      new       u_ring.engine_copy[0]
u_ring.transfer_data[21]  new       u_ring.transfer_data[20]
u_ring.cull_off_q         new       u_ring.engine_q[0]
u_ring.ring_q[61]         changed   u_ring.ring_q[61]
u_span.load_nocull        changed   u_span.load_nocull

.. ============================================================================
.. design_review.rst : review findings on the crw plan
.. ============================================================================

===================
crw Design Review
===================

The plan was reviewed by readers who had no part in it, working concrete
cases through it step by step and reporting only faults that they could
show. Rows DR-1 to DR-12 come from that review. Rows R2-1 to R2-5 come from
a further reading of the fixed plan, and their fixes are decided in the crw
Interface Specification. Rows R3-1 and R3-2 come from a reading of the
reset rules against the ring RTL, and are decided in section 7.4 of that
specification. Rows R3-3 and R3-4 come from a reading of the synthesized
netlist and of the worst placed paths of run R7, and change the RTL after
its freeze. Rows E-1 to E-13 come from a reading of the crw ECO Plan for
the ``cull_off`` bit, before its RTL was written. Bench runs are named by
their ``test`` plusarg, and the cases E1 to E12 are those of the crw ECO
Plan, section 5.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With ``fr_ready`` registered, the output register acts on the ready of the previous cycle. After a long stall a segment is offered twice, and one can be lost when ready falls.
     - Serious
     - ``fr_ready`` drives the output register load and the queue read side directly, within its 400 ps budget.
     - ``test=stalls``
   * - DR-2
     - Intercepts of ±256 tiles saturate for a guard-band triangle whose long edge crosses at tile 480, so about 40% of the screen is never walked. An edge with a = 0 has no intercept.
     - Serious
     - ``x0`` and ``dx`` are 17-bit with 7 fraction bits, rounded outward. An edge that bounds no column is sent saturated on its open side with ``dx`` = 0.
     - ``test=geometry``
   * - DR-3
     - ``z0`` at the box origin can lie outside 0 to 1 (-0.7 for a plane through 0.1, 0.1 and 0.9 at three screen corners). Wrapped or saturated, tiles near the 0.1 corner are culled against a zmax of 0.5.
     - Serious
     - ``z0`` is 34-bit signed, corner depths are clamped before rounding, and setup sets ``nocull`` for a plane that does not fit.
     - ``test=zcull``
   * - DR-4
     - An accept mask built on the stored zmin lets triangle B at 0x5000 pass over triangle A at 0x3000 while the write-back of A is still in flight after a clear to 0xFFFF.
     - Serious
     - The accept mask is removed. The walker reads zmax only and keeps zmin for the ROP.
     - ``test=zcull``
   * - DR-5
     - A depth clear sent over the ring is not ordered with the triangles, so new geometry is tested against old zmax, and late write-backs of the old frame cull it.
     - Serious
     - The clear is a command word on the triangle link. A 4-bit epoch on segments and depth writes drops the old write-backs.
     - ``test=zcull``
   * - DR-6
     - Under sustained input a BIST request that waits for idle never starts, a triangle accepted at the idle edge meets the first march write, and a registered ``tri_ready`` accepts a word after ``grst_n`` falls.
     - Serious
     - The request lowers ``tri_ready`` first and switches the multiplexers after the block drains, at least two edges later. ``tri_ready`` is the AND of its flop and the registered reset.
     - ``test=bist`` and ``test=resets``
   * - DR-7
     - The post-reset clear ran before the configuration arrived from the ring, so the first words of every bank held 0 and culled whole rows. A ring reset then a ``gclk`` reset turned the block into engine 0.
     - Serious
     - The clear waits for the reload, and ``tri_ready`` stays low until an update has set ``configured``.
     - ``test=resets``
   * - DR-8
     - Lanes and bank wrappers, about 3,800 um2 of cells, were planned in a 4,494 um2 band, 85% full before scan, repair and hold buffers. The output region was at 77%.
     - Serious
     - Banks at a 16 um pitch and FIFO macros at 14 um leave channels for wrappers and hold buffers, and the lanes spread into them. No region is planned above 65%.
     - Region density from the floorplan check after placement, run R2 (at most 56.5%)
   * - DR-9
     - The locked ceiling of 100,000 cells is twice the plan, so a 140,000-cell netlist would pass a size check at 1.5 times the figure.
     - Serious
     - None to the ceiling, because synthesis settings alone move the count by half. The plan is held by the cell count of the first synthesis against 50,000.
     - First-synthesis run record R1 (55,941 cells) and R2 (71,675 cells, see its record)
   * - DR-10
     - ``TILES`` from 9 to 15 needs two macros per bank. At 12 a bank holds 340 tiles, and the block needs 31 macros.
     - Minor
     - ``TILES`` is 16, or 8 with two macros per bank.
     - None needed beyond the stated range
   * - DR-11
     - A throughput goal of 0.98 passes a walker that loses one cycle per triangle on triangles of 49 segments.
     - Minor
     - The goal is 0.99, over a workload with runs of back-to-back single-segment triangles.
     - ``test=workload``
   * - DR-12
     - Smaller errors in the plan: the latency count, the hold buffers missing from the cell estimate, the BIST cycles with both backgrounds, depth writes at index 4,080 or more, and a ring capture just after a ``gclk`` reset.
     - Minor
     - Latency 10 cycles with the block idle, 3,300 hold buffers counted, BIST about 2,700 cycles, such writes dropped, BIST status kept until the ring has seen done low.
     - ``test=latency``, ``test=zcull``, ``test=bist`` and ``test=resets``
   * - R2-1
     - The epoch advanced at the end of a clear, so write-backs from before it that arrived during the clear, or sat in the write pipeline, were still accepted.
     - Serious
     - The epoch advances in the first cycle of the clear, before its first write, and every depth write is dropped during the clear, including those in the write pipeline.
     - ``test=zcull``
   * - R2-2
     - Stepped intercepts wrap beyond the 17-bit field, and rounding of ``dx`` lets them drift inward by up to half a tile over 134 rows.
     - Serious
     - Intercepts are kept at 25 bits up to the clamp, and setup rounds ``dx`` outward as well as ``x0``.
     - ``test=geometry``
   * - R2-3
     - A second BIST run can report the pass of the first, because the ring-side done is still set when the new run starts.
     - Serious
     - The ring-side done clears at the requesting update and sets only after the ``gclk`` done has been seen low and then high.
     - ``test=bist``
   * - R2-4
     - Clears with no segment sent between them step the 4-bit epoch 16 times within one ROP round trip, so an old write-back matches again.
     - Serious
     - The epoch advances only if a segment has been sent since the last advance. The fine raster and ROP hold at most 6 segments with write-backs pending.
     - ``test=zcull``
   * - R2-5
     - A ``gclk`` reset restarts the epoch at 0 while the ROP still holds write-backs from before it, which can then match.
     - Serious
     - The fine raster and ROP are reset with the walker, or discard those write-backs before ``grst_n`` is released.
     - ``test=resets``, with write-backs outstanding at the reset
   * - R3-1
     - A ring reset clears the ring's record of an outstanding BIST run. An update that requests a run, made after the reset while a march begun before it is still running, reaches ``gclk`` after that march ends and starts a second run that no update asked for.
     - Serious
     - The BIST sequencer drives a busy level from the taken request until done rises, read on the ring side through a synchronizer that a ring reset does not clear. A request made while it is high starts no run and reports the run in progress.
     - ``test=bist``, with a ring reset inside a march and a request after it whose update lands in the march or in the post-BIST clear, and ``make check-bist`` with the same two
   * - R3-2
     - An update made during a ``gclk`` reset that abandons a march, or in the first ring cycles after it, is sent before the ring sees the reload request, so it carries no BIST request. The run is never repeated and ``bist_done`` never rises.
     - Serious
     - After a ``gclk`` reset the ``gclk`` side applies only a transfer that the ring started after it saw the reload request, and drops an earlier one, so the reload carries the outstanding request.
     - ``test=bist``, with a plain update and with a BIST update at the first ring edge after a ``gclk`` reset inside a march
   * - R3-3
     - 167 RTL registers have no flop in the netlist, so the rtl check compares what they feed over random cycles only. They are low bits of the span solver's edge, corner, intercept and depth values that are constant or that no output reads.
     - Minor
     - The constant bits are wires and the unread bits are neither loaded nor stored. The lanes append the four zero bits to each edge and depth value.
     - rtl check of run R9 (every point proved, no register listed as removed), ``test=geometry`` and ``test=zcull``
   * - R3-4
     - The slot select ``active``, the load-stage row offset and column part, and the group count each drive several hundred multiplexer inputs through buffer trees, and limit the worst setup paths of run R7 (``u_span.active`` starts 7 of the 20 worst, at +5.9 ps routed).
     - Minor
     - Each is copied by destination group (control, bracket, box and row values of each edge, and the edge sums of the load stage), and the original serves what remains.
     - All bench runs, the rtl check and the setup slack of run R9
   * - E-1
     - Idle block with ``fr_ready`` low: T1 (many segments), T2 and T3 are accepted on three cycles, T1 stops issuing once its credits are taken, T2 waits in the second slot, and T3 moves through the prefetch into the load register (edge E5 of the crw Specification, section 3.2) and samples ``cull_off`` = 0 there. When ``cull_off`` is then set, T3 still culls although E3 expects the third triangle not to, and the table has no row for the load register, nor for a prefetch entry taken at the very edge at which ``cull_off_q`` changes, which also gets the old value.
     - Serious
     - The load register has a row of its own with the old value, and a triangle taken at the edge at which the ``gclk`` copy changes uses the old value. E3 is checked against the port rule of E-2.
     - Case E3 of the crw ECO Plan, section 5
   * - E-2
     - One-segment triangles are accepted one per clock with ``fr_ready`` high, and ``cull_off`` is set at ``ring_clk`` edge k. The ``gclk`` copy changes at some edge up to 30 ns later (three ``ring_clk`` cycles, more behind a transfer in flight), so any of about 30 triangles can be the first unculled one, and a bench that sees only the ports and the ring has no rule for which outcomes are right.
     - Serious
     - The crw ECO Plan, section 4, and the crw Interface Specification give the rule in port terms. A triangle with a segment sent before the update uses the old value, one accepted more than 10 ``ring_clk`` cycles after it uses the new one, and each triangle uses one value, with a single change in triangle order.
     - Cases E3 and E11
   * - E-3
     - ``ring_rst_n`` rises at ``ring_clk`` edge r and an update with ``cull_off`` = 1 is made at r + 1, with no transfer under way. The crw Interface Specification, section 7.4, holds this update until the synchronizers have refilled, up to five cycles, so the ``gclk`` copy changes later than the three cycles that the plan gives for an idle link.
     - Minor
     - The bound of 10 ``ring_clk`` cycles covers an update during a transfer and one made in the first cycles after a ring reset. With the link idle and the ring settled the copy changes within 2 cycles.
     - Case E11
   * - E-4
     - An update with ``cull_off`` = 1 and engine 5 is made, and ``ring_rst_n`` falls one ``ring_clk`` cycle later while its transfer is under way. The withdrawn word is applied only if ``gclk`` had taken it, and neither the plan's sentence that the ``gclk`` copy keeps its value nor E6 gives the outcome for this case.
     - Minor
     - ``cull_off`` applies exactly when the rest of its transfer word applies, as the crw ECO Plan, section 4, now states.
     - Case E12
   * - E-5
     - E1 to E10 hold no reset in mid-traffic with ``cull_off`` set and no access in the first cycle after a reset ends, which the requirements ask for each reset. An update in the first ``ring_clk`` cycle after ``ring_rst_n`` rises applies the cleared register and must turn culling back on within five cycles, and an update with ``cull_off`` = 1 in the first cycle after ``grst_n`` rises must reach ``gclk`` with the reload, and neither is tested.
     - Serious
     - The ECO bench adds each reset alone under traffic with ``cull_off`` set, both orders of the two resets, and a capture and an update in the first ``ring_clk`` cycle after each reset.
     - Cases E6 to E9
   * - E-6
     - The next state of ``transfer_data[21]`` is ``cull_off_copy`` when a transfer starts. If a transfer on an idle link starts at the update edge itself, ``cull_off_copy`` still holds its old value at that edge, so bit 21 carries the old ``cull_off`` while the other bits carry the new fields, and the new value reaches ``gclk`` only with a later transfer.
     - Minor
     - None needed. A transfer starts no earlier than the edge after the update, because the update first sets the pending flag, so bit 21 takes ``cull_off_copy`` as bits 18:0 take the other ring copies.
     - Case E1
   * - E-7
     - Splicing ``cull_off_q`` into a ``gclk`` chain lengthens it by one, which flips the chain's output parity because every SDFH stage inverts, and the ring chain grows by two. The plan runs only the bench, so the scan shift and BIST simulations on the ECO netlist are not planned, and the chain lengths handed over with release 1.0 become wrong.
     - Serious
     - The scan shift simulation of all 16 chains, with the chain table traced from the ECO's database, and the BIST simulation run on the ECO's final netlist. The crw BIST and Scan Protocol gives the new chain lengths.
     - ``make signoff``: check-scan, check-scan-selftest, check-bist and check-bist-selftest on the ECO
   * - E-8
     - The plan names no keep list and no exception for the [frozen] table. Keeping ``clock_tree`` fails on the three new flops as added sinks, keeping ``placement`` or ``logic`` fails on every swept gate and every copied cone gate, and keeping none of them guards nothing.
     - Serious
     - Added cells carry the prefix ``eco_`` or their RTL register name. The frozen table keeps ports, pins, pin order, outline, placement and clock tree, and lists the added cells by those names, with the reason.
     - ECO sign-off, frozen check
   * - E-9
     - Ceilings derived from the size of the changed cones miss what the round changes outside them. The nets rerouted include the three leaf clock nets, the scan splice nets and every existing net given a new pin, while cells_moved must be 0 because every other cell is locked, and a cone-sized ceiling there would let moved cells pass.
     - Serious
     - ``cells_moved`` has a ceiling of 0. The ceilings on cells added and removed and on nets routed again are derived in the ECO's run record from the synthesized cones and the nets they connect to, with the margin stated.
     - ECO sign-off, frozen figures against the goals
   * - E-10
     - The plan reroutes the nets whose pins changed and keeps every other wire, but the detailed router also moves neighbouring wires and the clock trunks whatever their wire type or dont_touch, as sign-off's ECO notes say. Rerouting the leaf clock nets of ``engine_copy``, ``transfer_data[20]`` and ``engine_q`` then changes wires and clock arrivals of frozen flops and raises nets_rerouted above the list of changed nets.
     - Serious
     - The ECO's sign-off counts every net whose wires changed, and times every mode at both corners again. Splicing wires from a scratch session is not used, because the count and the full timing run show the effect directly.
     - ECO sign-off, nets_rerouted and timing in func, shift and bist at SS and FF
   * - E-11
     - No timing or hold repair follows the edit, and section 7 judges setup only. ``ring_q[61]`` sits in the clock-gated ring shift register while ``cull_off_copy`` is on the ungated leaf of ``engine_copy``, so the new capture path spans two branches of the ring tree through one multiplexer with no hold buffer, and the three scan splices get no shift-mode hold repair at FF.
     - Serious
     - The ECO script checks the hold slack of every register input it touches on placement estimates, and puts delay cells in front of those under the flow's 20 ps margin. Sign-off then times every mode at both corners.
     - ECO script log and ECO sign-off timing
   * - E-12
     - The new flops, the OR gate and the copied cone cells are created by script with their supply pins unconnected, and the round has no global_connect, so LVS fails on an unconnected supply. Rerouted long nets such as the scan splices can break antenna rules again, and the round has no antenna repair before fill.
     - Minor
     - The script connects supplies after the edit, and the antenna check and repair run before fill.
     - ECO sign-off (LVS, antennas and DRC)
   * - E-13
     - Release 1.0 ignored update bits 63:20 without asking for 0 there. A 1.0 driver that captures the status, replaces bits 19:0 and shifts the rest back unchanged writes ``bist_done`` (status bit 20, 1 after every boot BIST) into update bit 20, so under release 1.1 culling turns off silently.
     - Serious
     - None to the bit, because the specification's register map places the update field at bit 20. The crw Interface Specification, section 7.2, now asks for bits 63:21 at 0 and update fields written from the driver's own configuration, never from a captured status word.
     - Not covered by a bench case. The behaviour stands in the crw Interface Specification, section 7.2

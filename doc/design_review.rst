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
its freeze. Bench runs are named by their ``test`` plusarg.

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

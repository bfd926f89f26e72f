.. ============================================================================
.. spec.rst : datasheet of the coarse raster walker
.. ============================================================================

==================
crw Specification
==================

1. Design
=========

1.1 Summary
-----------

The coarse raster walker ``crw`` sits between triangle setup and the fine
raster in each of the eight raster engines of the GPU. It accepts one
triangle per transfer, walks the tile rows that its engine owns, tests 16
tiles of a row per clock against the three edges and a coarse depth store,
and sends every row segment with a covered tile to the fine raster. The ROP
writes updated depth bounds back into the store. The block is one flat
ASAP7 level, top module ``crw``, clocked by ``gclk`` at 1.0 GHz, and one GDS
serves all eight engines. It was planned at about 48,800 standard cells.
Its synthesis in run R7 held 71,434 standard cells, 1.46 times the plan
(section 3.1), and that of run R18, release 1.2, 71,477, of which 66,894
are logic cells, with 23 SRAM macros in a core of 241.650 x 120.960 um and
a die of 245.970 x 125.280 um (section 7.1). Its ports, words, ring
registers and ordering rules are those of the crw Interface Specification.

Engine e owns the tile rows whose number modulo 8 equals e. A 3840 x 2160
screen has 240 x 135 tiles of 16 x 16 pixels, so engines 0 to 6 own 17 rows
and engine 7 owns 16. One engine therefore holds at most 17 x 240 = 4,080
tiles, which the coarse-Z store keeps in 4,096 entries.

RTL freeze: declared with run R5, at the commit that fixed the BIST
update made during a running march. The outline is fixed from that RTL's
synthesized area (section 7.1). A later RTL change needs a reason from a
report, a review finding or a failing test. Four such changes followed,
each with its finding in the crw Design Review (R3-1 to R3-4): the BIST
request across a ring reset or a ``gclk`` reset, the removal of constant
and unread low bits of the span solver, and copies of its most loaded
selects. Release 1.2 adds three more: the ``cull_off`` bit in the RTL,
and two faults of the configuration ring, each shown by a failing bench
run (crw Verification Plan, sections 2.3 and 2.4). The outline did not
change.

Release 1.0 rests on this RTL freeze and the four changes after it. Its
record is the first table below. Run R10, the first full run of the changed
RTL, missed the slew limit on one net. Run R11 added a slew repair on
global route parasitics to the flow, and its ``make signoff`` from a clean
checkout of the release commit gave SIGNOFF PASS, with the hand-off views
built and every project check passing.

.. table:: Release

   ============ ==================================================
   Field        Value
   ============ ==================================================
   Release      1.0
   RTL          Frozen with run R5, changed for R3-1 to R3-4
   Commit       ef371c5
   Sign-off     Run R11, SIGNOFF PASS, and ``signoff run
                --release`` passed on its results
   ============ ==================================================

Release 1.1 leaves the frozen RTL, the flow up to the routed database and
the constraints as they are, so ``make signoff`` still builds the 1.0
database first. It adds the ``cull_off`` bit of the crw Interface
Specification, section 7.2, as a functional ECO on that database (crw ECO
Plan), corrects the hand-off views and closes three gaps of the bench. Its
record is the table below.

.. table:: Release 1.1

   ============ ==================================================
   Field        Value
   ============ ==================================================
   Release      1.1
   RTL          Release 1.0 with the patch ``eco/rtl.patch``
   Commit       e8b4087
   Sign-off     Run R16, ``make signoff`` of both levels from a
                clean checkout: SIGNOFF PASS for ``crw`` and for
                ``crw-eco``, every project check passing on both
   ============ ==================================================

Release 1.2 is laid out by a full run of one RTL again. That RTL holds
the ``cull_off`` bit and mends two faults of the configuration ring: an
update made during a ``gclk`` reset now reaches the post-reset clear, and
a ring reset near the end of a BIST run no longer loses the run's report
(crw Interface Specification, section 7.4). The constraints also derate
the register files' setup and hold requirements by 10%. The ECO of
release 1.1 and its scripts stay in the tree, outside the build (crw ECO
Plan, section 1). Its record is the table below.

.. table:: Release 1.2

   ============ ==================================================
   Field        Value
   ============ ==================================================
   Release      1.2
   RTL          Release 1.1 as one RTL, with the ring mended
   Commit       a65636d
   Sign-off     Run R19, ``make signoff`` from a clean checkout:
                SIGNOFF PASS, ``signoff run --release`` passed,
                every project check passed. Its figures equal
                those of run R18, recorded at this commit
   ============ ==================================================

Release 1.3 corrects the GDS of release 1.2. Four V7 arrays of the power
grid had cuts that reached past the M8 strap over them, and the grid
script now removes such vias (section 8). Sign-off also runs the
project's via rules over the whole die. The RTL, the netlist and the
figures are those of release 1.2. Its record is the table below.

.. table:: Release 1.3

   ============ ==================================================
   Field        Value
   ============ ==================================================
   Release      1.3
   RTL          Release 1.2
   Commit       a5153d4
   Sign-off     Run R21, ``make signoff`` from a clean checkout:
                SIGNOFF PASS, ``signoff run --release`` passed,
                every project check passed
   ============ ==================================================

1.2 Size Parameter
------------------

The number of tiles per segment, T, sets the lanes of the row tester and
the banks of the coarse-Z store. The block is built for T = 16, and its RTL
has no parameter for T. The value 8, with two macros per bank, is the only
other one that keeps 23 macros, and it would need an RTL change.

A bank holds 4,080 / T tiles at two tiles per 64-bit word, so it needs
4,080 / T / 2 words against the 128 words of one macro. At 16 this is
127.5, so one macro per bank and 16 bank macros. At 8 it is 255, so
two macros per bank and again 16 bank macros. Every value from 9 to 15 needs
between 136 and 227 words, so two macros per bank and 18 to 30 bank macros,
which breaks the count of 23. At 12, for example, a bank holds 340 tiles in
170 words, and the block needs 31 macros.

The value 8 is the fallback if the first synthesis lands far above 50,000
cells. The first synthesis (run R1) gave 55,941 cells, so T stayed at 16
(section 3.1).

2. Function
===========

2.1 Walk Order
--------------

Triangles and command words leave the 64-entry FIFO in the order they were
received. For each triangle the span solver visits the owned rows from
``row_min`` to the clamped ``row_max``. The triangle load computes every
intercept at the top of the first owned row, which needs ``dx`` times at
most 7, and each owned row then advances it by 8 ``dx``. Intercepts are kept
at 25 bits up to the clamp, because a 17-bit ``x0`` plus 135 steps of a
17-bit ``dx`` stays below 2^24 in magnitude. The bracket, the clamp to the
box and the cut into segments follow the crw Interface Specification,
section 4.1.

2.2 Row Tester
--------------

The row tester holds 16 lanes, and lane b always serves coarse-Z bank b,
which holds the tiles whose column modulo 16 is b. For a segment starting
at column s, lane b tests column 16 floor(s / 16) + b, plus 16 where
b < s mod 16. No bank data therefore crosses between lanes.

Each lane evaluates the three edges at the reject corner of its tile, where
E is largest, and at the accept corner, where E is smallest, as selected by
the signs of a and b. Its edge value is the group base of the segment plus
a fixed multiple of a, plus 256 a where the lane wraps. The group base adds
256 a per group of 16 columns to the value of the row, at most 15 groups,
so it needs only a 4-bit multiply. The intersect and full-cover rules are
those of the crw Interface Specification, section 4.2. The near depth is
taken at the corner that the signs of ``dzdx`` and ``dzdy`` select, clamped
to the D24 range and cut to its upper 16 bits, rounded down.

2.3 Cull and Output
-------------------

A tile is culled when ``nocull`` is clear, the triangle's ``cull_off``
value is 0, and its near depth is greater than the stored zmax. The stored
zmax is rounded up and the near depth down, so a culled tile lies wholly
behind the stored depth. The stored zmin decides nothing in the walker,
because a zmin that the ROP has not yet updated is not conservative.

The lane masks are rotated by s mod 16 at the output, so that bit j
describes column s + j, and bits beyond the end of the span are cleared. A
segment whose intersect mask is all zeros is dropped. The others enter an
8-entry output queue and leave through the output register. ``fr_ready``
drives the load of the output register and the read side of the queue
directly, within its 400 ps budget.

3. Units and Pipeline
=====================

3.1 Units
---------

Each unit is one module, listed below with its planned size and the size
that the synthesis of run R7 gave it. The planned area assumes 0.095 um2
per logic cell on average and 0.3645 um2 per scan flop
(``SDFHx1_ASAP7_75t_R``). The R7 counts are taken per module before the
netlist is flattened. They include each unit's register file wrappers,
macros and synchronizers, and the clock gates are counted under the top.

.. table:: Units

   =================== ===================================================== ======= ====== ======== ======== =======
   Module              Function                                              Cells   Flops  Area um2 R7 cells R7 flops
   =================== ===================================================== ======= ====== ======== ======== =======
   ``crw_in``          Port register, FIFO write, ``tri_ready``              1,500   500    280      903      451
   (hold buffers)      About one on each of the 3,300 macro inputs           3,300   0      310      --       --
   ``crw_fifo``        64 entries in 7 macros, two-entry prefetch            2,500   900    480      4,481    1,074
   ``crw_span``        First owned row, stepping, bracket, clamp, issue      6,000   900    810      28,936   3,212
   ``crw_lane`` x 16   Edge tests, near depth, cull                          24,000  2,000  2,820    26,106   416
   ``crw_zstore``      Bank wrappers, read addressing, depth writes, clear   6,000   600    730      6,168    652
   ``crw_out``         Mask rotation, empty drop, output queue and register  2,500   900    480      3,560    1,006
   ``crw_bist``        March C- sequencer                                    1,500   300    220      490      97
   ``crw_ring``        Ring register, crossings to ``gclk``                  1,500   400    250      982      195
   (top and gates)     Top-level glue and 29 clock gates                     --      --     --       50       1
   Total                                                                     48,800  6,500  6,380    71,676   7,104
   =================== ===================================================== ======= ====== ======== ======== =======

After the hierarchy is flattened, synthesis removes a further 219 cells,
76 of them flops. The netlist of run R7 therefore holds 71,434 standard
cells, 7,028 of them flops, and the 23 macros. This is 1.46 times the
planned 48,800 cells and 1.43 times the 50,000 of the target, within the
specification's ceiling of 100,000. The hold buffers are added by the flow
and are not in these counts. The final netlist of run R7 holds 6,014 of
them.

The first synthesis (run R1) was flat and gave 55,941 cells, 1.15 times
the plan. T = 16 was kept then (section 1.2). At 8 the lanes would lose
about 13,000 cells and the block would land about as far below the
plan as it lay above, with half the tiles tested per clock. The growth
since then lies mostly in the span solver, whose triangle slots and
intercept stepping do not depend on T. Run R1 missed the placed
slack target by far, at -187 ps on paths of about 33 gate levels from the
segment base registers into the lanes. The pipeline was therefore re-cut
in run R2, so that no stage holds more than a three-operand add, and
synthesis keeps the module hierarchy until mapping, which brought the
worst placed slack to -1.2 ps and the count to 71,675 cells. The frozen
RTL gives the counts above. The cause of each unit's size against the plan
is given below.

.. table:: Size against the plan

   =================== ======= ==================================================================
   Module              R7 /    Cause
                       plan
   =================== ======= ==================================================================
   ``crw_span``        4.82    Its two triangle slots hold the intercepts, edge and depth values
                               at 25 to 36 bits with their row steps, so the second triangle
                               loads while the first walks. The segment base keeps group bases
                               in two versions, for the lanes at the group and for the wrapped
                               lanes. Every three-operand sum is a carry-save step and one adder
                               with no partial sum in common, and a load register with small
                               multiples of a, b and ``dx`` stands ahead of the slots. Its flops
                               are 3.6 times the plan, and the adders follow them.
   ``crw_fifo``        1.79    Its own logic, the 896 prefetch flops and the pointers, matches
                               the plan (2,486 cells). The seven wrappers add 1,995 cells for
                               their BIST multiplexers and compares. The plan counted the
                               compares under ``crw_bist`` and left the FIFO wrappers out.
   ``crw_out``         1.42    The 8-entry queue is built of flops, with an 8-to-1 read
                               multiplexer on 96 bits and a bypass from the empty queue into
                               the output register, beside the rotation of two 16-bit masks.
   ``crw_lane`` x 16   1.09    Each lane adds its offset of 16 b columns as at most two shifted
                               copies of the step or its triple, so the lanes range from 153
                               cells (lane 0, no offset) to 2,167. A lane registers only signs
                               and near depths, 26 flops against the 125 planned.
   ``crw_zstore``      1.03    As planned. The 16 bank wrappers hold 4,640 of its cells.
   ``crw_ring``        0.65    It holds 195 flops against the 400 planned, for the ring
                               register, the ring copies of the configuration and of the BIST
                               result, and the handshakes.
   ``crw_in``          0.60    The 448-bit port register and three control flops. The FIFO
                               write pointer and the space count that gates ``tri_ready`` sit in
                               ``crw_fifo``.
   ``crw_bist``        0.33    The sequencer only. The per-macro compares sit in the wrappers.
   =================== ======= ==================================================================

3.2 Latency
-----------

Edges are counted from the edge that accepts a triangle into an idle block.
The table below gives the work registered at each edge.

.. table:: Pipeline edges

   ====== ================= ================================================================
   Edge   Stage             Work
   ====== ================= ================================================================
   E1     Input             ``tri_data`` captured in the input register
   E2     FIFO write        The FIFO macros capture the entry
   E3     FIFO read         The read address is captured, data valid about 240 ps later
   E4     Prefetch          The entry is registered beside the span solver
   E5     Triangle load     First owned row, box clamps, small multiples of a, b and dx
   E6     Triangle slot     Intercepts, edge and depth values at the first owned row
   E7     Segment issue     Bracket and clamp give the first segment
   E8     Segment base      Group base values and bank read addresses at the lanes
   E9     Lane arithmetic   Banks capture the read address, edge signs and near depths kept
   E10    Tile results      Stored zmax compared, masks registered
   E11    Output            Masks rotated, empty segment dropped, ``fr_valid`` high
   ====== ================= ================================================================

The triangle is accepted at E1 and its first segment is valid at E11, so
the latency is 10 cycles against the limit of 13 in the specification,
with the block idle and ``fr_ready`` high. This holds when the triangle's
first owned row gives a segment that is sent. Each owned row that gives no
segment ahead of the first segment adds one cycle to the read edge E9 and
to the latency, and each segment dropped as empty ahead of the first one
sent adds one cycle to the latency. The spare 3 cycles may be spent
on stages that timing needs, as long as the total stays at 13 or less. The
bench run ``test=latency`` measures the figure.

3.3 Throughput and the Issue Loop
---------------------------------

The block issues one segment per clock. The issue stage is its only
single-cycle loop. It holds the start and end column of the current row and
the bracket of the next row, computed a row ahead from registered
intercepts, so the loop is only a compare of the next start column with the
end column and a select between the next segment and the next row. Every
other path is a feed-forward pipeline.

The triangle load prepares the next triangle in a second row state while
the current one walks. When the last segment of a triangle issues, the
select takes the first segment of the next triangle from that state at the
same edge, so a triangle change costs no cycle. Triangles of one segment
each also issue one per clock, because the FIFO and its two-entry prefetch
deliver one entry per cycle.

Issue is gated by credits for the output queue. A credit is taken at issue
and returned when the segment leaves the queue or is dropped as empty. A
segment issued at edge n is written to the queue at n + 4 and leaves it at
n + 5 at the earliest, and its credit can be used again at n + 6. Six
credits in flight sustain one segment per clock, and the queue provides 8.
The pipeline after issue therefore never stalls, and ``fr_ready`` reaches
only the queue and the output register. The walker holds at most 9
segments, 8 under credit and 1 in the output register.

4. Memories
===========

4.1 Macros
----------

The block holds 23 macros, each behind a wrapper that contains its BIST
multiplexers and compare. Figures from their timing and power views are
estimates from abstract models, because only a typical view exists.

.. table:: Macros

   =============== ====== ====================== ============ ================
   Use             Count  Macro                  Size um      Wrapper
   =============== ====== ====================== ============ ================
   Triangle FIFO   7      ``fakeregfile_64x64``  8.36 x 28.0  ``crw_rf64x64``
   Coarse-Z banks  16     ``fakeregfile_128x64`` 8.36 x 33.6  ``crw_rf128x64``
   =============== ====== ====================== ============ ================

Both kinds have separate read and write clocks, both tied to ``gclk``, and
a registered read with 218 ps clock-to-output. Inputs need 50 ps of setup
and 50 ps of hold, 55 ps each under the constraints' 10% derate of the
register files' checks. Every signal pin sits on the west edge in M4, and
the macro obstructs M1 to M4. A read and a write of one word at the same
edge return the old word. The behavioural models supplied with the kit have
other ports, so the testbench uses its own models of both macros.

4.2 Read Timing Budget
----------------------

A bank read leaves the following time for the path from the macro to a
lane register at the slow corner.

.. table:: Macro read budget

   ==================================================================== ======
   Item                                                                 ps
   ==================================================================== ======
   Clock period                                                         1000
   Setup uncertainty                                                    -30
   Clock-to-output, 218 ps with a 10% derate for a typical-only view    -240
   Setup of the capturing flop at SS (planned)                          -30
   5% derate on the logic of the path and its uncommon clock path       -40
   Left for logic and wires (estimate)                                  660
   ==================================================================== ======

The path holds the half select, a 16-bit compare and the mask logic, about
ten gates. The macro clock pins are taken about 20 ps ahead of the
registers (section 5.1), which adds to this budget and is not counted.
Paths into a macro pay that advance, so they have 1000 - 30 - 50 - 20 =
900 ps before derates.

4.3 Coarse-Z Mapping
--------------------

Tiles are interleaved over the banks by column, so any 16 adjacent tiles of
a row fall in different banks, as in the distributed tiled block mapping of "A 80/20MHz 160mW Multimedia Processor integrated with
Embedded DRAM, MPEG-4 Accelerator and 3D Rendering Engine for Mobile
Applications" (ISSCC 2001, paper 9.2). The crw Interface Specification,
section 5.1, gives the mapping. Because 240 is a multiple of 16,
the local index t = 240 r + column has the bank of the column in its low
four bits, and each bank needs only bit selects of t.

As an example, engine 3 walks a segment of tile row 43 that starts at
column 100. Row 43 is local row r = 5, and the start tile has local index
t = 1,300 (hexadecimal 514). The table below shows where its tiles are
read.

.. table:: Mapping example, row 43 from column 100

   =========== ============ ========== ===================== ====== ======
   Lanes       Columns      Banks      Entry 15 r + col/16   Word   Half
   =========== ============ ========== ===================== ====== ======
   4 to 15     100 to 111   4 to 15    81                    40     1
   0 to 3      112 to 115   0 to 3     82                    41     0
   =========== ============ ========== ===================== ====== ======

The index of the start tile gives the same result by bit selects: bank
t[3:0] is 4, entry t[11:4] is 81, word t[11:5] is 40 and half t[4] is 1.
The segment carries t = 1,300, and the ROP returns tile column 113 of the
row as t = 1,313 (hexadecimal 521), which is bank 1, entry 82, word 41,
half 0. A segment thus needs at most two entries, 15 r + floor(s / 16) for
the lanes that do not wrap and the next one for those that do.

4.4 Depth Writes, Clear and Epoch
---------------------------------

A depth write is registered at the south pins at edge n, checked and
decoded at n + 1, and written into its bank at n + 2 under the write mask
of its half. The cases in which it is dropped are those of the crw
Interface Specification, sections 5.2 and 6.3.

A depth clear is a command word on the triangle link, so it stays in order
with the triangles. It waits until every segment ahead of it has read the
store and entered the output queue or been dropped. In its first cycle it
advances the epoch, if a segment has entered the output queue since the
last advance, and from that cycle it drops every depth write,
including the two already in the write pipeline. It then writes the clear
depth to one word of all 16 banks per cycle for 128 cycles. Segments behind
it issue after its last write. The same clear runs after a ``gclk`` reset,
once the configuration has been reloaded, and after every BIST run.

The epoch never aliases as long as every depth write reaches the walker
before the fine raster takes the sixth segment after the one that gave it
(crw Interface Specification, section 5.4). The bound counts the segments
taken after the oldest one with depth writes still to come. A depth write
can match again only after 16 advances past the epoch of its segment. That
segment has entered the output queue before the first of them, since a
clear waits for the segments ahead of it. Each later advance needs a
segment queued after the advance before, so the 16th advance comes only
after 15 newer segments have been queued. The walker holds at most 9
segments, so by then the fine raster has taken at least 6 of the newer
ones. A depth write that reaches the walker before the sixth of them is
taken therefore arrives before the 16th advance, and its epoch matches the
current one only before the first.

5. Clocks, Resets and Modes
===========================

5.1 Clocks and Crossings
------------------------

``gclk`` runs at 1.0 GHz, asynchronous to ``ring_clk``. ``ring_clk`` runs
at 100 MHz or slower.
Clock gates are ICG cells behind ``crw_icg``, with their test enable on
``scan_en``. The lanes, the FIFO prefetch, the output queue, the BIST
sequencer and the ring shift register are gated. The macro clock pins are
taken from the ``gclk`` tree about 20 ps ahead of the registers. Together
with about one buffer on each macro input, this covers the hold
requirement of the macros (section 4.1).

The configuration and the BIST request cross from ``ring_clk`` to ``gclk``
by a four-phase request and acknowledge, and the ``gclk`` side asks for a
reload by a level. The BIST done and busy levels and the handshake that
releases the ``gclk`` copy of the BIST status also cross. Every such level
passes through ``crw_sync``. The transfer word, held stable on the ring
side, and the BIST result, held stable on the ``gclk`` side, cross as buses
qualified by these synchronized levels. The constraints bound every path
between ``gclk`` and ``ring_clk`` with a maximum delay of 1 ns, one
functional ``gclk`` period, so that every bit settles before its qualifying
level is seen, and check no hold between the two clocks. A reset of one
domain alone never produces a spurious request.

5.2 Resets
----------

Both resets are synchronous and active low, already synchronized by the
cluster, and take effect at the first edge of their clock that samples them
low. No port accepts a transfer while the logic behind it is in reset.

A ``grst_n`` reset alone does the following:

- It discards every triangle, segment and depth write held in the ``gclk``
  domain and sets the epoch to 0.
- It marks the ``gclk`` copy of the configuration invalid. After release,
  once its synchronizers have settled and the link shows no request open,
  the ``gclk`` side requests the configuration again. It acknowledges and
  drops every transfer word requested before that, and the reload word
  carries the ring copies as they are when it starts, including any update
  made during the reset, and any BIST request of a dropped word. The
  ``gclk`` side runs a clear once it has taken the reload word, and only
  then raises ``tri_ready``.
- It abandons a BIST run in progress. The ring side still holds the
  request, so the reload carries it again and the run is performed in full,
  with its clear, before ``tri_ready`` rises.
- It leaves a BIST result that the ring side has already copied, with
  ``bist_done`` set, until the next requesting update or a ring reset. The
  ``gclk`` side releases its own copy of the status only after the ring
  side has taken its copy or seen the ``gclk`` done low, so a capture never
  returns ``bist_done`` set with a cleared fail map.
- It leaves the ring register, the ring copy of the configuration and
  ``configured`` as they are. An update made during the reset changes the
  ring copy, which the reload then brings to ``gclk``.

A ``ring_rst_n`` reset alone clears the ring register, the ring copy of the
configuration, ``configured`` and the ring-side ``bist_done``. The ``gclk``
side keeps its copy of the configuration and goes on walking, and no
transfer starts until the next update. A later ``gclk`` reset then holds
``tri_ready`` low until the ring is written again. A BIST run in progress
goes on. The ring side still sees it through the BIST busy level, which
only ``grst_n`` clears, so a request made during that run starts no second
run and reports the run in progress. A run that the ring side has not yet
reported at the reset, including one that ended in the last ``ring_clk``
cycles before it, is reported once it has ended, because the ring side
keeps its record of the ``gclk`` done seen low across the reset while no
result has been copied since. A ring reset after the report leaves
``bist_done`` at 0 until the next run. The crw Interface Specification,
section 7.4, gives the exact rules for a request on either side of a reset.

Each port group behaves as follows while one reset is low.

.. table:: Ports in reset

   ================= ======================================================== ========================
   Port group        ``grst_n`` low                                           ``ring_rst_n`` low
   ================= ======================================================== ========================
   Triangle link     ``tri_ready`` low, the word at the first reset edge      Unaffected
                     discarded
   Fine raster link  ``fr_valid`` low                                         Unaffected
   Depth feedback    Every write dropped, until the post-reset clear ends     Unaffected
   Ring              Shifts, captures and updates act as usual                Shifts, captures and
                                                                              updates ignored
   ================= ======================================================== ========================

5.3 Modes
---------

The block is signed off in three modes, set as follows.

.. table:: Sign-off modes

   ======== ======== ========== ============ ========= ==============================
   Mode     gclk     ring_clk   test_mode    scan_en   Further case analysis
   ======== ======== ========== ============ ========= ==============================
   func     1.0 ns   10 ns      0            0         None
   shift    10 ns    10 ns      1            1         None
   bist     1.0 ns   10 ns      0            0         Wrapper ``bist_active`` at 1
   ======== ======== ========== ============ ========= ==============================

In func the BIST select is left free, so both legs of every wrapper
multiplexer are timed at 1.0 GHz. The BIST logic therefore adds no timing
exception in functional operation, and every functional path into or out
of a macro must meet the ``gclk`` target. The bist mode times the march paths
alone. In shift the read and write enables of the macros are held off.

6. Scan and BIST
================

6.1 Scan
--------

Scan replaces every flop with an ASAP7 scan flop, except the first stage of
each synchronizer (``meta_q``), which stays out of every chain. The scan
flops have no asynchronous reset, which is why both resets are synchronous.
The block has 16 chains of at most 600 flops: 15 on ``gclk`` and 1 on
``ring_clk``, so no chain mixes clocks and no lockup latch is needed.
``gclk`` may therefore carry at most 9,000 scan flops. The ``ring_clk``
domain holds about 190 flops in the first synthesis (the ring register,
the ring copies of the configuration and of the BIST result, and the
handshake flops), so its single chain has ample margin. About 6,800
``gclk`` flops give 15 chains of about 450.

``SDFHx1_ASAP7_75t_R`` and its larger sizes have only a QN output, so every
stage of a chain inverts. A bit shifted through a chain of n flops leaves
inverted when n is odd, and the shift simulation expects that parity on
every chain.

Each scan port is allowed 40% of its chain's clock period outside the
block, 4 ns in shift at 100 MHz. In func and bist the scan ports carry no
information, but they keep the same share of the period, so no path is
left unconstrained.

6.2 Memory BIST
---------------

A BIST run is requested over the ring. The request drops ``tri_ready`` and
the depth writes, waits until the input register, FIFO, span solver and
segment pipeline up to the output queue are empty, at least two edges
later, and only then switches the wrapper multiplexers. Segments in the
output queue and the output register leave intact and in order as
``fr_ready`` allows, during the run or after it, and their late depth
writes are dropped. The run performs March C- on all 23 macros in
parallel, first with an all-zero and then with an all-one background. The
64x64 wrappers ignore operations on words 64 to 127, so every macro
follows one address sequence. A clear follows the march.

March C- makes 10 operations per word: one write pass, four read and write
passes and one read pass. At one operation per cycle over 128 words and two
backgrounds, this gives 10 x 128 x 2 = 2,560 cycles. The passes follow
each other with no gap, and the read pipeline adds 4 cycles at the end.
With the clear of 128 cycles and the crossing of the request, a run takes
about 2,700 cycles against the limit of 20,000 in the specification.

The status is reported over the ring as ``bist_done``, ``bist_pass``, a
23-bit fail map and the march cycle count (crw Interface Specification,
section 7.3). The ring-side done clears at the update that requests a run
and sets only after the ``gclk`` done has been seen low and then high, so a
capture never returns the result of an earlier run.

7. Floorplan
============

7.1 Outline
-----------

The outline is derived from the planned cell area of section 3.1 and the
macro area at the starting utilization of 52%, counting cells and macros
over the core. The macros take 7 x 8.36 x 28.0 = 1,639 um2 and
16 x 8.36 x 33.6 = 4,494 um2, 6,133 um2 in all. With 6,380 um2 of cells the
core needs (6,380 + 6,133) / 0.52 = 24,063 um2. At twice as wide as tall,
this is about 219 x 110 um at 51.7%.

The outline was fixed at RTL freeze from the synthesized area of the
frozen RTL (run R5). The flow swaps in the scan flops first, so the core is
sized from the scan netlist, which holds 9,047 um2 of cells beside the
6,133 um2 of macros, 15,180 um2 in all. At 52%, counting cells and macros
over the core, the core needs 15,180 / 0.52 = 29,192 um2. At twice as wide
as tall, that is 120.81 um high and 241.63 um wide. The height is rounded
up to whole steps of eight rows (8 x 0.27 = 2.16 um), 56 steps or
120.960 um, so that the north edge stays on the M4 track grid of the macro
pins. The width is rounded up to the 0.054 um site, 4,475 sites or
241.650 um.

.. table:: Outline

   =============== ============================ ================
   Item            Size (um)                    Area (um2)
   =============== ============================ ================
   Core            241.650 x 120.960            29,230 (51.9%)
   Margin          2.160 on each side
   Die             245.970 x 125.280            30,815
   =============== ============================ ================

The die area, ``die_area_um2``, is 245.970 x 125.280 = 30,815 um2. The flow
holds this core size (``CRW_CORE_SIZE``) since RTL freeze, and the region
coordinates of section 7.3 scale with it.

7.2 Macro Rows and Channels
---------------------------

Data flows from west to east. The macros stand in two rows flush with the
north and south core edges. The north row is placed in orientation R0 and
the south row in MX, so every pin edge faces west and the read data pins of
both rows lie next to the middle band. Each macro has a channel on its west
side, 5.64 um wide for the FIFO macros at a 14 um pitch and 7.64 um for the
banks at a 16 um pitch. A macro whose pin edge would fall less than 0.5 um
behind a pair of M5 supply straps moves east by up to 1.1 um, so that the
straps' via stacks keep clear of its M4 pins, and its channel widens by
as much. A channel holds the wrapper, its BIST multiplexers
and the hold buffers, and the lanes spread into the bank channels. FIFO
macros 0 to 3 are in the north row and 4 to 6 in the south row, following
the bit order of the triangle word. Banks 0 to 7 are in the north row and 8
to 15 in the south row, and lane b is placed in the row tester next to
bank b.

7.3 Regions
-----------

The regions of the outline are placed as follows, with x from the
west edge and y from the south edge.

.. table:: Regions

   ================= ======================================================== ====================================
   Region            Place (um)                                               Contents
   ================= ======================================================== ====================================
   Triangle input    x 0 to 25, full height                                   ``tri_*`` pins, input register
   FIFO macros       North x 26 to 82 (4 macros), south x 26 to 68 (3)        FIFO macros, wrappers, hold buffers
   South gap         x 68 to 88, y 0 to 28                                    ``rop_*`` pins, write register
   Span solver       x 25 to 88, y 28 to 82, and x 82 to 88 in the north row  Prefetch, triangle load, issue
   Coarse-Z banks    North and south x 88 to 216 (8 macros each)              Bank macros
   Row tester        x 88 to 196, y 33.6 to 76.4, and the 16 bank channels    Lanes, bank wrappers, ring, BIST
   Output            x 196 to 220, y 33.6 to 76.4, and x 216 to 220 in rows   Output queue and register, ``fr_*``
   ================= ======================================================== ====================================

The prefetch sits west of the keep-out, so that the FIFO read data and the
triangle load avoid it, and the issue stage sits east of it, beside the row
tester. The densities that follow from the cell areas of section 3.1 are
given below. The ring and the BIST sequencer sit in the north side of the
row tester near x 110. The triangle input is kept sparse because the 448
input nets fan out from it to seven macros.

.. table:: Planned region density

   ================= ============= ============= =========
   Region            Free um2      Cells um2     Density
   ================= ============= ============= =========
   Triangle input    2,750         280           10%
   FIFO channels     1,105         290           26%
   South gap         560           50            9%
   Span solver       3,345         1,150         34%
   Row tester        8,730         4,130         47%
   Output            1,296         480           37%
   ================= ============= ============= =========

No region is planned above 65%, which leaves room for scan, timing repair
and hold buffers. The floorplan check in CI reports the density of each
region after global placement and fails above 70%.

7.4 Keep-Out
------------

The 15 x 15 um keep-out for the thermal and process monitor of the GPU is
centered a third of the width in from the west edge and halfway up. That
is (73.3, 55.0) on the trial outline, and (81.99, 62.64) from the die
origin on the outline fixed at RTL freeze, where it spans x 74.49 to
89.49 um and y 55.14 to 70.14 um. It carries a placement blockage for every cell and a routing
blockage on M1 to M4, so nothing is placed in it and nothing below M5
routes through it. The M1 and M2 rails are cut at its edges, and the M5 and
M6 straps may cross it.

7.5 Pins and Layers
-------------------

Pin sides are those of the crw Interface Specification, section 2. The
order along each edge follows the data flow, as listed below.

.. table:: Pin placement

   ====== ======================================================= ========================== =======
   Edge   Ports                                                   Position um                Layers
   ====== ======================================================= ========================== =======
   West   ``tri_data[223:0]``, bit 0 at the north end, facing     y 63.0 to 123.0            M4, M6
          FIFO macros 0 to 3
   West   ``tri_valid``, ``tri_ready``                            y 62.5 to 62.8             M4, M6
   West   ``tri_data[447:224]``, bit 447 at the south end         y 2.3 to 62.2              M4, M6
   East   ``fr_data[47:0]``, ``fr_valid``, ``fr_ready``,          y 36.0 to 89.2             M4, M6
          ``fr_data[95:48]``
   South  ``rop_valid``, ``rop_data``                             x 73.5 to 98.6             M5, M7
   North  ``gclk``, ``grst_n`` and the ring ports                 x 115.6 to 121.6           M5, M7
   North  ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``   x 131.4 to 137.9           M5, M7
   ====== ======================================================= ========================== =======

The positions are those of the fixed outline, read from the layout of run
R7, and the crw Integration Note, section 2.1, gives the order within each
group. The north pins sit above the channels of banks 1 and 2, so their
nets reach the cell rows without crossing a macro below M5. Signals route
on M1 to M7, and M8 and M9 carry power only. The macros obstruct M1 to M4,
so routes over them use M5 to M7.

8. Power Grid and IR Budget
===========================

The grid uses M1 and M2 rails along the cell rows, M5 and M6 straps every
5.4 um over the logic, M7 straps every 21.6 um over the logic, and an M8
and M9 mesh every 10.8 um with the supply pins of the block on M9. The
supply pins of the macros are M4 bars across the macro. A macro grid puts
M5 pairs every 1.08 um over each macro in place of the core's, from 2 um
east of its pin edge, and two M7 pairs 5.4 um apart, centred on the macro.
It joins them to the core's M6 and M8 straps.

.. table:: Power grid

   ====== ======== ========== ======== ===================================
   Layer  Width    Pitch      Extent   Connects to
   ====== ======== ========== ======== ===================================
   M1, M2 0.018 um 0.54 um    rows     M5 by via stacks
   M5     0.12 um  5.4 um     core     M2 rails, M6
   M5     0.12 um  1.08 um    macros   macro M4 bars, M6
   M6     0.288 um 5.4 um     core     M5, M7
   M7     0.544 um 21.6 um    core     M6, M8
   M7     0.544 um 5.4 um     macros   M6, M8
   M8     1.6 um   10.8 um    core     M7, M9
   M9     1.6 um   10.8 um    core     M8, supply pins
   ====== ======== ========== ======== ===================================

The M7 straps of the south banks end at the top of the bank, 28 nm inside
the VSS strap of M8 that starts at y = 35.76 um. Where such an overlap is
narrower than a V7 cut, pdngen still draws a via array of one row, whose
metal boxes are as tall as the overlap but whose cuts keep their full
32 nm, so that each cut reaches 4 nm past the M8 strap. The grid script
removes every grid via whose cuts leave its own metal boxes, which takes
out one array of seven cuts over each of banks 8, 11, 12 and 15. Each of
these M7 straps keeps its V7 arrays at the other M8 straps that it
crosses.

Run R5 had M7, M8 and M9 every 21.6 um and no macro grid straps. Its
static drop was 3.98% on VDD, worst at the centres of the register files,
which drew 157.9 of the 190.1 mW that sign-off's power check estimated.
Each register file is 8.36 um wide, so one or two core M5 pairs crossed
it, and its current ran up to 10.8 um along M6 to the nearest M7 pair. The
grid of run R7 was chosen by static solves of the R5 database with the R5
power, made with OpenROAD's ``analyze_power_grid`` outside the flow and
fed from the M9 straps, which gave these worst drops on VDD:

.. table:: Static drop of grid choices on the R5 database and power

   ================================================= ==========
   Grid                                              VDD drop
   ================================================= ==========
   R5 grid                                           3.98%
   Macro M5 pairs at 1.08 um                         3.56%
   M7 at 5.4 um                                      2.74%
   M7 at 5.4 um, M8 and M9 at 10.8 um                2.22%
   Macro M5 pairs, M7 at 5.4 um                      1.50%
   Macro M5 pairs, M7 at 5.4 um, M8 and M9 at 10.8   0.94%
   Same, with M6 at 2.7 um                           0.82%
   ================================================= ==========

The last row was not taken, since M6 carries a fifth of the signal demand
and the gain is small. Run R7, the first with M7 every 5.4 um over the
whole core, read 0.94% on VDD and 0.73% on VSS in sign-off. Its layout
check set aside 66,298 markers under the rules that stock blocks break too,
against 28,385 in run R5. Most were V7.M8.AUX.2 (31,316, from 4,466) and
V6.M7.AUX.2 (11,962, from 3,224), which the deck reports at grid cuts that
are narrower than the M8 or M7 strap over them, and 70% of both lay in the
logic band between the macro rows. Global routing found 16% fewer M7
resources with the R7 grid than with M7 every 21.6 um.

The M7 pitch was therefore chosen again by static solves of the final R7
database with the R7 power. Each solve removes the signal wires and the
grid, builds the grid choice with the flow's grid script, and feeds each
rail over its M9 supply pins at 0.7 V, the supply of the typical corner, as
sign-off's check does. Instance power is that of sign-off's power check of
R7, 159.0 mW, with the assumed 1.5 mW per 128x64 macro and 1 mW per 64x64
macro added, 190.0 mW in all, and the layer resistances are those of
sign-off's check. The same solve of the R7 grid gave sign-off's figures
exactly. The table gives the worst drop per rail, the share of the M7 track
length in the core that lies under a strap or within one spacing of it, and
the V6 and V7 cuts of the grid, which stand for the markers above. The M7
track share counts the core's area, macros included.

.. table:: Static drop of grid choices on the R7 database and power

   ========================================== ======= ======= ======== ======= =======
   Grid (M8 and M9 at 10.8 um unless noted)   VDD     VSS     M7 track V6 cuts V7 cuts
   ========================================== ======= ======= ======== ======= =======
   R7 grid, M7 at 5.4 um                      0.94%   0.73%   23.4%    57,960  152,145
   M7 at 10.8 um                              1.45%   1.15%   11.8%    29,624  77,763
   M7 at 21.6 um                              2.74%   2.33%   6.3%     15,456  40,572
   M7 at 10.8 um, macro M7 pairs at 5.4 um    1.04%   0.77%   14.7%    37,758  100,191
   M7 at 21.6 um, macro M7 pairs at 5.4 um    1.04%   0.83%   11.0%    28,161  75,075
   M7 at 43.2 um, macro M7 pairs at 5.4 um    1.15%   1.11%   8.7%     22,554  60,396
   M7 at 21.6 um, macro M7 pairs at 2.7 um    0.87%   0.83%   14.1%    36,330  97,125
   Fifth row, M8 at 21.6 um                   1.58%   1.47%   10.7%    28,161  40,278
   Fifth row, M8 and M9 at 21.6 um            1.97%   1.90%   10.7%    28,161  40,278
   ========================================== ======= ======= ======== ======= =======

The dense M7 is needed over the register files only. With M7 pairs at
5.4 um over each macro, the worst VDD drop is 1.04% with the core's M7 at
10.8 um and at 21.6 um alike, and the worst drop in the logic band stays at
0.65% on VDD and 0.83% on VSS with M7 at 21.6 um. The fifth row was taken.
It holds both rails under 1.2% with half the V6 and V7 cuts of the R7 grid
and half its M7 track share. Its worst VDD drop, 7.3 mV, is at a clock
buffer in the pin channel between FIFO macros 2 and 3 at the north edge,
and its worst VSS drop, 5.8 mV, is in the logic band east of the keep-out.
Both are well inside the 12.6 mV limit below. The pin channels take no
dense M7 of their own, since the worst VDD drop of the R7 grid, whose M7
covered them, lay in such a channel too and was only 0.1 points lower. M8
and M9 stay at 10.8 um, since the last two rows pass 1.2%. Global routing
with the flow's layer settings on the R7 database found 508,407 M7
resources for this grid, against 444,767 for the R7 grid and 532,744 with
M7 every 21.6 um and no macro pairs. The marker counts of this grid come
from the layout check of the next full run.

Static IR drop is held to 2% per rail, 12.6 mV of the 0.63 V supply on VDD
and on VSS alike. The limit covers the whole path from the chip's supply to
every cell and macro pin, and the drops of the levels add, so it is shared
out between them. The block's own drop, from its M9 supply pins, is judged
against the whole limit, and what it leaves is the share of the levels
above (crw Integration Note, section 4.2). Sign-off states the drop as a
share of its 0.7 V analysis supply. The planned split between the layers
of the block's grid is given below.

.. table:: IR budget per rail

   ============================== ========== ==========
   Part of the grid               mV         Share
   ============================== ========== ==========
   M8 and M9 mesh, vias to M6     3.2        0.5%
   M5 and M6 straps               5.0        0.8%
   M1 and M2 rails, via stacks    4.4        0.7%
   Total                          12.6       2.0%
   ============================== ========== ==========

The plan assumed 1.5 mW per 128x64 macro and 1 mW per 64x64 macro,
estimates from abstract models, so that the 23 macros would draw 31 mW,
about 49 mA at 0.63 V. Sign-off's power checks of runs R5 and R7 put
about 7 mW on each register file, 157.9 mW in all, and the grid above is
sized for that.
Cell power comes from the activity of the workload bench run.

Every power and drop figure of this section is an estimate, and so is the
macro path timing of sections 4.2 and 9, because they rest on the register
files' abstract models, which have a typical view only. Sign-off's power
check adds the specification's assumed macro power, 1.5 mW per 128x64
macro and 1 mW per 64x64 macro, to each instance's own Liberty power of
about 5.5 mW at 1.0 GHz. The drop was therefore judged at about 7.0 mW per
bank and 6.5 mW per FIFO macro, about 7 mW per register file, 157.9 mW
for the 23 of them out of 190.0 mW for the block in run R7.

9. Timing Budgets
=================

Port budgets count from the mean clock arrival at the port registers, and
every input register is placed within 10 um of its pin. The table gives the time left inside the block after the
external budget and the setup uncertainty, before the setup of the flop and
the derates.

.. table:: Port budgets

   ============================= ======== ========= ======================================================
   Ports                         Budget   Left      Path inside
   ============================= ======== ========= ======================================================
   ``tri_valid``, ``tri_data``   350 ps   620 ps    Pin to input register
   ``tri_ready``                 350 ps   620 ps    Flop, AND with the registered reset, pin
   ``fr_valid``, ``fr_data``     400 ps   570 ps    Output register to pin
   ``fr_ready``                  400 ps   570 ps    Pin to output register load and queue, about 100 loads
   ``rop_valid``, ``rop_data``   550 ps   420 ps    Pin to depth write register
   Ring ports                    4 ns     5.7 ns    Pin to ring flops, flop to pin
   Scan ports, shift mode        4 ns     5.7 ns    Pin to first flop, last flop to pin
   ============================= ======== ========= ======================================================

Flop-to-flop logic is planned at 20 fanout-4 gates or fewer. Before
routing, the worst placed slack at the slow corner, with scan flops, clock
gates, derates and uncertainty in, must be no worse than -50 ps. SLVT cells
make up at most 35% of the cells, and LVT and RVT are free. Hold is checked
at SS and FF with 8 ps of uncertainty. The macro paths follow section 4.2.

10. Targets
===========

The targets of the block are listed below with their values. The measured
figures, each with the run that gave it, are kept in the targets table of
the project overview, section Targets and results.

.. table:: Targets

   ============================ ============================================================
   Target                       Value
   ============================ ============================================================
   Clock                        ``gclk`` 1.0 GHz, ``ring_clk`` 100 MHz
   Corner                       SS 0.63 V 100 C, 5% OCV, hold also at FF
   Uncertainty                  Setup 30 ps on ``gclk`` and 300 ps on the ring, hold 8 ps
   Port budgets                 Triangle link 350 ps, fine raster link 400 ps, depth
                                feedback 550 ps in, ring 4 ns in and out
   Latency                      At most 13 cycles, 10 planned when the first owned row
                                gives a segment that is sent (section 3.2)
   Throughput                   One segment per clock, at least 0.99 in the workload run
   Size                         About 50,000 cells and 23 SRAM macros
   Vt mix                       SLVT at most 35% of cells
   Starting utilization         52%
   Region density               At most 65% planned, 70% in the CI check
   Placed slack before routing  No worse than -50 ps at SS
   Static IR drop               At most 2% per rail, macro power estimated
   Scan                         16 chains of at most 600 flops, shift simulation passes
   BIST                         March C- on 23 macros under 20,000 cycles, result on ring
   BIST in functional mode      No timing exception, macro paths meet ``gclk``
   Keep-out                     15 x 15 um, no cells, no routing below M5
   Pins and layers              Sides as section 7.5, signals M1 to M7, power M8 and M9
   Sign-off                     All three modes, BIST and scan simulation on final netlist
   ============================ ============================================================

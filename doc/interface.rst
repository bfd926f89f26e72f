.. ============================================================================
.. interface.rst : ports, words, ring registers and ordering rules of crw
.. ============================================================================

==============================
crw Interface Specification
==============================

1. Overview
===========

The coarse raster walker ``crw`` receives triangles from setup on the
triangle link, walks the tile rows that its raster engine owns, and sends
16-tile row segments to the fine raster. The ROP returns updated depth
bounds on the depth feedback port. A register ring on its own clock carries
the configuration, the BIST request and the BIST status. This document gives
every port, word format and register, and the outcome wherever two requests
can meet on one resource. It is complete enough to write a testbench from.
It describes release 1.2. Release 1.1 added the ``cull_off`` field of the
ring (sections 4.2, 7.2 and 7.3), and release 1.0 ignores update bit 20 and
reads status bit 61 as 0. Release 1.2 applies the reload after a ``gclk``
reset and a ring reset during a BIST run as section 7.4 gives them, where
releases 1.0 and 1.1 could lose an update made during the reset or the
report of a run that ended near a ring reset.

2. Ports
========

All ports are listed in the following table. Every gclk input is
registered near its pin, and every output leaves from a flop, except
``fr_ready`` (section 6.2) and ``tri_ready`` (section 6.1).

.. table:: Ports

   ================ ===== ====== ========== ======= ==============================
   Port             Dir   Bits   Clock      Edge    Function
   ================ ===== ====== ========== ======= ==============================
   ``gclk``         in    1      --         north   Graphics clock, 1.0 GHz
   ``grst_n``       in    1      gclk       north   Synchronous reset, active low
   ``tri_valid``    in    1      gclk       west    Triangle word valid
   ``tri_data``     in    448    gclk       west    Triangle or command word
   ``tri_ready``    out   1      gclk       west    Triangle word accepted
   ``fr_valid``     out   1      gclk       east    Segment valid
   ``fr_data``      out   96     gclk       east    Segment word
   ``fr_ready``     in    1      gclk       east    Fine raster accepts
   ``rop_valid``    in    1      gclk       south   Depth write valid
   ``rop_data``     in    48     gclk       south   Depth write word
   ``ring_clk``     in    1      --         north   Ring clock, 100 MHz or slower
   ``ring_rst_n``   in    1      ring_clk   north   Synchronous reset, active low
   ``ring_in``      in    1      ring_clk   north   Ring serial input
   ``ring_shift``   in    1      ring_clk   north   Shift the ring register
   ``ring_capture`` in    1      ring_clk   north   Load status into the ring
   ``ring_update``  in    1      ring_clk   north   Apply the ring register
   ``ring_out``     out   1      ring_clk   north   Ring serial output
   ``test_mode``    in    1      static     north   Test mode
   ``scan_en``      in    1      static     north   Scan shift enable
   ``scan_in``      in    16     see 8      north   Scan chain inputs
   ``scan_out``     out   16     see 8      north   Scan chain outputs
   ================ ===== ====== ========== ======= ==============================

Both resets are synchronous and active low. Each is already synchronized to
its own clock, and takes effect at the first rising edge of its clock that
samples it low. ``test_mode`` and ``scan_en`` are held at 0 in functional
operation.

3. Triangle Link
================

3.1 Handshake
-------------

A word is transferred at every rising edge of ``gclk`` at which ``tri_valid``
and ``tri_ready`` are both high. ``tri_ready`` does not depend on
``tri_valid`` and can fall without a transfer. The producer holds
``tri_data`` while ``tri_valid`` is high and ``tri_ready`` is low.
``tri_valid`` may fall without a transfer, and the word is then not taken.
A word presented at the edge that first samples ``grst_n`` low is
discarded, and ``tri_ready`` stays low from that edge until the block is
ready again (section 7).

3.2 Triangle Word
-----------------

The 448-bit word is laid out as follows, with bit 0 as the least significant
bit of ``tri_data``. Signed fields are two's complement.

.. table:: Triangle word

   =========== =========== ====== ================================================
   Field       Bits        Width  Format
   =========== =========== ====== ================================================
   ``id``      31:0        32     Triangle ID, returned on every segment
   ``col_min`` 39:32       8      First tile column of the box
   ``col_max`` 47:40       8      Last tile column of the box, inclusive
   ``row_min`` 55:48       8      First tile row of the box
   ``row_max`` 63:56       8      Last tile row of the box, inclusive
   edge 0      159:64      96     Edge fields, below
   edge 1      255:160     96     Edge fields, below
   edge 2      351:256     96     Edge fields, below
   ``z0``      385:352     34     Signed, D24 with 8 fraction bits
   ``dzdx``    415:386     30     Signed, D24 with 8 fraction bits, per pixel
   ``dzdy``    445:416     30     Signed, D24 with 8 fraction bits, per pixel
   ``nocull``  446         1      Cull no tile of this triangle
   ``cmd``     447         1      The word is a command (section 3.4)
   =========== =========== ====== ================================================

Each edge k occupies bits 96k+159 to 96k+64 of the word, laid out as follows,
with offsets from the edge's first bit.

.. table:: Edge fields

   ======== ======== ====== =================================================
   Field    Offset   Width  Format
   ======== ======== ====== =================================================
   ``a``    15:0     16     Signed integer, per pixel in x
   ``b``    31:16    16     Signed integer, per pixel in y
   ``c``    61:32    30     Signed integer
   ``x0``   78:62    17     Signed tile column, 7 fraction bits
   ``dx``   95:79    17     Signed tile columns per tile row, 7 fraction bits
   ======== ======== ====== =================================================

3.3 Meaning of the Fields
-------------------------

Pixel coordinates x and y count from the top-left corner of tile
(``col_min``, ``row_min``), so the top-left corner of tile (column, row) lies
at x = 16 (column - ``col_min``), y = 16 (row - ``row_min``). The edge value
is E = a x + b y + c and is positive inside the triangle.

``x0`` is the absolute tile column at which edge k crosses the top of tile
row ``row_min``, and ``dx`` is its change per tile row. An edge with a > 0
bounds the triangle on the left, one with a < 0 on the right, and one with
a = 0 bounds no column and its intercept is ignored. Setup rounds ``x0`` and
``dx`` outward for the edge's side: both down for a left edge and both up for
a right edge, so that x0 + n dx never lies inside the true intercept for any
row n of the box. An intercept beyond the field is sent saturated on its open
side with ``dx`` = 0.

The depth of the plane is Z = z0 + dzdx x + dzdy y, in units of 2^-8 of a
D24 step, so depth 1.0 is 2^32. Setup sets ``nocull`` when the plane at any
corner of the box lies outside plus or minus two depth ranges, or when a
gradient does not fit its field. The depth test is less-than: a smaller
depth is nearer.

The walker clamps ``col_max`` to 239 and ``row_max`` to 134, the last tile
column and row of a 3840 x 2160 screen.

3.4 Command Word
----------------

A word with ``cmd`` set is a command. Its operation code is ``id[7:0]``, and
every other field is ignored. Commands are executed in order with the
triangles around them.

.. table:: Commands

   ========= ============= ======================================================
   Code      Name          Action
   ========= ============= ======================================================
   0x01      Depth clear   Clear every tile of the coarse-Z store (section 5.3)
   others    No operation  The word is consumed with no effect
   ========= ============= ======================================================

4. Fine Raster Link
===================

4.1 Walk Order
--------------

The engine owns the tile rows whose row number modulo 8 equals its engine
number (section 7.2). For each triangle it visits the owned rows from
``row_min`` to the clamped ``row_max`` in ascending order. For owned row n
it computes every edge's intercepts at the row's top and bottom,

  X_k(n) = x0_k + (n - row_min) dx_k  and  X_k(n + 1),

kept at 25 bits so that no step wraps or saturates. A left edge admits
columns from floor(min(X_k(n), X_k(n+1))), a right edge up to
floor(max(X_k(n), X_k(n+1))). The row's span [L, R] is the tightest of
these bounds clamped to the box. A row with L > R gives no segment.

A span is cut into segments that start at columns L, L + 16, L + 32 and so
on. Segment bit j describes tile column s + j of the segment starting at s.
Bits for columns beyond R are 0.

4.2 Tile Tests
--------------

For each tile of a segment the walker evaluates E_k at the four corners of
the tile. The tile intersects the triangle when the largest corner value is
at least 0 for all three edges, and is fully covered when the smallest corner
value is greater than 0 for all three edges.

The tile's near depth is the smallest of the plane's values at its four
corners, clamped to the range 0 to 2^32 - 1 and truncated to its upper 16
bits (near16). The tile is culled when ``nocull`` is clear, the triangle's
``cull_off`` value is 0, and near16 is greater than the stored zmax of the
tile. A culled tile has both mask bits at 0. Because near16 is rounded down
and the stored zmax is rounded up, a tile is culled only when it lies
wholly behind the stored depth.

A triangle takes its ``cull_off`` value from the ``gclk`` copy of the ring
field (section 7.2) when the walker loads it from the FIFO, and keeps it for
all its segments. With ``cull_off`` at 1 every tile is treated as if its
triangle had ``nocull`` set, so its masks come from the edge tests alone.
Coarse-Z reads, depth writes and clears go on as usual, so the store stays
current and culling can be turned on again without a clear.

4.3 Segment Word
----------------

The 96-bit segment word is laid out as follows.

.. table:: Segment word

   ============= ======== ====== ==============================================
   Field         Bits     Width  Content
   ============= ======== ====== ==============================================
   ``id``        31:0     32     Triangle ID
   ``row``       39:32    8      Tile row
   ``col``       47:40    8      Start column s
   ``index``     59:48    12     Local index of tile (row, s), section 5.1
   ``cover``     75:60    16     Intersect mask, bit j for column s + j
   ``full``      91:76    16     Full-cover mask, a subset of ``cover``
   ``epoch``     95:92    4      Depth epoch at issue (section 5.4)
   ============= ======== ====== ==============================================

A segment whose intersect mask is all zeros is dropped and not sent.
Segments leave in walk order, and triangles in the order they were received.

4.4 Handshake
-------------

A segment is transferred at every rising edge at which ``fr_valid`` and
``fr_ready`` are both high. ``fr_valid`` does not depend on ``fr_ready``;
once high it stays high, with ``fr_data`` unchanged, until the transfer.
``fr_ready`` drives the output register's load and the output queue's read
side directly, so a change of ``fr_ready`` takes effect at the same edge.

5. Coarse-Z Store and Depth Feedback
====================================

5.1 Tile Mapping
----------------

Tile (row, column) of the engine has local row r = row / 8 (0 to 16) and
local index t = 240 r + column (0 to 4,079). It is stored in bank t[3:0],
which equals the column modulo 16, at entry i = t[11:4] = 15 r + column / 16
(0 to 254). Entry i is word i / 2 (t[11:5]) and half i mod 2 (t[4]) of the
bank's 128 x 64 macro. Half h occupies bits 32h+31 to 32h of the word, with
zmax in the upper 16 bits and zmin in the lower 16.

5.2 Depth Write Word
--------------------

The ROP writes updated bounds with one 48-bit word per tile, with no
handshake. ``rop_valid`` marks a valid word in each cycle.

.. table:: Depth write word

   ============= ======== ====== ==============================================
   Field         Bits     Width  Content
   ============= ======== ====== ==============================================
   ``zmin``      15:0     16     Nearest depth of the tile, rounded down
   ``zmax``      31:16    16     Farthest depth of the tile, rounded up
   ``index``     43:32    12     Local index t of the tile
   ``epoch``     47:44    4      Epoch of the segment that gave the tile
   ============= ======== ====== ==============================================

A depth write replaces zmin and zmax of its tile, using the write mask of
its half, so the other tile of the word is unchanged. A depth write sampled
at edge n is written into its bank at edge n + 2. For a triangle accepted at
edge m into an idle block, the bank reads of its first segment are captured
at edge m + 8 when the triangle's first owned row gives a segment. Each
owned row that gives no segment ahead of the first segment adds one cycle
to the read edge. A read captured at the same edge as a write, or earlier,
returns the word before the write. A depth write is dropped when its index
is 4,080 or more, when its epoch differs from the current epoch, and in the
cases of section 6.3. The ROP is expected to send a zmax no greater than
the stored one. The walker reads zmax only, and keeps zmin for the ROP.

5.3 Depth Clear
---------------

A depth clear writes the clear depth (section 7.2) to zmin and zmax of
every tile of every bank, one word of all 16 banks per cycle, in 128 cycles.
The clear starts only when every segment of the triangles ahead of it has
read the store and has entered the output queue or been dropped. Segments
of the triangles behind it are issued only after the clear ends. Accepting
triangles into the FIFO continues during a clear.

A clear also runs after a ``gclk`` reset, once the configuration has been
reloaded, and after every BIST run. ``tri_ready`` stays low during those two.

5.4 Epoch
---------

The 4-bit epoch tells depth writes of the current frame from late ones of an
earlier frame. Each segment carries the epoch at which it was issued. A clear
advances the epoch by one, modulo 16, in its first cycle and before its first
write, but only if at least one segment has entered the output queue since
the last advance. The post-reset clear does not advance the epoch, so the
first segments after a ``gclk`` reset carry epoch 0.

An epoch that the ROP still holds write-backs for returns after 16
advances. Each advance needs a segment queued since the one before, and the
walker holds at most 9 segments (8 in the output queue and 1 in the output
register). The epoch therefore never aliases as long as every depth write
reaches the walker before the fine raster takes the sixth segment after the
one that gave it.

6. Ordering Rules
=================

6.1 Triangle Link
-----------------

``tri_ready`` is the AND of a flop and the registered ``grst_n``. It is low
in reset, until the reset sequence of section 7.4 has finished, from the
second edge after a BIST request reaches ``gclk`` until the post-BIST clear
has finished, and whenever the FIFO cannot take another word.

6.2 Fine Raster Link
--------------------

``fr_ready`` can change in any cycle. Every segment is sent exactly once and
in order, whatever the pattern of ``fr_ready``.

6.3 Resource Collisions
-----------------------

The following table gives the outcome wherever two requests meet on one
address or resource.

.. table:: Collisions and their outcome

   ===================================== =========================================
   Case                                  Outcome
   ===================================== =========================================
   Depth write and walker read of one    The read returns the word before the
   tile in one cycle                     write. This is conservative, because
                                         zmax only falls between clears.
   Two depth writes to one word          Applied in order of arrival, each under
                                         its own half's mask.
   Depth write during a clear            Dropped, from the clear's first cycle to
                                         its last, including writes that arrived
                                         before the clear and had not yet been
                                         written.
   Depth write during BIST               Dropped, from the BIST request reaching
                                         ``gclk`` until the post-BIST clear ends.
   Depth write in reset, or before the   Dropped.
   post-reset clear has ended
   Depth clear command and segments      Segments ahead of the clear read the
   ahead of it                           store before it, with the old epoch.
                                         Segments behind it read the cleared
                                         store, with the new epoch.
   BIST requested under traffic          ``tri_ready`` falls. Every accepted
                                         triangle is walked, and the march
                                         starts once its segments have entered
                                         the output queue or been dropped.
                                         Segments still in the output queue and
                                         the output register leave intact and
                                         in order as ``fr_ready`` allows, during
                                         the run or after it. Depth writes are
                                         dropped from the request on. Late
                                         depth writes of these segments are
                                         dropped after the run too, because
                                         their epoch is stale after the
                                         post-BIST clear.
   Ring update while walking             A new engine number and ``cull_off``
                                         apply from the next triangle that the
                                         walker loads, and a new clear depth from
                                         the next clear. Section 7.2 gives the
                                         rule for ``cull_off`` at the ports.
   BIST requested while a run is active  No second run starts. The update is
                                         applied otherwise, and ``bist_done``
                                         rises when the active run ends, with
                                         its result. This holds for a run
                                         started before a ring reset too
                                         (section 7.4).
   ===================================== =========================================

7. Configuration Ring
=====================

7.1 Ring Register
-----------------

The ring register is 64 bits long. At each rising edge of ``ring_clk``, the
control inputs act in this order of priority.

.. table:: Ring controls

   ================ =============================================================
   Input            Action at the edge
   ================ =============================================================
   ``ring_capture`` Loads the status fields of section 7.3 into the register.
                    A capture in the same edge as an update loads the status
                    from before the update
   ``ring_shift``   Shifts the register by one bit toward ``ring_out``: bit i
                    takes bit i + 1, and bit 63 takes ``ring_in``
   ``ring_update``  Applies the update fields, taken from the register as it
                    was before the edge
   ================ =============================================================

``ring_out`` is bit 0 of the register, so bit 0 leaves first. Capture and
shift in one edge perform the capture only. Update acts in the same edge as
either of them, on the register's old value. All three are ignored while
``ring_rst_n`` is low.

7.2 Update Fields
-----------------

An update applies the following fields and sets the ``configured`` bit.

.. table:: Update fields

   =============== ======= ======================================================
   Field           Bits    Function
   =============== ======= ======================================================
   ``engine``      2:0     Engine number: the engine owns rows with row mod 8
                           equal to it
   ``clear_depth`` 18:3    Value that a clear writes to zmin and zmax
   ``bist_start``  19      1 starts a BIST run
   ``cull_off``    20      1 turns coarse-Z culling off (section 4.2)
   --              63:21   Must be written 0
   =============== ======= ======================================================

Software must write the update fields from its own configuration, never
from a captured status word. Status bit 20 is ``bist_done``, so a status
word written back unchanged after a BIST run turns culling off. Release 1.0
ignored bits 63:20, and software that wrote 0 there sees no change.

The values cross to ``gclk`` by a four-phase request and acknowledge, and
are applied together in one ``gclk`` edge. An update during a transfer is
sent when that transfer ends, so the last update always reaches ``gclk``.

A change of ``cull_off`` is seen at the ports as follows, with U the
``ring_clk`` edge at which the update is applied.

* A triangle with a segment sent before U uses the old value.
* A triangle accepted more than 10 ``ring_clk`` cycles after U uses the new
  value. With no transfer under way and the ring side settled, the ``gclk``
  copy changes within 2 cycles. An update during a transfer, or in the first
  cycles after a ring reset, waits for the link, and still arrives within
  10 cycles.
* Every triangle uses one value for all its segments, and in triangle order
  the value changes once.

After a ``gclk`` reset the ``gclk`` side applies only a transfer that the
ring side started after it had seen the reload request (section 7.4). An
earlier one is acknowledged and discarded, and the reload that follows
carries the ring copy.

7.3 Status Fields
-----------------

A capture loads the following fields.

.. table:: Status fields

   =============== ======= ======================================================
   Field           Bits    Content
   =============== ======= ======================================================
   ``engine``      2:0     Ring copy of the engine number
   ``clear_depth`` 18:3    Ring copy of the clear depth
   ``configured``  19      An update has been made since the last ring reset
   ``bist_done``   20      The last requested BIST run has finished
   ``bist_pass``   21      No macro failed; 0 while ``bist_done`` is 0
   ``bist_fail``   44:22   Fail map, bit m for macro m; 0 while ``bist_done``
                           is 0
   ``bist_cycles`` 60:45   Cycles of the march's operations, 2,560 for March
                           C-, without the read pipeline and the clear. 0
                           while ``bist_done`` is 0
   ``cull_off``    61      Ring copy of ``cull_off``
   --              63:62   0
   =============== ======= ======================================================

Macros 0 to 6 are the FIFO macros, macro j holding bits 64j+63 to 64j of
the triangle word. Macros 7 to 22 are coarse-Z banks 0 to 15.

``bist_done`` falls at the update that requests a run, and rises again only
after the ``gclk`` side has been seen to finish the run that answers it
(section 7.4), so a capture never returns the result of an earlier run.
When the ring side sees a run finish, it copies the result into its own
registers and keeps it, with ``bist_done`` set, until the next update that
requests a run or a ring reset. A later ``gclk`` reset changes neither.

7.4 Resets and Reset Sequence
-----------------------------

A ``ring_rst_n`` reset alone clears the ring register, the ring copy of the
configuration (``cull_off`` included), ``configured`` and ``bist_done``, and
shifts, captures and updates are ignored while it is low. An update that
has not yet been sent to ``gclk`` is dropped, with any BIST request in it.
A transfer under way is withdrawn with its word held, so the ``gclk`` side
applies either the whole word or nothing, and ``cull_off`` changes with the
engine number or not at all. The ``gclk`` side keeps its copy of the
configuration, ``cull_off`` included, and goes on walking, and triangles,
segments and depth writes pass as usual. No configuration transfer starts
until the next update.

A ``grst_n`` reset alone discards every triangle, segment and depth write
held in the ``gclk`` domain, sets the epoch to 0 and marks the ``gclk`` copy
of the configuration invalid, with its ``cull_off`` at 0 until the reload.
The ring goes on shifting, capturing and updating. After ``grst_n``
rises, the ``gclk`` side requests the configuration again once its
synchronizers have settled and the link shows no request open, a few
``gclk`` cycles after the release. Every transfer word requested before
that is acknowledged and dropped, since the ring side started it before it
could see this reload request, and the reload word carries the ring copies
as they are when it starts, including any update made during the reset. A
BIST request in a dropped word is carried by the reload. The ring side
starts the reload only while ``configured`` is 1, and ``tri_ready`` stays
low until the ``gclk`` side has taken the reload word. The walker then runs
a clear and raises ``tri_ready``. The post-reset clear therefore writes the
clear depth of the latest update made before the reload word started, and
every triangle accepted after ``tri_ready`` rises uses its engine number and
``cull_off`` until a later update applies (section 7.2). Once the ``gclk``
side has taken the reload word, a ring reset no longer holds ``tri_ready``
low, and the walker uses that word as after a ring reset alone.

The ring side follows a BIST busy level of the ``gclk`` side. The level
rises one ``gclk`` edge after the ``gclk`` side takes a BIST request, and
falls at the end of the run, one ``gclk`` edge before ``tri_ready`` rises
after the post-BIST clear. Only ``grst_n`` clears it. The ring side reads
it through a synchronizer that ``ring_rst_n`` does not clear, two or three
``ring_clk`` cycles late. A run is outstanding on the ring side from an
update that requests a run until the ring side has copied the result that
answers it. An update that requests a run starts one only when no run is
outstanding and the busy level is seen low. Otherwise it starts no run, and
``bist_done`` rises when the run in progress ends, with that run's result.
The ring side reports a run, copying its result and setting ``bist_done``,
at the fourth ``ring_clk`` edge after the busy level falls, or at the fifth
when a synchronizer resolves late. An update at one of the first five
``ring_clk`` edges after ``tri_ready`` rises at the end of the run may also
be taken as made during the run, and is then answered with that run's
result. An update at a later edge starts a new run.

A ``grst_n`` reset during a BIST run abandons the run. When the run is
outstanding on the ring side, the reload carries the request again, and the
run is performed in full after the post-reset clear, followed by its own
clear. ``bist_done`` rises when it ends, and ``tri_ready`` rises after it. A
reset in the few ``ring_clk`` cycles after a run ends has one of two
outcomes, depending on whether the ring side has already seen the run
finish. If it has, the result is kept and reported and no run follows the
reload. If it has not, the run is performed again in full as above. Either
way ``bist_done`` rises with the result of one complete run. A run that no
update has requested since the last ring reset is not outstanding, so a
``grst_n`` reset ends it with no result, and no run follows the reload.

A ``ring_rst_n`` reset during a BIST run does not stop the run, and
``tri_ready`` rises after the post-BIST clear as usual. The reset clears
``bist_done``. A run that the ring side has not yet reported when the reset
comes, including one that ended in the last ``ring_clk`` cycles before the
reset, is still reported after the reset once the run has ended. The ring
side keeps across the reset its record that it saw the ``gclk`` done low,
while no result has been copied since, and a busy march also sets that
record. Such a run, if it has ended when ``ring_rst_n`` rises, is reported
at the fourth ``ring_clk`` edge that samples ``ring_rst_n`` high, or at the
fifth when a synchronizer resolves late. A ring reset after the report clears
``bist_done``, which then stays 0 until the next run. An update made after
the reset that requests a run while this run is in progress starts no run,
and ``bist_done`` rises at the end of this run with its result, with the
window after the run given above. A BIST request in a transfer withdrawn
by the reset runs if the ``gclk`` side had taken the word, and that run is
then treated as a run in progress at the reset. Therefore every update that
requests a run after a ring reset is answered by exactly one rise of
``bist_done``, with the result of one complete run, and no run starts that
no update has requested.

A ring access in the first ``ring_clk`` cycle after a reset ends acts as
follows.

.. table:: Ring access in the first cycle after a reset

   =================== =============================== ===============================
   Access              After ``ring_rst_n`` rises      After ``grst_n`` rises
   =================== =============================== ===============================
   Capture             Loads 0 into every field,       Loads the ring copies and the
                       whatever the ``gclk`` side      ring side's BIST status, which
                       holds                           the reset does not change
   Update              Applies the cleared register,   Applies, and its values reach
                       so it sets engine 0, clear      ``gclk`` with the reload. With
                       depth 0 and ``configured``,     a BIST request during a march
                       with no BIST request. It is     abandoned by the reset, it
                       sent to ``gclk`` once the ring  starts no second run. Exactly
                       side's synchronizers have       one run is then performed in
                       refilled, within five           full after the post-reset
                       ``ring_clk`` cycles             clear, and its result is
                                                       reported. With a BIST request
                                                       after a march whose result
                                                       the ring side holds, it starts
                                                       a new run after the post-reset
                                                       clear.
   =================== =============================== ===============================

After power-up and after scan, the two resets must overlap: ``ring_rst_n``
must not be released before ``grst_n`` has been sampled low at a ``gclk``
edge, and ``grst_n`` must not be released before ``ring_rst_n`` has been
sampled low at a ``ring_clk`` edge. The fine raster and ROP must be
reset with the walker, or must discard every segment and depth write from
before the reset until ``grst_n`` is released, because the epoch restarts
at 0.

7.5 BIST Run
------------

A BIST request first drops ``tri_ready``, then waits until the input
register, the FIFO, the prefetch, the span solver and the segment pipeline
up to the output queue are empty and any clear has finished, at least two
edges later. Only then do the macro multiplexers switch. Segments in the
output queue and the output register are not waited for, and leave intact
and in order as ``fr_ready`` allows, during the run or after it. The run
performs March C- on all 23 macros in parallel, once with an all-zeros and
once with an all-ones background, in 2,560 cycles and 4 more for the last
reads, and releases the multiplexers. A clear of 128 cycles follows, after
which ``tri_ready`` rises again and the ring side reports the result
(section 7.4).

8. Test Ports
=============

In ``test_mode`` the macros' read and write enables are held off. With
``scan_en`` high the flops shift through 16 chains: ``scan_in[14:0]`` and
``scan_out[14:0]`` on ``gclk``, and ``scan_in[15]`` and ``scan_out[15]`` on
``ring_clk``. The chains and their lengths are given in the specification.
In functional operation ``scan_out`` carries no information.

.. ============================================================================
.. verification.rst : test plan of the coarse raster walker
.. ============================================================================

=========================
crw Verification Plan
=========================

1. Testbench
============

1.1 Structure
-------------

The testbench ``crw_tb`` drives ``crw`` at its ports only, and checks it
against a reference model written from the crw Interface Specification. The
model (``model/crw_model.py``) takes triangle and command words, depth
writes and configuration, and gives the exact 96-bit segments, the
coarse-Z contents and the epoch. The generator (``model/gen_cases.py``)
turns each run into a program and a list of expected segments under
``tests/cases/``, from fixed seeds. The testbench interprets the program,
compares every segment transferred on the fine raster link with the next
expected one, in order and in all 96 bits, and fails on the first mismatch
with both words decoded.

The generator also holds the setup side of the link. It builds a triangle
word from three pixel vertices and a depth plane, rounds ``x0`` and ``dx``
outward for the edge side, saturates an intercept that does not fit, and
sets ``nocull`` for a plane that does not fit its fields.

Outcomes that depend on timing the specification leaves free are not
predicted. A depth write sent while triangles are in flight can land
before any of them, or inside a clear. The generator keeps such a write
only when every landing place gives the same cull decisions and the same
stored zmax. Segments of triangles accepted after a BIST run carry the
epoch advance of its clear, which the testbench adds by triangle ordinal.
After a ``gclk`` reset the segments received before it must be a prefix of
the expected list, and the list restarts for the traffic after it.

1.2 Timing of the Drivers
-------------------------

Inputs change 0.35 of a period after a rising edge of ``gclk`` and are
sampled at the next edge. Outputs are read at the same point, when they
have settled. The ring is driven at the falling edge of ``ring_clk``, which
runs at 10 ns from an unrelated phase, or at ``+ring_period_ns``, and two
runs change its period between their two halves (section 2.3).
``+period_ns`` sets the ``gclk`` period, and ``+seed`` the ``fr_ready`` and
``tri_valid`` patterns. Every other status read raises ``ring_shift`` with
``ring_capture``, which must capture only.

1.3 Checks in Every Run
-----------------------

The following rules are checked in every cycle of every run.

.. table:: Checks in every run

   ============================== ==============================================
   Rule                           Check
   ============================== ==============================================
   Segments                       Each transfer equals the next expected
                                  segment, and none is missing at an idle point
                                  or at the end
   Output hold                    ``fr_valid`` stays high with ``fr_data``
                                  unchanged until the transfer
   Ready independence             ``tri_ready`` does not move with ``tri_valid``
                                  and ``fr_valid`` does not move with
                                  ``fr_ready`` inside a cycle
   Reset                          From the edge that samples ``grst_n`` low,
                                  ``tri_ready`` and ``fr_valid`` are low, and a
                                  word offered at that edge is lost
   Reload                         ``tri_ready`` stays low while ``configured``
                                  is 0, and for 128 cycles after ``grst_n`` is
                                  released or the configuration is written.
                                  With the ring configured, it rises within
                                  1,000 cycles of the release. After a reset
                                  that cut a BIST run, it stays low for two
                                  clears and the reported march, and rises
                                  within 21,000 cycles. After a reset just
                                  after a run ended, it does one or the other
                                  (section 2.1)
   Idle data                      ``tri_data`` repeats the last word and
                                  ``rop_data`` holds a culling write of the
                                  current epoch while their valids are low
   Status                         Bits 63:61 are 0, the configuration fields
                                  equal the ring copy, BIST fields are 0 while
                                  ``bist_done`` is 0, and ``bist_done`` is 1
                                  only for a run seen to finish. Its result
                                  has ``bist_pass`` set exactly when the fail
                                  map is 0, and a count of 1,536 to 19,999
                                  cycles that equals the count of the first
                                  BIST run reported. Once reported, it stays
                                  unchanged with ``bist_done`` at 1 until the
                                  next request or ring reset, through any
                                  ``gclk`` reset
   Watchdog                       A run ends within 1,200,000 cycles, and each
                                  wait has its own limit
   ============================== ==============================================

2. Runs
=======

The runs are listed in the following table. Each passes when its last line
is ``BENCH PASS``. All eight take about 4 s of processor time on the RTL,
2.2 s of it in ``test=bist``. The ``update_in_reset`` and ``bist_end_reset``
runs take 0.4 s and 0.8 s. Each of these two runs its cases at the 10 ns
ring clock, then changes the ring period with both links idle and runs them
again (section 2.3).

.. table:: Runs

   ============================ ================================================ ================
   Run                          Content                                          Findings
   ============================ ================================================ ================
   ``test=workload``            About 4,000 segments with ``tri_valid`` and      DR-11
                                ``fr_ready`` held high and a clear depth of
                                0xFFFF, in runs of 20 to 60 back-to-back
                                one-segment triangles between larger ones.
                                Prints ``segments_per_cycle`` from the first
                                segment out to the last and fails below 0.99.
                                Gives the activity for power.
   ``test=latency``             Eight probes into an idle block with             DR-12
                                ``fr_ready`` high, including one whose first
                                owned row lies below ``row_min``. Prints the
                                worst ``latency_cycles`` and fails above 13.
   ``test=stalls``              Random, toggling and long ``fr_ready`` stalls    DR-1
   (seeds 1 and 2, the second   and ``tri_valid`` gaps over about 1,300
   with a 9.93 ns ring clock)
                                segments, with commands, clears and depth
                                writes in flight. ``fr_ready`` held low shows
                                at least 64 words accepted, and at least 60
                                words are accepted while a clear runs.
   ``test=geometry``            Guard-band triangles, a = 0 edges with           DR-2, DR-3,
                                intercept fields that must be ignored, steep     R2-2
                                edges, intercepts whose steps pass the 17-bit
                                field, left edges with a tiny negative ``dx``,
                                depth planes outside 0 to 1 and with
                                ``nocull``, boxes past the screen, vertices on
                                tile corners, for engines 0, 3, 5 and 7. An
                                engine change lands during a long walk, and a
                                second update lands while the first crosses.
                                Stepped intercepts within 4/128 of a column
                                boundary on either side, for each edge, where
                                a bound one column over would change a
                                segment. Each such triangle is sent twice in a
                                row, so that it walks from both triangle slots.
   ``test=zcull``               Culling against the clear depth, depth writes    DR-4, DR-5,
                                and probes, two writes to one word, indices      DR-12, R2-1,
                                4,080 to 4,095, stale epochs, the read and       R2-4
                                write of one tile in one cycle, near depth
                                exactly at zmax and one above it, late
                                write-backs across a clear, writes every cycle
                                across a clear's start and run, and a clear
                                that starts while segments wait in the output
                                queue with ``fr_ready`` low. After it a late
                                write-back of the old epoch is dropped, and
                                every segment leaves within 40 cycles of
                                ``fr_ready`` rising. Then 16 clears with one
                                advance, the epoch wrap, and a new clear
                                depth.
   ``test=bist``                BIST under full traffic that passes in fewer     DR-6, R2-3,
                                                                                 R3-1, R3-2
                                than 20,000 cycles. A second run with a stuck
                                bit in banks 5 and 13 and FIFO macro 6 reports
                                their fail map, and a capture in its drain
                                shows ``bist_done`` at 0. Depth writes sent
                                through both runs change nothing, and after
                                each run a depth write of the current epoch
                                culls its one tile of the probe row. Then, with
                                the link idle, a second request with a new
                                configuration is made in each of the last 30
                                ring edges before ``tri_ready`` rises at the
                                end of a run and in the 5 after it, one run
                                each. Where a capture in that edge still shows
                                ``bist_done`` at 0, ``tri_ready`` must fall
                                only once and the result must equal that of a
                                run alone, and otherwise the request runs in
                                full. Before the sweep, eight ring or ``gclk``
                                resets inside a march, each followed by a ring
                                access in the first ring cycle after it, during
                                the run, or in one of the first three ring
                                cycles after its end (section 2.2).
   ``test=resets``              A ``gclk`` reset in mid-traffic with depth       DR-6, DR-7,
                                writes outstanding and sent through the reset    DR-12, R2-5
                                and reload, captures during it and after it
                                that still show the result of an earlier BIST
                                run, and a transfer at the first edge of
                                ``tri_ready``. A ring reset in mid-traffic
                                with controls it must ignore and a write from
                                its first edge. A ring reset then a ``gclk``
                                reset that hold ``tri_ready`` low until the
                                ring is written, by a plain update, by one
                                that also requests BIST, and by two updates
                                of which the second requests BIST during the
                                reload clear. A ``gclk`` reset inside a BIST
                                march, followed by the run in full, captures
                                during the reset and inside the run with
                                ``bist_done`` at 0, and its result. Five
                                ``gclk`` resets just after the end of a run
                                (section 2.1). A second BIST request inside a
                                march, with a new engine and clear depth,
                                that starts no second run and applies
                                otherwise. A ring reset inside a BIST march,
                                a capture that shows neither configuration
                                nor result, then the run's result at its end,
                                kept through the plain update that follows.
                                A ring reset after a finished run with no
                                ``gclk`` reset since, and two captures after
                                it, the second once the ring side's
                                synchronizers have refilled, that show
                                ``bist_done`` at 0. Last, a ``gclk`` reset
                                while a whole-screen triangle sends a
                                segment in every cycle, then 28 segments
                                with ``fr_ready`` held low for 1,300 cycles,
                                which fill every output queue credit. No
                                segment from before the reset may follow it.
   ``test=update_in_reset``     Twelve ``gclk`` resets of 100 to 300 cycles,
   (10 ns, then 25 ns ring      each with an update of a new engine number and
   clock)                       a clear depth of 0xF000 in place of 0x4000,
                                made at one ring edge 14 to 130 ns into the
                                reset or at its last ring edge. Three come in
                                a second reset 20 to 75 cycles after the first
                                one ends, and four also change ``cull_off``.
                                The post-reset clear must write 0xF000, and
                                every triangle from the rise of ``tri_ready``
                                on must walk with the new engine number and
                                ``cull_off`` (section 2.3).
   ``test=bist_end_reset``      A ring reset of one ring edge near the end of
   (10 ns, then 10.37 ns ring   a BIST run with the link idle, from 60 cycles
   clock)                       before ``tri_ready`` rises to the third ring
                                edge after it, then a plain update and polls.
                                Each run must be reported with its full
                                result, and a reset at the tenth ring edge
                                after the rise, which follows the report,
                                must leave ``bist_done`` at 0 (section 2.4).
   ============================ ================================================ ================

The same-cycle case works from the timing of the crw Interface
Specification, section 5.2. A depth write sampled at edge n is written at
n + 2, and the first-segment read of a triangle accepted at edge m into an
idle block is captured at m + 8. The run sends the write at m + 4, m + 5,
m + 6 and m + 7, and expects it to be seen only for m + 4 and m + 5. The
write at m + 6 lands at the read's own edge.

2.1 Reset Just After a BIST Run
-------------------------------

The ``resets`` run samples ``grst_n`` low at the first edge after
``tri_ready`` rises at the end of a run, and at the second edge after the
first, second, third and fifth ``ring_clk`` edges after it. The crw
Interface Specification, section 7.4, allows two outcomes there, and the
testbench accepts either but checks each in full.

* Result kept. ``tri_ready`` rises within 1,000 cycles of the release and
  stays high for 500 more cycles with the link idle, so no run follows the
  reload. Every capture from the first counted one on shows ``bist_done``
  at 1 with the expected fail map and the count of a full march.
* Run repeated. ``tri_ready`` stays low from the release for two clears and
  the reported march, and no capture shows ``bist_done`` at 1 until the
  repeated run has ended. The result then arrives as for any run.

A run end that the ring side samples just before the reset reaches its
status through the synchronizer a few ``ring_clk`` edges later. The first
counted capture therefore comes at least four ``ring_clk`` edges after the
reset. A capture forked at the reset itself may show ``bist_done`` at 0 or
1, but a 1 must then last, and must not be followed by a repeated run. The
outcome of each reset is printed.

2.2 BIST Requests Across a Reset Inside a March
-----------------------------------------------

The ``bist`` run ends with the cases in the following table, made with the
link idle and the macro fault on, so that every result must carry the fail
map 0x101040. Each follows the crw Interface Specification, section 7.4,
and its table of ring accesses in the first cycle after a reset. A ring
reset clears the ring register, so a BIST request after one is shifted in
from the first ring edge after the reset and its update lands 65 ring edges
later. A ``gclk`` reset leaves the register alone, so there the word is
shifted in during the march and updated at the first ring edge after the
edge that samples ``grst_n`` high.

.. table:: BIST requests across a reset

   ===================================== ================================================
   Case                                  Expected outcome
   ===================================== ================================================
   Ring reset 300 cycles after the       The request starts no run. A capture in the
   request, then a request with a new    march shows the new configuration and
   engine. Its update lands about        ``bist_done`` at 0. ``tri_ready`` rises once,
   1,000 cycles into the run             less than a march and a clear after the
                                         update, and ``bist_done`` rises with the
                                         result of the run under way.
   As above, with the update 11 cycles   As above. The run is still in progress until
   before ``tri_ready`` rises, in the    ``tri_ready`` rises.
   post-BIST clear
   Ring reset 300 cycles after the       Either outcome allowed. The request joins the
   request, then a request with a new    run: ``tri_ready`` does not fall, and
   engine whose update lands in the      ``bist_done`` rises with the result of the run
   first, second or third ring edge      that has just ended. Or it starts a run:
   after ``tri_ready`` rises at the end  ``tri_ready`` falls once, a capture in that run
   of the run, one case each             shows ``bist_done`` at 0, and the result
                                         arrives less than two marches and a clear
                                         after the update. Either way the status
                                         holds the new configuration and a full
                                         result, and the walker takes the new engine.
   Ring reset 300 cycles after the       The capture shows every field at 0. With no
   request, then a capture at the first  update, ``bist_done`` rises at the end of the
   ring edge after it                    run with its result, and the walker goes on
                                         with its own copy of the configuration. A
                                         capture then shows ``configured`` at 0 with
                                         the result. A plain update follows.
   ``gclk`` reset about 860 cycles       The run is performed in full after the reload
   after the request, with a plain       and the post-reset clear, and reported once.
   update of a new engine at the first   The walker takes the new engine.
   ring edge after it
   As above, with an update that also    No second run starts, and exactly one run
   requests BIST                         follows the reload.
   ===================================== ================================================

After each case, the traffic that follows must give the model's segments.
With the link idle, ``tri_ready`` must stay high for 500 cycles after it
rises at the end of the run, and for 1,000 cycles after the traffic, so that
no run starts that no update asked for. The 500-cycle window also follows
every run reported after a ring reset or repeated after a ``gclk`` reset in
the ``resets`` run. A run repeated after a ``gclk`` reset must end less than
two marches and a clear after the release.

The three late requests are timed in ring edges from the request of their
run. The count to the first ring edge that finds ``tri_ready`` high is taken
from the case before, whose run takes as long with the link idle, and the
testbench fails when the update did not land in the wanted cycle. Each
prints its outcome. On the RTL the request in the first ring cycle joined
the run and those in the second and third started a run of their own.
The BIST busy level fell one ``gclk`` cycle before ``tri_ready`` rose, and
a ring edge fell between the two, so the ring side saw the level low from
the second ring edge after the rise. The configuration of these requests
keeps the clear depth of 0xFFFF, since a run that they start clears the
store with the new configuration and a joined run has cleared it with the
old one.

Both checks were seen to fail on bad inputs. With the fail map of the
three late cases set to 0x001040 in their program, each failed on the
reported map 0x101040. With the update timed one ring edge later in a copy
of the testbench, each reported its update in ring cycle 2, 3 and 4 in
place of 1, 2 and 3.

On the RTL before the BIST busy level of the crw Interface Specification,
section 7.4, was added, the case with the update in the post-BIST clear
started a second run after the first ended, and both ``gclk`` reset cases
lost the repeated run. ``tri_ready`` rose 139 cycles after the release, and
no later request was answered.

2.3 Updates Inside a gclk Reset
-------------------------------

The ``update_in_reset`` run checks the rule of the crw Interface
Specification, section 7.4, for an update made while ``grst_n`` is low.
The ring side starts that transfer before it sees the reload request, so
the ``gclk`` side must discard it and take its values from the reload. The
post-reset clear then writes the new clear depth, as section 5.3 of that
document requires.

Each case starts from both resets and an update of engine E, clear depth
0x4000 and ``cull_off`` c, and a triangle over the whole screen (columns 0
to 239, rows 0 to 134, every tile fully covered) at a near depth of 0x8000
must then be culled entirely, or sent whole when c is 1. The word of the
next update is shifted in before the reset, because a reset of at most 300
cycles is too short for 64 shifts. ``ring_update`` is then raised for the
one ring edge that lies between d - 1 and d ns after the ``gclk`` edge that
first samples ``grst_n`` low. The testbench picks that ``gclk`` edge from
the phase of the ring clock, so the update lands at the same place with
either ring clock, and it fails the case when the edge falls outside the
reset.

After the release, 20 triangles wait at the link as ``tri_ready`` rises.
Each covers 16 columns in the eight rows of one group, so that every engine
owns one row of it, and its depth rises across the segment and passes
0xF000 halfway. A triangle over the whole screen at 0x8000 follows. The
model gives their 275 segments under the new configuration only, and every
one must arrive within 3,000 cycles of the release. A clear of 0x4000
culls every tile of both kinds, an old engine number moves each segment to
another row, and an old ``cull_off`` changes its masks. The cases are
listed in the following table.

.. table:: Cases of the update_in_reset run

   ===== ================================== =============== ===========================
   Case  ``gclk`` reset                     Update at       Engine and ``cull_off``
   ===== ================================== =============== ===========================
   1     200 cycles                         14 ns           2 to 5
   2     200 cycles                         24 ns           5 to 2
   3     200 cycles                         50 ns           3 to 6
   4     250 cycles                         130 ns          6 to 1
   5     300 cycles                         Last ring edge  1 to 7
   6     100 cycles                         Last ring edge  7, unchanged
   7     150 cycles                         60 ns           4 to 0, 1 to 0
   8     150 cycles                         30 ns           0 to 4, 0 to 1
   9     200 cycles                         90 ns           2 to 6, 1 to 0
   10    150 cycles, after one of 120       50 ns           6 to 3
   11    120 cycles, after one of 100       14 ns           3 to 5
   12    200 cycles, after one of 150       Last ring edge  5 to 2, 1 to 0
   ===== ================================== =============== ===========================

The run makes the twelve cases at the 10 ns ring clock, then again with
the same triangles at 25 ns. Between the two sets, with both links idle,
every expected segment received and the ring pins at rest, the testbench
sets the new period in a high phase of ``ring_clk`` and stretches the low
phase after it, so that the rising edges then fall where a run started at
the new period has them. The cases at 25 ns therefore meet ``gclk`` at the
same ring phase as in a run of their own. The ``bist_end_reset`` run
changes to 10.37 ns in the same way.

With the 10 ns ring clock the updates landed 13.8, 23.8, 29.8, 49.8, 59.8,
89.8 and 129.8 ns into the reset, and 1.2 ns before its end at the last
ring edge. The second resets began 34, 60 and 25 cycles after the first
ones ended. With the 25 ns ring clock the updates landed 0.5 ns earlier, and
the gaps were 42, 73 and 37 cycles. Case 8 turns culling off, so its
triangles show the engine number and ``cull_off`` but not the clear depth.

2.4 Ring Reset at the End of a BIST Run
---------------------------------------

The ``bist_end_reset`` run checks the rule of the crw Interface
Specification, section 7.4, and of the crw BIST and Scan Protocol, section
3.4, that a ring reset during a BIST run clears ``bist_done`` and that the
run is reported when it ends. The ring side reports a run four or five
ring edges after its end (crw Interface Specification, section 7.4), so a
ring reset at or before the third ring edge after ``tri_ready`` rises comes
before the report, and one at the seventh or later comes after it. A run
that the ring side has not reported by the reset, including one that ended
in the ring cycles just before it, must be reported after it. A ring reset
after the report clears ``bist_done``, which then stays 0.

The run uses engine 6 and clear depth 0xC000, with the link idle and
``fr_ready`` high. A first run without a reset gives the time from the
request update to the rise of ``tri_ready``, 2,710 cycles on the RTL. Every
following run requests BIST with the same engine and clear depth, and holds
``ring_rst_n`` low for the one ring edge nearest to a target placed 60,
50, 40, 30, 25, 20, 15, 10, 5 or 1 cycles before the predicted rise, or 6,
16, 26 or 100 cycles after it. A plain update of the engine and clear depth
follows the reset. Polls of a capture and 21 shifts, as the crw BIST and
Scan Protocol, section 3.3, gives them, are made 500, 1,500 and 2,500
cycles after the rise, the first one once the update has ended when that is
later, and a full capture follows. The outcome that each
placement must give is listed in the following table, with the ring edges
counted from the rise of ``tri_ready``.

.. table:: Ring reset at the end of a run

   ===================================== ================================================
   Reset                                 Expected
   ===================================== ================================================
   Before the rise, or at the first to   ``bist_done`` at 1 in every poll, with
   third ring edge after it              ``bist_pass`` at 1, an empty fail map and
                                         2,560 march cycles in the full capture
   At the fourth to sixth ring edge      Either outcome. ``bist_done`` is not checked,
   after the rise                        and the rules of every capture still hold
   At the seventh ring edge after the    ``bist_done`` at 0 in every poll and in the
   rise or later                         full capture
   ===================================== ================================================

The run makes the first run and the 14 placements at the 10 ns ring
clock, sends a triangle over the whole screen, and then changes the ring
period to 10.37 ns as in section 2.3 and repeats them, starting again with
a run without a reset. With the 10 ns ring clock the rise came 0.2 ns
after a ring edge, so the resets landed 60.2, 50.2, 40.2, 30.2, 20.2, 10.2
and 0.2 cycles before it and at ring edges 1, 2, 3 and 10 after it. The
10.37 ns ring clock moved them to 56.5, 45.7, 35.8, 25.0, 24.5, 25.5, 14.6,
15.2, 4.3 and 3.9 cycles before the rise and to ring edges 1, 2, 3 and 10
after it. The requests meet the ring clock at other phases than in a run
started at 10.37 ns, so the reset placed 30 cycles before the rise lands
one ring edge later there than in such a run (25.0 cycles before it, not
35.3), and the others within 0.5 cycles. Every placement gave the expected
outcome.

3. Macro Fault Injection
========================

The register file models in ``tb/models/`` take a stuck bit on their read
data from plusargs, and are unchanged without them. The plusargs are given
in the following table.

.. table:: Fault plusargs

   ======================= ======================================================
   Plusarg                 Meaning
   ======================= ======================================================
   ``+macro_fault=NAMES``  Names separated by commas. A model whose instance path
                           holds a name as a whole word is faulty
   ``+macro_fault_bit=N``  Bit of the read word, default 0
   ``+macro_fault_value``  Stuck value, default 1
   ``+macro_fault_ns=T``   Time from which the fault acts, default 0
   ======================= ======================================================

Backslashes are dropped from the path and slashes read as dots, so that the
names ``g_bank[5].u_bank`` and ``slice[6].u_rf`` match the RTL and
flattened netlists alike. The ``bist`` run puts bit 1 of banks 5 and 13 and
of FIFO macro 6 at 0 from 15 us, after its first BIST run has ended, which
gives the fail map 0x101040. In the banks that bit belongs to zmin of the
even entries, which the walker never reads. In FIFO macro 6 it is the sign
of ``z0``. The generator walks every triangle word as the faulty FIFO
returns it. A triangle whose plane is negative at its box origin then
reads far behind the screen, which culls nothing at the run's clear depth
of 0xFFFF, and every probe of the run has a positive ``z0`` and reads back
unchanged.

Until the fault moved to bit 1, the run held bit 62 at 1 in bank 5 and
FIFO macro 6. That bit is ``nocull`` in FIFO macro 6, so the second run's
probe could not see a culled tile, and no run had a failing compare in
bank 13. With bit 62 at 1 on the three macros of the current plan, the
second run's probe fails, because its tile at column 50 of row 129 comes
out covered (cover 0xFFFF in place of 0xF7FF). A copy of the RTL with
``clear_q`` inverted in the wrapper of bank 13 alone fails on the fail map
0x001040.

4. Not Covered
==============

The following items are not checked by the testbench.

* Scan shift, ``test_mode`` and ``scan_en``, which stay at 0. Scan is
  checked by its own shift simulation.
* A ``gclk`` reset while a BIST request is still crossing from the ring.
* A ring reset while a BIST request is still crossing, or at the fourth to
  sixth ``ring_clk`` edge after ``tri_ready`` rises at the end of a run,
  where the report and the reset can come in either order.
* A BIST request after a ring reset whose update lands in the first three
  ``ring_clk`` cycles after the end of the run, at other phases of the ring
  clock. The ``bist`` run makes each cycle at one phase only, so it sees the
  request join the run in the first cycle and start a run in the second and
  third, and never the other outcome in any of them.
* Depth writes between the end of a post-reset or post-BIST clear and the
  rise of ``tri_ready``, whose outcome the specification leaves open. The
  writes sent around those clears stop before the clear can have ended, or
  carry an epoch that is stale after it.
* The edge at which a clear starts, which no port shows. Writes are sent in
  every cycle across its start instead.
* The stored zmin, which no port reads.
* An engine change in mid-walk for more than one triangle, and a clear
  depth change while a clear is queued.

5. Surviving Mutants
====================

Sign-off's mutant check on the RTL and bench of release 1.2, in the CI
run of commit e78ecc2, left five mutants alive. The following four change nothing that a port can show.

* The reset value of ``fail_q`` in a macro wrapper inverted. Every march
  clears ``fail_q`` at its start, and the fail map is loaded only at its end.
* The reset value of ``wen_q`` in a macro wrapper inverted. The macro takes
  ``wen_q`` only while ``active_q`` is 1, and ``active_q`` is 1 only after an
  edge outside reset, which also loaded ``wen_q`` from the sequencer.
* ``ren_q`` in a macro wrapper stuck at 1 during the march. The extra reads
  change no word, ``fail_q`` compares only in the sequencer's read cycles,
  and the walker reads afresh before it uses read data.
* The saturation of the march cycle count in ``crw_bist`` lost. The count
  restarts at each march, which lasts a fixed 2,560 cycles, so it never
  reaches 65,535.

The fifth loads the ring's transfer word at every ``ring_clk`` edge, not
only when a transfer starts. The ``gclk`` side takes a word two or three
``gclk`` cycles after its request rises, long before the next ring edge,
and drops every word requested before a reload request, so the word it
takes is the one loaded at the start. The mutant shows only with ``gclk``
slower than about a third of ``ring_clk``, outside the clocks of the crw
Interface Specification, section 2, and no case runs there.

The clear flag of a bank wrapper inverted (``clear_q``) is caught because
``test=bist`` plants a fault in bank 13 as well as in bank 5 and FIFO macro
6 (section 3). The mutant then reports the fail map 0x001040 in place of
0x101040. The results are listed in the following table. The draws
follow the RTL, so those of release 1.2 differ from those of run R11.

.. table:: Mutants caught

   ================================ ============ ================ ===========
   Draw                             Run R11      Commit d7295f8   Release 1.2
   ================================ ============ ================ ===========
   All modules, 30 drawn            28           29               29
   Control logic, 20 drawn          17           17               16
   ================================ ============ ================ ===========

6. Netlist Checks
=================

The project's own checks below run outside the bench, in Icarus, on the
RTL and on gate netlists with the kit's cell models. Each ends on a line
``NAME: PASS`` or ``NAME: FAIL`` with its reason and exits non-zero on a
failure. A compile error, a crash, a time-out, or a missing file or
database counts as a failure. Each has a self-test target that feeds it a
broken input and requires the failure.

The following table lists the checks and what each was last run on.
``make signoff`` runs all three on the final results, with their
self-tests.

.. table:: Netlist checks

   ===================== =============================================== ====================================
   Target                Check                                           Last run
   ===================== =============================================== ====================================
   ``check-xprop``       No control output unknown after reset           RTL and final netlist of run R18
   ``check-scan``        Shift through every chain                       Final netlist and database of run R18
   ``check-bist``        BIST over the ring, clean and with a fault,     Final netlist of run R18, with the
                         and with ring resets inside a run               ring resets inside a run
   ===================== =============================================== ====================================

6.1 Reset Check
---------------

Every flop and macro word starts unknown. ``ring_rst_n`` is held low for 8
``ring_clk`` cycles and ``grst_n`` for 100 ``gclk`` cycles, with all other
inputs at 0. ``tri_ready`` and ``fr_valid`` are sampled at every ``gclk``
edge from the 21st after ``grst_n`` rises, and ``ring_out`` at every
``ring_clk`` edge from the 5th after ``ring_rst_n`` rises, for 2,000
``gclk`` cycles. An X or Z fails the run. The self-test removes the reset of
the flop that enables ``tri_ready`` in a copy of the RTL. With all inputs at
0 the ring is never written, so this check does not reach the post-reset
clear. The BIST check does.

6.2 Scan Shift Check
--------------------

A script follows each chain in the database from ``scan_in[k]`` through the
SI pins to ``scan_out[k]``, and fails on a cut, forked or misrouted chain,
a chain that mixes clocks or lies on the wrong clock, a chain over 600
flops, or a scan flop off every chain. The netlist written from the same
database is then shifted with ``test_mode`` and ``scan_en`` at 1 and both
clocks at 100 MHz, with 32 alternating bits followed by random bits. Every
``scan_out`` must return its input exactly one chain length later,
inverted when the chain length plus the inverters on its path is odd. The
self-test requires failures from a netlist with two SI connections swapped
and from a database with one chain cut and one ``ring_clk`` flop moved to
``gclk``. The check covers shifting only, not capture.

6.3 BIST Check
--------------

Over the ring the bench sets engine 5 and clear depth 0xA5C3, waits for
``tri_ready``, checks the status echo, requests BIST and polls
``bist_done``. It requires ``bist_pass``, an empty fail map, a march count
under 20,000 and ``tri_ready`` back within 20,000 cycles. A second run with
a stuck bit in FIFO macro 6 and banks 5 and 13 must report the fail map
0x101040. In each of the two, two more runs follow, each with a ring reset inside
it and a BIST request shifted in from the first ring edge after the reset.
The reset comes 300 cycles after the run's request in the first, so that
the update lands 990 cycles into the run, in the march. It comes 2,010
cycles after it in the second, so that the update lands 2,700 cycles into
the run, in the post-BIST clear 12 cycles before ``tri_ready`` rises. Such a
request must start no run. ``bist_done`` rises with the same result and
march count as the first run, ``tri_ready`` rises less than a march and a
clear after the update, and it stays high for 500 cycles after it has
risen. On the RTL before the BIST busy level of the crw Interface
Specification, section 7.4, was added, and on the synthesized netlist of
run R7, the second of these runs fails because a run follows that no
update asked for.
On the synthesized, placed and final netlists the march took 2,560 cycles.
On the synthesized and placed netlists ``tri_ready`` returned 2,712 cycles
after the request. The fault hook finds
the macros by instance name, so a netlist that renames them fails this
check rather than passing it.

7. Bench of the cull_off Bit
============================

The ``cull_off`` bit has two runs, ``test=cull`` (cases E1 to E5 and E10 of
the crw ECO Plan, section 5) and ``test=cull_ring`` (E6 to E9, E11 and
E12). Release 1.1 added them with the bit, as the patch
``eco/bench.patch`` of its ECO, and the bench holds them from release 1.2.

7.1 Rule at the Ports
---------------------

The bench records each update from the ring pins, with its time and its
``cull_off`` value. The generator gives every triangle its segments under
both values, and the bench checks four things for each triangle: one value
for all its segments, the old value when a segment was sent before the
update, the new value when it was accepted more than 10 ``ring_clk`` cycles
after the update, and a value that follows the updates in triangle order
and never goes back. A ``gclk`` reset restarts the record from the ring
copy. Every failure inside a case names it (``E6:``).

The following choices were made where the crw ECO Plan leaves room.

* A segment is sent before the update when it is taken on the fine raster
  link at a ``gclk`` edge before the ``ring_clk`` edge of the update.
* A ring reset within 10 ``ring_clk`` cycles of an update may withdraw it
  or let it apply (E12). Either is accepted, and the outcome must be fixed
  10 cycles after the reset. With the reset one edge after the update the
  RTL always withdrew it, and with the reset 2 to 8 edges after it the
  update always applied, with the engine number and ``cull_off`` changing
  together.
* In E8 the ring reset comes while ``grst_n`` is low, so the reload finds
  the ring unconfigured. A third part of E8 makes an update whose transfer
  a 60-cycle ``gclk`` reset holds open, with a ring reset as the ``gclk``
  reset ends. The word was started before the ring side saw the reload
  request, so the ``gclk`` side must discard it, and ``tri_ready`` must stay
  low until the next update. The ``gclk`` side drops every word requested
  before its reload request, whatever the word holds, so the mutant that
  reloads the transfer word at every ring edge passes this part (section
  5).
* An update made in the first cycles after a ring reset writes the cleared
  register, so ``test=cull_ring`` runs with engine 0, and E11 with clear
  depth 0 and no clear. A second update made one shift after the first
  stands in for an update during a transfer.
* E5 writes a new clear depth with the clear, so that the clear's effect
  shows in the culling.

7.2 Runs and Faults Seen
------------------------

With the RTL patch of release 1.1, every run of the patched copy passed
sign-off's bench check (runs R12 and R15). The two
new runs also passed over 30 seeds at ring periods of 9.71, 9.93, 10.0,
10.13 and 10.37 ns (300 runs of a local Verilator build, not sign-off's).
On the RTL of release 1.0 both new runs fail in their first case, with
``E1: status bit 61 is 0, the ring copy of cull_off is 1`` and ``E6:``
messages, and with the error limit lifted every case from E1 to E12
failed. The following faults, each planted in a scratch copy of the
patched RTL and never committed, were seen to fail.

.. table:: Faults planted in the cull_off RTL

   ================================================ ==============================
   Fault                                            First failure
   ================================================ ==============================
   Status bit 61 stuck at 0                         E1 and E10, E6 and E7
   ``cull_off`` taken at the lanes, not at the load E2, ``test=cull_ring`` passes
   ``gclk`` copy through a synchronizer of its own  E6
   Ring copy not cleared by a ring reset            E6 and E9
   ``gclk`` copy taken from transfer bit 20         E1 and E6
   ================================================ ==============================

Sign-off's full runs of the ECO (runs R12 and R15) passed the bench on the patched
RTL, the gate-level runs of every case on the resynthesized netlist and on
the ECO's final netlist, coverage at 100% of lines and branches, and the
mutant check at 29 of 30 and 17 of 20 in control logic.

7.3 Gaps
--------

A change of ``cull_off`` taken at the lanes instead of at the load stage
is seen only on the triangles of several segments in E2 and E3. For a
triangle of one segment both places fall inside the window that the port
rule allows. The table of the crw ECO Plan, section 4, which names the
walking triangle, the load register and the slots, cannot be seen at the
ports, so E3 checks the port rule only. Software that writes a captured
status word back sets ``cull_off`` after a BIST run (crw Design Review,
E-13), and no case does that.

No case makes a ring reset after the ``gclk`` side has taken the reload
word, which then no longer holds ``tri_ready`` low (crw Interface
Specification, section 7.4).


8. Via Rules of the Layout
==========================

Sign-off's DRC runs the flow's KLayout deck on a sample of 10 um windows
of the die, not on all of it, and its enclosure rules miss some cuts that
are short of enclosure (below). The project's deck ``signoff/crw_vias.drc`` runs beside it as an
own deck of sign-off's DRC, on the whole GDS, with the following rules.

.. table:: Via rules of the project's deck

   ================ ===========================================================
   Rule             Marker
   ================ ===========================================================
   ``Vn.AUX.1``     Part of a Vn cut outside Mn or Mn+1, for V1 to V8
   ``Vn.Mn.EN``     A Vn cut whose enclosure by Mn is under the kit's value on
                    both pairs of opposite sides, for V2 to V8 (5 nm for V2
                    and V3, 11 nm for V4 to V7, 20 nm for V8)
   ================ ===========================================================

Both are booleans. A cut is grown by the enclosure along x and, apart,
along y, and must lie inside its metal in one of the two. This measures
short edges and flush edges as well as long ones. The deck fails when any
of the layers M1 to M9 or V1 to V8 is empty. On a test layout of six V7
cuts under M8, the expression of the flow deck's rule V7.M7.EN.1 flagged
only a cut flush with its metal on a side and at an end, and missed cuts
with 10 nm on the sides and 0 or 5 nm at one end, and one with 5 nm all
round, which this deck flags (run record R20).

V1 by M1 follows a rule of the kit with exceptions for the cells' M1
pins, and this deck does not judge it.

The floorplan check in CI holds the grid vias of the placed database to
the first of these rules. Every cut of a supply via must lie inside the
via's own metal boxes, and a via between two strap layers inside a strap
of its net on each layer.

9. Planted Faults
=================

Sign-off's faults check plants each fault below in a copy of the project
and its build, and requires a check that passes on the clean copy to
fail. ``make signoff`` runs it, and in run R20 both faults were caught.

.. table:: Planted faults

   =============================================== ============================================ ==========
   Fault                                           Planted by                                   Must fail
   =============================================== ============================================ ==========
   The reset of ``test_valid`` in the span solver  ``tests/cases/fault_test_valid_reset.patch`` bench
   removed
   One V7 cut added 4 nm below the VSS M8 strap at ``tests/cases/fault_via_outside_metal.py``   drc
   the top of bank 8, where pdngen drew one
   =============================================== ============================================ ==========

Without its reset, ``test_valid`` holds its value through a ``gclk``
reset, so a reset that comes while a segment is at the lane test stage
sends a segment of the triangle walked before it to the output after it.
The last case of ``test=resets`` (section 2) resets the block while a
segment enters the lanes in every cycle.

The floorplan check's grid via item has its own self-test, which adds a
V7 array of one row with 24 nm metal boxes and 32 nm cuts 4 nm below a VSS
M8 strap of the placed database and requires the failure.

.. ============================================================================
.. protocol.rst : ring, BIST and scan protocol of crw
.. ============================================================================

=============================
crw BIST and Scan Protocol
=============================

1. Design
=========

The coarse raster walker ``crw`` has two test paths. Memory BIST runs
March C- at ``gclk`` speed over all 23 register files, and is requested and
read over the configuration ring on ``ring_clk``. Full scan puts every flop
but the synchronizers' first stages on 16 chains that shift at 100 MHz,
7,068 of the 7,075 flops in run R18. This note gives the sequences that
the cluster's ring controller and the tester drive, with their timing.
Ports, ring fields, ordering and reset rules are those of the crw
Interface Specification, which is cited by section.

Figures that depend on the layout name the run that gave them.

2. Configuration Ring
=====================

2.1 Frame
---------

Each instance holds one 64-bit ring register between ``ring_in`` and
``ring_out`` (crw Interface Specification, section 7.1). A frame is 64 bits
and travels least significant bit first. Bit 0 of a written word is the
first bit driven on ``ring_in``, and after a capture bit 0 is the first bit
seen on ``ring_out``. The register keeps its content between accesses, so
a frame may be shifted in several pieces.

2.2 Register Map
----------------

The update fields and the status fields share the register (crw Interface
Specification, sections 7.2 and 7.3). Bits 2:0 (``engine``) and 18:3
(``clear_depth``) are read-write. An update writes them, and a capture
returns the ring copy that the last update wrote. Bit 19 is ``bist_start``
when written and ``configured`` when read. From release 1.1, bit 20 is
``cull_off`` when written and ``bist_done`` when read, and bit 61 returns
the ring copy of ``cull_off``. A capture loads ``bist_done``, ``bist_pass``,
the fail map, the march cycle count, ``cull_off`` and two zero bits into
bits 63:20, and an update must write bits 63:21 as 0. Release 1.0 ignores
update bit 20 and reads status bit 61 as 0.

An update applies every field at once, so each update, a BIST request
included, must carry the instance's own engine number and clear depth. The
engine number selects the tile rows that the instance owns, and each of
the eight instances gets its own value (crw Integration Note, section 6.2).

A captured word must never be written back as it stands. Its bit 19 holds
``configured``, which an update reads as ``bist_start``, so an update
directly after a capture, or after shifting a captured word round, requests
a BIST run. Its bit 20 holds ``bist_done``, which an update reads as
``cull_off``, so the same update also turns coarse-Z culling off after any
BIST run.

2.3 Access Sequences
--------------------

The ring inputs are sampled at the rising edge of ``ring_clk``. A write
shifts 64 bits in, with bit i of the word on ``ring_in`` at the (i + 1)th
shift edge, and then raises ``ring_update`` alone at a later edge. The
update must not share an edge with the 64th shift, because it acts on the
register as it was before that edge. A read raises ``ring_capture`` at one
edge. Bit 0 of the status is on ``ring_out`` after that edge, and bit i
after i further shift edges, so reading bits 0 to n takes n shifts. A
capture and a shift in one edge perform the capture only.

The following table gives a write followed by a full status read, edge by
edge.

.. table:: Write, then read

   ============ ========= ======= ======== ==================== ============================================
   Edge         capture   shift   update   ``ring_in``          After the edge
   ============ ========= ======= ======== ==================== ============================================
   1 to 64      0         1       0        Word bit (edge - 1)  The word is shifted in up to that bit
   65           0         0       1        Any                  The word's update fields are applied
   66           1         0       0        Any                  Status captured, its bit 0 on ``ring_out``
   67 to 129    0         1       0        Any                  Status bit (edge - 66) on ``ring_out``
   ============ ========= ======= ======== ==================== ============================================

The shifts that read a captured word may carry the next word in on
``ring_in`` at the same time, and an update after the 64th of them applies
it. A poll of ``bist_done`` and ``bist_pass`` needs a capture and 21 shifts
(bits 0 to 21).

2.4 Timing
----------

``ring_clk`` runs at 100 MHz, asynchronous to ``gclk``. The constraints
launch every ring input at a rising edge of ``ring_clk``, allow it 4 ns
outside the block with 0 ns of hold, and capture it at the next rising
edge. ``ring_out`` likewise leaves 4 ns of the period to the outside. These
budgets count from the mean arrival of ``ring_clk`` at the ring registers
(crw Specification, section 9), which was 179.6 ps at SS and 106.2 ps at
FF in run R18.

In run R18 the ring inputs met setup with 5.23 ns to spare at SS and hold
with 20.6 ps to spare at FF, and ``ring_out`` met its budget with 5.46 ns
to spare at SS. The testbenches drive the controls at the falling edge of
``ring_clk`` and read ``ring_out`` there, which these margins cover.

2.5 Transfers to gclk and a gclk Reset
--------------------------------------

An update reaches the ``gclk`` side by a four-phase request and
acknowledge that carries the engine number, the clear depth and the BIST
start bit (crw Specification, section 5.1, and crw Interface
Specification, section 7.2). The first update after both resets raised
``tri_ready`` 140 ``gclk`` cycles later in ``make check-bist`` on the final
netlist of run R18, 128 of them in the post-reset clear.

While ``grst_n`` is low the ring shifts, captures and updates as usual
(crw Specification, section 5.2). A transfer never reaches the ``gclk``
side in part. After a ``gclk`` reset that side applies only a
transfer that the ring side started after it had seen the reload request,
and the reload carries the current ring copy, so the ``gclk`` side resumes
with the last update (crw Interface Specification, sections 7.2 and 7.4).
A ring reset withdraws a transfer under way with its word held, so the
``gclk`` side applies the whole word or nothing (crw Interface
Specification, section 7.4).

3. Memory BIST
==============

3.1 Request
-----------

A run is requested by an update with ``bist_start`` (bit 19) at 1 that
carries the instance's engine number and clear depth. ``bist_done`` falls
at that update. The walker then drops ``tri_ready``, walks every triangle
already accepted, switches the register files to the sequencer once their
segments have entered the output queue or been dropped, runs the march,
clears the coarse-Z store, and raises ``tri_ready`` and ``bist_done`` (crw
Interface Specification, sections 6.1 and 7.5). Depth writes are dropped
from the request's arrival at ``gclk`` until the clear ends, and a second
request during a run starts no second run (crw Interface Specification,
section 6.3).

Segments still in the output queue and the output register leave intact
and in order as ``fr_ready`` allows, during the run or after it, and their
late depth writes are dropped. BIST runs with ``test_mode`` and
``scan_en`` at 0, since ``test_mode`` holds the register file enables off.

3.2 Duration
------------

The march is March C-, 10 operations per word over 128 words, with an
all-zeros and then an all-ones background, one operation per cycle (crw
Specification, section 6.2). The times measured are listed below in
``gclk`` cycles at 1.0 GHz. The rows from the request update to
``tri_ready`` high count from the ``ring_clk`` edge of the update to the
rise of ``tri_ready`` after the post-BIST clear. ``tri_ready`` falls about
15 cycles after the update, once the request has crossed to ``gclk``.

.. table:: BIST duration

   ===================================================== ============= ====================================
   Interval                                              gclk cycles   Source
   ===================================================== ============= ====================================
   March, as reported in ``bist_cycles``                 2,560         Bench ``test=bist``, ``make
                                                                       check-bist``
   Post-BIST clear                                       128           crw Interface Specification,
                                                                       section 5.3
   Request update to ``tri_ready`` high, link idle       2,712         ``make check-bist``, final netlist
                                                                       of run R18
   Request update to ``tri_ready`` high, link idle       2,711         Bench ``test=bist``
   Request update to ``tri_ready`` high, full traffic    2,854         Bench ``test=bist``
   Request update to ``bist_done`` set on the ring       over 2,550,   ``make check-bist``, between its
                                                         by 2,780      last two captures, run R18
   Limit of the specification                            20,000
   ===================================================== ============= ====================================

The ring side sets ``bist_done`` a few ``ring_clk`` cycles after the
``gclk`` side has finished, once the synchronized done has read 1 at two
ring edges in a row. A first poll 2,800 ``gclk`` cycles (280 ``ring_clk``
cycles) after the request update therefore finds the result when the link
was idle. Triangles ahead of the request delay the start of the march,
and ``fr_ready`` stalls delay it only while the output queue is full.

3.3 Polling and Result
----------------------

The controller polls by a capture and 21 shifts until bit 20
(``bist_done``) reads 1. Bit 21 is then ``bist_pass``. The ring side keeps
the result, with ``bist_done`` at 1, until the next requesting update or a
ring reset (crw Interface Specification, section 7.3), so the fail map and
the count can be read by a later capture. A captured ``bist_done`` of 0
never carries the result of an earlier run.

Bit m of the fail map (status bits 44:22) is set when macro m failed. The
macro numbers of the crw Interface Specification, section 7.3, belong to
the following instances, with their places in run R18 (lower left corner in
um from the die origin).

.. table:: Fail map

   ========= ========== ========================================== ================================ ================
   Bit m     Status     Instance                                   Content                          Place, run R18
             bits
   ========= ========== ========================================== ================================ ================
   0 to 3    22 to 25   ``u_fifo.slice[m].u_rf.u_macro``           Triangle word bits 64m + 63 to   North row, slot m
                                                                   64m
   4 to 6    26 to 28   ``u_fifo.slice[m].u_rf.u_macro``           Triangle word bits 64m + 63 to   South row, slot
                                                                   64m                              m - 4
   7 to 14   29 to 36   ``u_zstore.g_bank[m - 7].u_bank.u_macro``  Bank m - 7, the tiles whose      North row, slot
                                                                   column modulo 16 is m - 7        m - 7
   15 to 22  37 to 44   ``u_zstore.g_bank[m - 7].u_bank.u_macro``  Bank m - 7, the tiles whose      South row, slot
                                                                   column modulo 16 is m - 7        m - 15
   ========= ========== ========================================== ================================ ================

The FIFO macros are ``fakeregfile_64x64`` and the banks ``fakeregfile_128x64``.
In run R18 the lower left corners of FIFO slots 0 to 3 lay at x = 36.342,
50.382, 64.368 and 78.840 um, and those of bank slots 0 to 7 at x =
106.434, 122.472, 138.456, 154.440, 170.640, 186.840, 203.040 and 219.240
um. The north row stands at y = 95.088 um (FIFO) and 89.472 um (banks),
and the south row at y = 2.168 um and 2.184 um, mirrored. Every macro
stands where it stood in run R7. As an example, the fail map 0x101040 has
bits 6, 12 and 20 set, FIFO macro 6 and banks 5 and 13, which is the fault
that ``make check-bist`` plants.

Bits 60:45 hold the count of the march's operations, without the read
pipeline and the clear (crw Interface Specification, section 7.3). The
march is fixed, and every run so far has reported 2,560.

3.4 Resets During a Run
-----------------------

A ``grst_n`` reset alone during a run abandons it. When the run is still
outstanding on the ring side, the reload carries the request again, and
the run is performed in full after the post-reset clear, so ``tri_ready``
stays low for two clears and the march. A reset in the few ``ring_clk``
cycles after a run ends has one of two outcomes, both of which report the
result of one complete run (crw Interface Specification, section 7.4, and
crw Verification Plan, section 2.1).

A ``ring_rst_n`` reset alone during a run does not stop it. It clears
``bist_done``. A run that the ring side has not yet reported at the reset,
including one that ended in the last ``ring_clk`` cycles before it, is
still reported after the reset once the run has ended, because the ring
side keeps across the reset its record of the ``gclk`` done seen low while
no result has been copied since. The report comes at the fourth
``ring_clk`` edge after the end of the run, or at the fourth that samples
``ring_rst_n`` high when the run has ended by then, and one edge later when
a synchronizer resolves late. A ring reset after the report clears
``bist_done``, which then stays 0 until the next run. An update that
requests a run while that run is still in progress starts no second run
and is answered with its result. The rule, with the first ``ring_clk``
cycles after the run ends, is given in the crw Interface Specification,
section 7.4.

4. Scan
=======

4.1 Entry and Exit
------------------

``test_mode`` and ``scan_en`` are not timed in any mode, because each mode
holds them constant by case analysis. They are therefore changed only
while both clocks are stopped. Scan is entered as follows.

1. Stop ``gclk`` and ``ring_clk``.
2. Raise ``test_mode``, which holds the register file enables off, so the
   macros keep their contents (crw Interface Specification, section 8).
3. Raise ``scan_en``, which selects the scan input of every flop and
   opens every clock gate.
4. Run both clocks at 100 MHz to shift. The shift mode times both at
   10 ns.

The resets are synchronous, and the scan input bypasses them, so their
level does not matter while shifting. The shift simulation holds both
high.

Scan is left with both clocks stopped, by lowering ``scan_en`` and then
``test_mode``. Every flop then holds pattern data, so both domains are
reset before functional use. After power-up and after scan, the two
resets must overlap: ``ring_rst_n`` must not be released before ``grst_n``
has been sampled low at a ``gclk`` edge, and ``grst_n`` must not be
released before ``ring_rst_n`` has been sampled low at a ``ring_clk`` edge.
The ring is then written with the engine number and clear depth, and
``tri_ready`` rises after the reload and its clear (crw Interface
Specification, section 7.4).

4.2 Chains
----------

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the
``gclk`` flops and chain 15 the ``ring_clk`` flops, so no chain mixes
clocks (crw Specification, section 6.1). The chains are stitched after
global placement. The ``gclk`` flops are sorted from west to east and cut
into 15 stripes of equal count, chain 0 the westmost, and each chain runs
south down the west half of its stripe and north up the east half. Chain
15 runs the same way through the ring flops. Lengths and membership
therefore follow the placement of each run, and ``make check-scan`` writes
the chain table of a given database.

The chains of run R18 are listed below. Every scan flop has only a QN
output, so each stage inverts, and no chain has an inverter outside its
flops. A chain of odd length returns its input inverted.

.. table:: Scan chains of run R18

   ========== ========================== ============ ========= ==========
   Chains     Ports                      Clock        Flops     Inverting
   ========== ========================== ============ ========= ==========
   0 to 3,    ``scan_in``, ``scan_out``  ``gclk``     460       no
   5 to 8,    [0] to [3], [5] to [8],
   10 to 13   [10] to [13]
   4, 9, 14   [4], [9], [14]             ``gclk``     461       yes
   15         [15]                       ``ring_clk`` 165       yes
   ========== ========================== ============ ========= ==========

The 15 ``gclk`` chains hold 6,903 flops and chain 15 holds 165. The first
stages of the synchronizers (``meta_q`` in ``crw_sync``), seven in run R18,
five on ``ring_clk`` and two on ``gclk``, are on no chain. They are neither
loaded nor observed, and pattern generation must take them as unknown.

A full load takes 461 shift edges. The scan ports keep 40% of their
chain's clock period outside the block, 4 ns in shift (crw Specification,
section 6.1).

4.3 Capture
-----------

A capture lowers ``scan_en`` with the clocks stopped, gives one clock a
single pulse, and raises ``scan_en`` again before the next shift.
``gclk`` and ``ring_clk`` are pulsed in separate captures,
never together, because hold between the two clocks is not checked in any
mode. With one clock stopped, the crossings into the pulsed domain see
stable data. In capture the 29 clock gates follow their functional
enables, so a gated flop captures only when the loaded state enables its
gate. The register files stay disabled under ``test_mode``, so their read
data does not follow the loaded addresses, and pattern generation must
take it as unknown.

No capture mode is signed off. With ``scan_en`` low the logic between the
flops is the functional logic, which the func mode times at 1.0 GHz, and
``test_mode`` changes only the register file enables. No pattern generation
or capture simulation has been run, and the shift simulation covers
shifting only.

4.4 Shift Simulation
--------------------

``make check-scan`` traces every chain of a database from ``scan_in[k]``
through the SI pins to ``scan_out[k]``, writes the chain table, writes the
netlist of the same database, and shifts it in Icarus with the kit's cell
models. The run holds ``test_mode`` and ``scan_en`` at 1, both resets high
and every functional input at 0, and clocks ``gclk`` and ``ring_clk``
together at 100 MHz. Scan inputs change and scan outputs are read at the
falling edge. The check's failure cases and self-test are those of the crw
Verification Plan, section 6.2.

The pattern flushed through chain k is as follows.

.. table:: Shift pattern

   ===================== ==================================================
   Shift edges n         Bit entered on ``scan_in[k]`` before edge n
   ===================== ==================================================
   1 to 32               (n + k) mod 2, so neighbouring chains alternate in
                         opposite phase
   33 to longest + 128   The previous bit, inverted with a chance of one in
                         four (seed 1 unless ``+seed`` is given)
   ===================== ==================================================

From edge L on, where L is the chain's length, ``scan_out[k]`` must equal
the bit that entered L - 1 edges earlier, inverted when L plus the
inverters outside the flops is odd. On the final netlist of run R18 the
check shifted 589 edges and compared 2,372 bits with no mismatch.

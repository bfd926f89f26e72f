.. ============================================================================
.. eco.rst : plan of the cull_off functional ECO
.. ============================================================================

======================
crw ECO Plan: cull_off
======================

1. Change
=========

Release 1.1 adds a configuration bit, ``cull_off``, that turns coarse-Z
culling off. When it is 1, no tile is culled: every tile is treated as if
its triangle had ``nocull`` set, so its masks come from the edge tests
alone. Coarse-Z reads, depth writes and clears go on unchanged, so the store
stays current and culling can be turned on again without a clear. The bit
lets culling be switched off in the field without a new triangle format.

The change is made as an ECO on the routed database of release 1.0. The
frozen RTL, the flow up to the routed database and the constraints stay as
they are, so that the 1.0 database can still be rebuilt. The RTL, model and
bench changes are patches in ``eco/``, which the build applies to a copy.

From release 1.2 the change is part of the RTL, model and bench, and the
block is laid out by a full run (crw Specification, section 1.1). The
patches in ``eco/``, the ECO's scripts (``flow/eco_*``), its sign-off
configuration ``eco/crw_eco.toml`` and the splice test in
``tests/eco_splice`` stay in the tree outside the build and CI. They run
as this plan describes at commit e8b4087, release 1.1, where the Makefile
builds them and the configuration lies in ``signoff/``.

2. Register Map
===============

Two ring fields change, as the following table shows. Software that wrote 0
to bit 20 under release 1.0 sees no change.

.. table:: Changed ring fields

   ========== ====== ======= ======================================================
   Field      Kind   Bit     Function
   ========== ====== ======= ======================================================
   cull_off   Update 20      1 turns coarse-Z culling off. Was ignored.
   cull_off   Status 61      Ring copy of ``cull_off``. Was 0.
   ========== ====== ======= ======================================================

The update field is applied with the other update fields and sets
``configured`` as they do.

3. Registers
============

The change adds three flops and changes the next-state logic of two, as
listed below.

.. table:: Changed registers

   ============================== ======== ======= =================================
   Register                       Clock    Kind    Next state
   ============================== ======== ======= =================================
   ``u_ring.cull_off_copy``       ring_clk New     0 in ring reset, ring register bit
                                                   20 at an update, else held
   ``u_ring.transfer_data[21]``   ring_clk New     ``cull_off_copy`` when a transfer
                                                   starts, else held, never reset
   ``u_ring.cull_off_q``          gclk     New     0 in ``gclk`` reset, transfer bit
                                                   21 when the word is applied, else
                                                   held
   ``u_ring.ring_q[61]``          ring_clk Changed ``cull_off_copy`` at a capture, in
                                                   place of 0
   ``u_span.load_nocull``         gclk     Changed ``nocull`` of the entry OR
                                                   ``cull_off_q`` at a triangle load
   ============================== ======== ======= =================================

``cull_off`` crosses to ``gclk`` as bit 21 of the existing transfer word,
on the four-phase request and acknowledge, and is applied with the engine
number and clear depth in the same ``gclk`` edge. No new crossing is added.
A reload after a ``gclk`` reset carries the ring copy with the rest of the
configuration.

4. Which Triangles See a Change
===============================

The walker samples ``cull_off`` when its load stage takes a triangle from
the FIFO prefetch, which is also where it reads the engine number. The value
stays with the triangle until its last segment has been issued. A triangle
taken at the edge at which the ``gclk`` copy changes uses the old value.

.. table:: Triangles that see a change of cull_off

   ========================================== =====================================
   Triangle when the ``gclk`` copy changes     Value used
   ========================================== =====================================
   Walking                                    Old value for all its segments
   In the load register or a slot             Old value
   In the FIFO or the prefetch                New value
   Behind a depth clear command               The value at its own load. A clear
                                              changes neither the value nor the
                                              point at which it is sampled
   Walked after a BIST run                    The value at its own load. An update
                                              that requests a run and sets
                                              ``cull_off`` applies both
   ========================================== =====================================

At the ports the rule reads as follows, with U the ``ring_clk`` edge at
which the update is applied.

* A triangle with a segment sent before U uses the old value.
* A triangle accepted more than 10 ``ring_clk`` cycles after U uses the new
  value. With no transfer under way and the ring side settled, the ``gclk``
  copy changes within 2 cycles. An update during a transfer waits for it to
  end, and one made in the first cycles after a ring reset waits until the
  synchronizers have refilled, which together stay within 10 cycles.
* Every triangle uses one value for all its segments, and in triangle order
  the value changes once.

``cull_off`` is bit 21 of the transfer word and applies exactly when the
rest of the word applies. A transfer withdrawn by a ring reset therefore
changes the engine number, the clear depth and ``cull_off`` together or not
at all. After a ring reset alone, the ring copy and status bit 61 read 0,
while the ``gclk`` copy keeps its value and stays in use until the next
update, as the engine number does. After a ``gclk`` reset alone, the
``gclk`` copy is 0 until the reload, and ``tri_ready`` stays low until the
reload and the following clear have finished, so no triangle is walked with
the reset value.

Release 1.0 ignored update bits 63:20. Software must write the update
fields from its own configuration and write 0 to bits 63:21, because a
captured status word written back unchanged carries ``bist_done`` into bit
20 and turns culling off.

5. Cases for Review and Test
============================

The bench of the ECO runs every case of release 1.0 and the cases below, on
the patched RTL and on the ECO's final netlist.

.. table:: Bench cases of the ECO

   ==== =====================================================================
   Case Stimulus and check
   ==== =====================================================================
   E1   Culling on, then ``cull_off`` 1 with the walker idle: a triangle
        behind a nearer one is sent in full, and the status reads bit 61 as 1
   E2   ``cull_off`` set while a long triangle walks under ``fr_ready``
        stalls: every segment of it is culled as before the change
   E3   ``fr_ready`` low with one triangle walking and six behind it, then
        ``cull_off`` set: every triangle is checked against the port rule of
        section 4
   E4   ``cull_off`` cleared again with no clear in between: culling resumes
        against the bounds written while it was 1
   E5   Depth writes and a clear while ``cull_off`` is 1: the store is
        current when culling resumes
   E6   Ring reset alone while ``cull_off`` is 1 under traffic: status bit 61
        reads 0, and triangles are still not culled until the next update
   E7   ``gclk`` reset alone while ``cull_off`` is 1 under traffic: after the
        reload the walker does not cull, and no triangle is taken before it
   E8   Both resets in either order: ``tri_ready`` stays low until an
        update, whose ``cull_off`` is then used. Also an update whose
        transfer a ``gclk`` reset holds open, with a ring reset as the
        ``gclk`` reset ends: the held word is discarded, and ``tri_ready``
        waits for the next update
   E9   A capture and an update in the first ``ring_clk`` cycle after each
        reset ends
   E10  An update with both ``bist_start`` and ``cull_off``: the run passes,
        and triangles after it are not culled
   E11  Updates at random ``ring_clk`` phases under a stream of one-segment
        triangles with random ``fr_ready`` stalls, during a transfer and in
        the first cycles after a ring reset: the port rule of section 4
   E12  A ring reset in each of the 8 ``ring_clk`` cycles after an update
        that changes the engine number and ``cull_off``: the owned rows and
        the culling of the following triangles change together or not at all
   ==== =====================================================================

6. Physical ECO
===============

No tool computes a functional patch, so the ECO is built from the
resynthesized RTL. The patched RTL is synthesized with the frozen synthesis
script. The fan-in cones of the five registers above, up to registers and
ports, are copied from that netlist into a copy of the routed database of
release 1.0, where register names match and gate names do not. A leaf of a
cone is connected to the net of the same register in the database, at the
nearest buffered copy of that net. The old cones of the two changed
registers are swept where they lose their last load.

Every added cell takes the prefix ``eco_`` or its RTL register name. Only
the new cells are placed, with every other cell locked, and fill cells are
removed only where a new cell lands. The clock pin of each new
flop is connected to the leaf clock net of the register beside it in the
RTL (``engine_copy`` for the ring copy, ``transfer_data[20]`` for the
transfer bit, ``engine_q`` for the ``gclk`` copy). Its reset is part of its
cone, since every reset is synchronous. Each new flop is a scan flop and is
spliced into the chain of its neighbour, so no chain mixes clocks, and no
chain may exceed 600 flops.

Supplies are connected, the new flops' hold paths are checked on
placement estimates and given delay cells where needed, and the nets whose
pins changed lose their wires and are routed again. A detailed route on the
routed database itself also rewires nets that it was not asked to route: in
run R12 it wrote all 75 clock trunk nets again and left the root net
``gclk`` open at its port. The route runs on a copy of the edited
database, and the nets listed in ``eco/restore_nets.txt`` (``gclk``)
then take back the base's wiring: the routed design is written as DEF,
each listed net's wiring is replaced by its wiring in the base's routed
database, with the same pins, and the DEF is read back as the routed
database. The other rewritten trunks stay as the router left them; the
ECO's sign-off counts every net whose wires changed and times every mode
again. The stage itself does not check the restored wiring against the
new route; sign-off's routing, DRC and LVS checks do. A route on the
edited database in a scratch session that held every other net as
special wiring kept the trunks but left shorts with the new flops' pins
and corner spacing faults that the router does not check against held
shapes (run R13). An antenna check, fill and the final stage follow.

The ECO has its own sign-off configuration with the locked limits and a
frozen table that starts from the 1.0 routed database. It keeps the ports,
pins, pin order, outline, placement and clock tree, with the added cells,
the swept gates and the fill cells under the new cells listed as
exceptions. Its ceilings on cells added and removed and on nets routed
again are derived from the synthesized size of the changed cones and the
nets that the ECO connects to. No existing cell may move. The scan shift
simulation of every chain and the BIST simulation run on the ECO's final
netlist, and the new chain lengths are given in the crw BIST and Scan
Protocol.

7. Timing of the Touched Paths
==============================

The ring-side registers run at 10 ns, so their paths have several ns of
slack. The ``gclk`` copy is loaded from the held transfer word, as the
engine number is, under the existing qualified crossing. The one added gate
on a 1.0 GHz path is the OR in front of ``load_nocull``, whose other input
comes from a flop, placed beside it.

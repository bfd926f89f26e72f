.. ============================================================================
.. integration.rst : crw as an instance in the graphics cluster
.. ============================================================================

=======================
crw Integration Note
=======================

1. Block
========

1.1 Summary
-----------

The coarse raster walker ``crw`` is one hard block, cell ``crw``, placed
eight times in the raster stage of the GPU, once per raster engine, from
one GDS. Each instance takes triangles from setup on its west edge, sends
row segments to the fine raster from its east edge, takes depth write-backs
from the ROP on its south edge, and has its clocks, resets, configuration
ring and test ports on its north edge. The instances differ only in the
engine number written over the ring.

Figures that depend on the layout name the run that gave them.

1.2 Outline and Orientation
---------------------------

The outline was fixed at RTL freeze (crw Specification, section 7.1). The
die origin is its lower left corner, and the boxes are listed below.

.. table:: Outline

   ============ ================================= ==================== ==========
   Box          Lower left to upper right (um)    Size (um)            Area (um2)
   ============ ================================= ==================== ==========
   Die          (0, 0) to (245.970, 125.280)      245.970 x 125.280    30,815
   Core         (2.160, 2.160) to                 241.650 x 120.960    29,230
                (243.810, 123.120)
   Keep-out     (74.490, 55.140) to               15.000 x 15.000      225
                (89.490, 70.140)
   ============ ================================= ==================== ==========

The block is built in orientation R0 with the sides of section 2. Its
routing follows the preferred directions of the layers, and its M9 supply
pins run north to south. It is therefore placed in R0, MX, MY or R180,
which keep the M9 pins vertical. A rotation by 90 degrees would turn every
layer across its preferred direction.

2. Pins
=======

2.1 Signal Pins
---------------

The 640 signal pins are placed by ``flow/pins.tcl`` at the floorplan. The
script computes every position from the outline, the macro slots and the
track grid alone, so the positions do not change between runs while the
outline is fixed. Each pin is a 0.032 x 0.24 um rectangle on the die edge,
reaching 0.24 um into the die, and neighbouring pins alternate between the
two layers of their side. The groups below were read from the DEF of run
R10, in which every signal pin has the layer and place it had in run R7.
The pins at the ends of each group, and the clock, ring and test pins
named in the table, were read again from the DEF of run R18 and have the
same layer and place. The LEF of ``make views`` gives every pin exactly.

.. table:: Signal pins

   ====== =========================================== ============= ========================== ========================================
   Side   Ports, in order along the edge              Layers        Span along the edge (um)   Order
   ====== =========================================== ============= ========================== ========================================
   West   ``tri_data[0]`` to ``tri_data[223]``        M6, M4        y 122.960 to 63.036        Bit 0 at the north end
   West   ``tri_valid``, ``tri_ready``                M6, M4        y 62.800, 62.508
   West   ``tri_data[224]`` to ``tri_data[447]``      M6, M4        y 62.224 to 2.316          Bit 447 at the south end
   East   ``fr_data[0]`` to ``fr_data[47]``           M6, M4        y 89.232 to 63.468         Bit 0 at the north end
   East   ``fr_valid``, ``fr_ready``                  M6, M4        y 62.928, 62.364
   East   ``fr_data[48]`` to ``fr_data[95]``          M6, M4        y 61.840 to 36.012         Bit 95 at the south end
   South  ``rop_valid``, ``rop_data[0]`` to           M5, M7        x 73.500 to 98.556         West to east
          ``rop_data[47]``
   North  ``gclk``, ``grst_n``, ``ring_clk``,         M5, M7        x 115.644 to 121.596       West to east, ``gclk`` on M5
          ``ring_rst_n``, ``ring_in``,
          ``ring_shift``, ``ring_capture``,
          ``ring_update``, ``ring_out``
   North  ``test_mode``, ``scan_en``, then            M5, M7        x 131.436 to 137.872       West to east, ``scan_in`` on M5 and
          ``scan_in[k]``, ``scan_out[k]`` for k = 0                                            ``scan_out`` on M7
          to 15
   ====== =========================================== ============= ========================== ========================================

The north pins stand over the channels west of banks 1 and 2, between the
macros of the north row. The west pins run in bit order from the north
end, so the upper half of the edge faces FIFO macros 0 to 3 in the north
row.

2.2 Supply Pins
---------------

The supply pins are the block's M9 straps, 1.6 um wide, running north to
south over the core height from y = 2.15 um. They stand in pairs at a
10.8 um pitch, VSS 2.4 um west of VDD, as listed below.

.. table:: Supply pins

   ====== ======== ==================================== ==========
   Net    Straps   Centre x (um)                        Layer
   ====== ======== ==================================== ==========
   VDD    22       6.56 + 10.8 k, k = 0 to 21           M9
   VSS    23       4.16 + 10.8 k, k = 0 to 22           M9
   ====== ======== ==================================== ==========

3. Keep-Out
===========

The 15 x 15 um keep-out for the GPU's thermal and process monitor is
centred a third of the way in from the west edge of the die and halfway
up, at (81.990, 62.640) um. Inside it the block has no cells and no
routing below M5. The floorplan puts a placement blockage over it for
every cell and a routing obstruction on each of M1 to M4, and the M1 and
M2 rails stop at its edges, so M1 to M4 there are free for the monitor.
The LEF of ``make views`` leaves M1 to M4 open over the keep-out and
obstructs M5 to M7 there as over the rest of the die.

The block's own wires on M5 to M7 may cross above it, and the block
reserves no track for the monitor on M5 to M9. In run R18, 78 signal nets
passed over the keep-out, 69 on M6, 18 on M5 and one on M7, some on two
layers, as read from the routed DEF that sign-off wrote. The M7 wire is a
0.19 um jog 0.022 um inside the west edge. The supply straps of M5, M6, M8
and M9 crossed it at their usual pitch. The M7 straps over the logic,
21.6 um apart, pass west and east of it, the nearest centred at
x = 69.76 um and 90.56 um.

4. Power
========

4.1 Chip Grid
-------------

The block's grid (crw Specification, section 8, and ``flow/pdn.tcl``) runs
from the M1 and M2 rails through M5, M6 and M7 straps to an M8 and M9 mesh
every 10.8 um. The M9 straps are the supply pins of section 2.2, and M8
and M9 carry no signal. The chip grid must connect to
every one of the 45 M9 straps. The block's static drop was judged with an
ideal supply on every one of these pin shapes, so any drop from the chip's
supply to the pins belongs to the levels above.

4.2 Static Drop
---------------

The specification's limit is 2% per rail. Drops of the levels of a
hierarchy add, so the limit is divided between the block and the grids
above it. The block's own drop, from its M9 pins to every cell and macro
pin, and the share that remains for the levels above are given below. The
static analysis of sign-off used the workload's power at the typical
corner and a supply of 0.70 V.

.. table:: Static drop of run R18

   ====== ================== ================ ====================================
   Rail   Block, run R18     Left above       Worst point in the block
   ====== ================== ================ ====================================
   VDD    1.03% (7.24 mV)    0.97%            Register file clock buffer beside
                                              FIFO macro 3, (76.302, 120.69) um
   VSS    0.92% (6.44 mV)    1.08%            ``gclk`` tree buffer beside FIFO
                                              macro 6, (73.278, 19.98) um
   ====== ================== ================ ====================================

These drops are estimates, because they rest on the register files'
abstract power (section 9).

5. Clocks
=========

``gclk`` and ``ring_clk`` enter on the north edge (section 2.1), each
through one buffer tree of its own. The port budgets of the crw
Specification, section 9, count from the mean arrival of each clock at the
registers, so the chip's tree balances each instance's clock pins against
the blocks on the other side of its links with the insertion delays below.
Every mode has the same tree, and sign-off gave the same arrivals in func,
shift and bist.

.. table:: Clock arrival at the registers, run R18

   ============ ======== =========== ========== ========== ========== =================
   Clock        Corner   Mean (ps)   Earliest   Latest     Skew       Port register
                                     (ps)       (ps)       (ps)       skew (ps)
   ============ ======== =========== ========== ========== ========== =================
   ``gclk``     SS       336.4       302.1      379.7      77.6       43.3
   ``gclk``     FF       199.2       180.6      233.4      52.8       34.2
   ``ring_clk`` SS       179.6       172.3      189.9      17.6       10.3
   ``ring_clk`` FF       106.2       101.6      112.4      10.9       6.3
   ============ ======== =========== ========== ========== ========== =================

The mean is taken over the 6,905 ``gclk`` and 170 ``ring_clk`` register
clock pins, from the clock pin of the block. Skew is the latest arrival
less the earliest. Port register skew is the largest distance of a port
register from the mean, over the 826 ``gclk`` and 130 ``ring_clk``
registers behind the ports, against sign-off's limit of 5% of the period.
The register file clock pins are taken from the tree about 20 ps ahead of
the registers (crw Specification, section 5.1) and are not in the table.

The project's clock report of run R18 (``make report-clocks``) counts the
23 register file clock pins among the sinks and applies the constraints'
late derates. Its means in func and bist are 359.4 ps for ``gclk`` and
192.0 ps for ``ring_clk`` at SS, and 212.5 ps and 113.3 ps at FF.

6. Resets and Configuration
===========================

6.1 Resets
----------

``grst_n`` and ``ring_rst_n`` are synchronous and active low, and the
cluster synchronizes each to its own clock (crw Interface Specification,
section 2). After a ``gclk`` reset the walker restarts its depth epoch at
0. The fine raster and the ROP are therefore reset with the walker, or
discard every segment and depth write from before the reset until
``grst_n`` is released (crw Interface Specification, section 7.4).
After both resets ``tri_ready`` stays low until the ring has been written.
After power-up and after scan, the two resets must overlap: ``ring_rst_n``
must not be released before ``grst_n`` has been sampled low at a ``gclk``
edge, and ``grst_n`` must not be released before ``ring_rst_n`` has been
sampled low at a ``ring_clk`` edge.

6.2 Engine Numbers
------------------

Each instance owns the tile rows whose number modulo 8 equals its engine
number, which the ring writes into update bits 2:0 (crw Interface
Specification, section 7.2). Every update must carry it (crw BIST and Scan
Protocol, section 2.2). The eight instances take the values below, which
for a 3840 x 2160 screen of 135 tile rows give these rows.

.. table:: Engine numbers

   ========= =============== ================ =========== ==========
   Engine    Update bits     Rows owned       Row count   Tiles
             2:0
   ========= =============== ================ =========== ==========
   0         000             0, 8, ... 128    17          4,080
   1         001             1, 9, ... 129    17          4,080
   2         010             2, 10, ... 130   17          4,080
   3         011             3, 11, ... 131   17          4,080
   4         100             4, 12, ... 132   17          4,080
   5         101             5, 13, ... 133   17          4,080
   6         110             6, 14, ... 134   17          4,080
   7         111             7, 15, ... 127   16          3,840
   ========= =============== ================ =========== ==========

6.3 Culling Switch
------------------

From release 1.1, update bit 20 (``cull_off``) turns coarse-Z culling off
in an instance, and status bit 61 returns it (crw Interface Specification,
section 7.2). With it at 1 the walker sends every tile that the edge tests
keep, so the fine raster and the ROP see more tiles but the picture is the
same, and the coarse-Z store keeps being written so that culling can be
turned on again without a clear. The controller must write bits 63:21 as 0
and must never write a captured status word back, since status bit 20 is
``bist_done``. A controller written for release 1.0 that writes 0 there
sees no change.

6.4 Ring Chain
--------------

Where the eight instances share ``ring_clk``, ``ring_shift``,
``ring_capture`` and ``ring_update`` and are chained from ``ring_out`` to
the next ``ring_in``, one frame of 512 bits serves all eight. The first 64
bits shifted in end in the instance at the far end of the chain, whose
``ring_out`` returns to the controller, and the last 64 in the instance
next to the controller's output. After a capture, the first 64 bits out
come from the far instance as well. Each instance's 64 bits travel least
significant bit first (crw BIST and Scan Protocol, section 2.1).

The ring budgets of the crw Specification, section 9, give the outside 4 ns
at each ring port of a 10 ns period. A path from one instance's
``ring_out`` to the next one's ``ring_in`` is timed at chip level with the
Liberty views. In run R18 ``ring_out`` met its own budget with 5.46 ns to
spare at SS.

7. Test Access
==============

Memory BIST is requested and read over the ring, and full scan shifts on
16 chains through ``scan_in`` and ``scan_out`` with ``test_mode`` and
``scan_en`` held by the tester. Their sequences are given in the crw BIST
and Scan Protocol. ``test_mode`` and ``scan_en`` are held at 0 in
functional operation and change only with both clocks stopped.

8. Metal Fill
=============

The block holds no metal fill. Its rows are closed with filler and
decoupling cells, 105,773 of them in run R18, but no density fill was
drawn on any layer. Sign-off's layout check judged no rule that a stock
block passes and ran on 65 of the die's 325 windows. Chip-level fill must
therefore meet the kit's density rules over the block's area. Fill added
over the block adds coupling that the block's SPEF does not hold.

9. Estimates
============

The register files have abstract models with a typical corner only. The
constraints of every mode derate their delays by 10% each way (0.90 early,
1.10 late) and their setup and hold checks by 10% (1.10 late and early),
so the setup and hold requirements at the macros' inputs grow from 50 ps
to 55 ps at every corner. Their power is the Liberty's own, with the
specification's assumed macro power added by sign-off's power check:
1.5 mW per 128x64 macro and 1 mW per 64x64 macro. Every figure that rests
on these models is an estimate, as listed below.

.. table:: Estimates, run R18

   ================================ ============================================= ==========================================
   Figure                           Value, run R18                                Model it rests on
   ================================ ============================================= ==========================================
   Power, workload at 1.0 GHz, TT   190.2 mW                                      Register file Liberty power and the
                                                                                  assumed macro power
   Register file power              157.8 mW, about 7.0 mW per 128x64 and         Same
                                    6.5 mW per 64x64 macro
   Static drop                      1.03% VDD, 0.92% VSS                          Register file currents from that power
   Macro path setup slack at SS     +124.1 ps out of a macro (bank 12 read        Typical clock-to-output at 1.10, and
                                    data to ``g_lane[12].u_lane.tile_full``),     typical setup, 55 ps at 1.10
                                    +122.8 ps into a macro
                                    (``u_zstore.clear_active`` to bank 4
                                    write data)
   Macro path hold slack at FF      +17.3 ps into a macro (FIFO macro 4           Typical hold, 55 ps at 1.10
                                    write data)
   Macro path hold slack at SS      +97.2 ps into a macro, +143.3 ps out of       Typical hold, 55 ps at 1.10, and
                                    a macro                                       clock-to-output at 0.90
   ================================ ============================================= ==========================================

10. Hand-off Views
==================

``make views`` writes the views for chip integration into ``build/views``
from the final database of the flow, the one signed off, and ``make
views-check`` holds them against the RTL ports, the die, the block's own
port timing and the pin directions of the kit's cells. The views are
listed below.

.. table:: Hand-off views

   ============================== ================================================================
   File                           Content
   ============================== ================================================================
   ``crw.gds``                    Layout of cell ``crw``. The register file cells are empty,
                                  since the kit has no layout for them
   ``crw.lef``                    Abstract with the outline and the signal and supply pins. M1
                                  to M7 are obstructed over the die but for the keep-out on M1
                                  to M4 and a clearance of one spacing around each signal pin,
                                  and M8 only by the block's supply straps
   ``crw_ss.lib``, ``crw_ff.lib`` Timing model of the func mode at SS and at FF, with the block's
                                  derates in every arc (section 10.1) and the die as its area
   ``crw_physical.v``             Final netlist with every cell, the physical-only ones (fill,
                                  decoupling and tap cells) included
   ``crw.v``                      The same without the physical-only cells. The tie cells stay,
                                  since they drive logic (section 10.2)
   ``crw_ss.spef``,               Parasitics of the flow's one extraction, since the kit has one
   ``crw_ff.spef``                set of extraction rules
   ``crw_func.sdc``,              Clocks, uncertainty, case analysis, port budgets and
   ``crw_shift.sdc``,             exceptions of each mode. Port drivers and loads are left to
   ``crw_bist.sdc``               the chip, and the derates are in the Liberty models
   ============================== ================================================================

``make signoff`` writes the views of the final database into
``build/views``. The same targets write and check the views of another
database when ``VIEWS_RESULTS`` names its results folder and ``VIEWS`` a
views folder of its own. ``VIEWS_RTL`` names the RTL top that the ports are
held against, ``rtl/crw.v`` by default. In run R18 the views passed ``make
views-check`` and its self-test.

10.1 Timing Models
------------------

The Liberty models carry the block's on-chip variation derates, 5% on
cells and nets and 10% on the register files, in every arc. OpenROAD's
model writer sets the constraints' derates, port delays, port loads and
clock source latency aside, so ``flow/views_timing.tcl`` sets each arc
afterwards to the block's own timing with the derates of the func
constraints in place. The arcs take the values listed below.

.. table:: Arcs of the Liberty models

   ========================== ==================================================================
   Arc                        Value in ``crw_ss.lib`` and ``crw_ff.lib``
   ========================== ==================================================================
   Setup at an input          From the worst path of the port, with late data and an early
                              capture clock, in the Liberty's sense
   Hold at an input           From the worst path of the port, with early data and a late
                              capture clock
   Clock to output            The latest arrival at SS and the earliest at FF, at the
                              constraints' load of 4 fF. The load slope is the driver's,
                              derated by 1.05 at SS and 0.95 at FF
   Clock tree path            The earliest network latency at the early derate (minimum) and
                              the latest at the late derate (maximum)
   ========================== ==================================================================

The model gives each output pin the capacitance of the block's own port
net, and OpenSTA adds it to the chip's load when it reads a clock to
output table, so each table gives the block's arrival at the pin's
capacitance plus 4 fF. Setup and hold are single values, taken with the
ideal input transition of the views' constraints, so the delay that a slow
transition from the chip's driver adds inside the block is not in them.
The clock tree path arcs
are used by OpenSTA only while the chip's clocks are ideal, to take the
block's own tree out of its timing. With propagated clocks the other arcs
are used as they are.

The chip must put no derate of its own on the ``crw`` cell, neither on
its delays nor on its checks, or the block's variation is counted twice.
A chip SDC that derates every cell sets 1.0 on the ``crw`` cell as below.
The chip's net derates still apply to its own wires up to the pins.

::

    set_timing_derate -early 1.0 -cell_delay [get_lib_cells crw_*/crw]
    set_timing_derate -late  1.0 -cell_delay [get_lib_cells crw_*/crw]
    set_timing_derate -early 1.0 -cell_check [get_lib_cells crw_*/crw]
    set_timing_derate -late  1.0 -cell_check [get_lib_cells crw_*/crw]

``make views-check`` compares each model at 18 ports and both clock pins,
70 values a corner, with the block's timing in an OpenROAD session of its
own (``flow/views_ports.tcl``), and fails on any difference beyond 2 ps.
The results of ``make views views-check`` on the final database of run R18
are given below.

.. table:: Liberty models against the block's derated timing, run R18

   ======= ================ ==================
   Corner  Values compared  Worst difference
   ======= ================ ==================
   SS      70               0.00 ps
   FF      70               0.00 ps
   ======= ================ ==================

The views of release 1.0 were written without the derates. Against the
derated block timing of run R11, ``flow/check_views.py`` found them
optimistic by up to 33.1 ps at SS (setup of ``fr_ready``) and 24.4 ps at
FF (earliest arrival at ``ring_out``).

A chip-level run of OpenSTA 3.1.0 on a top with one ``crw`` instance,
propagated clocks and 4 fF on its outputs gave the block's own values at
``fr_ready``, ``fr_valid`` and ``ring_out`` at both corners. With 5% on
every cell of that top, the model's clock to output, setup and hold moved
by 5%, and the lines above brought them back.

10.2 Netlists
-------------

``crw.v`` leaves out the cells that have supply pins only: the 105,773
fill and decoupling cells and the 7,590 tap cells of run R18. The 639
``TIEHIx1`` and 188 ``TIELOx1`` tie cells drive logic constants, so they
stay, and a gate-level simulation or an equivalence run at chip level
finds every net driven. ``make views-check`` fails on any net that a cell
reads and nothing drives, in either netlist. The views that ``make
views`` writes from the final database of run R18 leave no such net in
``crw.v``, of 80,827 instances, or in ``crw_physical.v``, of 194,190,
where the ``crw.v`` of release 1.0 left the 827 nets of the tie cells
undriven.

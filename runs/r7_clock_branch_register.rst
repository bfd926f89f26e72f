.. ============================================================================
.. r7_clock_branch_register.rst : clock tree stage of R7 rerun with a fix
.. ============================================================================

=========================================
R7 Clock Tree Rerun: Register on a Branch
=========================================

Sign-off of R7 read a clock slew of 50.8 ps against the kit's 60 ps, up
from 37.6 ps in R5, and a clock skew of 86.0 ps, up from 64.9 ps. Both
come from one FIFO head register, ``u_fifo.head_data[223]``. It had the
worst slew at every corner and the earliest gclk arrival, 276.4 ps at SS
against a mean of 334.4 ps.

Cause
=====

The tree builder clusters the sinks of each clock net before it builds the
H-tree, and each cluster gets a leaf buffer. A cluster of one sink gets
none, and its register is connected straight to the branch net above the
leaves. The log of R7 shows one such cluster on the gated FIFO head clock,
with 46 clusters and 45 leaf buffers, while every other large net has a
leaf buffer for each cluster::

    [INFO CTS-0019]  Total number of sinks after clustering: 46.
    [INFO CTS-0098] Clock net "u_fifo.head_clock"
    [INFO CTS-0100]  Leaf buffers 45
    [INFO CTS-0102]  Path depth 2 - 3

The clustering walks the sinks along a space-filling curve and closes a
cluster where the next sink would take its load past the buffer's limit,
so a sink between two such cuts stays alone. In R7's clock tree database
register 223 is the only register on a branch net. That net, ``clknet_2_3_0_u_fifo.head_clock``, drives ten leaf
buffers, a balancing load and the register, over 45 x 20 um.

The clock gate and the placement were ruled out. The tree builder had
already moved the head clock gate from (28.8, 100.8) to (55.5, 63.2), the
centre of its sinks' bounding box. The 444 head registers lie in two bands, 256 under the
four north FIFO macros and 188 above the three south ones. Register 223 lies
1.9 um from its nearest neighbour and under 4 um from the leaf buffer that
clocks its neighbours.

Fix
===

``flow/cts_post.tcl`` now looks, right after the tree is built, for clock
nets that drive both tree buffers and flop clock pins. Each such flop is
moved to the leaf net, below the same branch, whose buffer is nearest. On
R7's placement it moved one register::

    Clock pin u_fifo.head_data\[223\]$_DFF_P_ moved from clknet_2_3_0_u_fifo.head_clock to clknet_leaf_27_u_fifo.head_clock
    Registers moved from tree branches to leaves: 1

Results
=======

The clock tree stage was run twice from the placement of R7, at 4 threads,
with ``do-cts`` of the flow. The first run used the scripts of R7 and
reproduced R7's database in every figure below. The second run added the
fix and took 8 min 39 s. Both databases were then timed in one session a
corner with the kit's libraries for that corner, placement parasitics and
clock wires on M5, as the flow estimates them. Slew is the worse of rise and
fall at the clock pins of the 6,863 gclk and 165 ring_clk flops, and the
spread is the latest flop arrival less the earliest, as sign-off counts
skew.

The figures of the two databases are compared in the following table.

.. table:: Clock tree stage of R7, before and after the fix

   ================================== ==================== ====================
   Figure                             R7 scripts           With the fix
   ================================== ==================== ====================
   gclk clock slew, TT                52.6 ps (head 223)   37.6 ps (lane 8)
   gclk clock slew, SS                59.9 ps (head 223)   45.3 ps (lane 8)
   gclk clock slew, FF                51.0 ps (head 223)   34.7 ps (lane 1)
   gclk arrival at SS, min to max     316.6 to 416.0 ps    347.0 to 416.0 ps
   gclk mean arrival at SS            380.0 ps             380.0 ps
   gclk spread, SS, TT, FF            99.4, 72.2, 57.9 ps  69.0, 53.3, 46.4 ps
   ring_clk clock slew, TT            16.1 ps              16.1 ps
   ring_clk spread, SS                13.5 ps              13.5 ps
   Setup repair result                +0.16 ps             +0.16 ps
   Hold buffers inserted              544                  536
   Setup WNS, TNS at SS, end of stage -0.28 ps, -0.33 ps   -0.95 ps, -1.28 ps
   Hold WNS at FF, end of stage       17.6 ps              17.6 ps
   ================================== ==================== ====================

The next worst clock pins are those of lanes 1 and 8, on leaf nets of their
own, as in R5. The register files' ``rclk`` pins reach 50.3 ps at SS in both
databases and were not changed.

Setup after the stage is 0.67 ps worse. The new worst path runs from FIFO
head register 147 to a span edge register. Its leaf lost a little delay
when register 223 left the branch above it, and hold repair then placed a
delay cell (HB4xp67, 122 ps) ahead of the setup path's first gate, which R7
had left beside it. The repair after global routing has not been run on
this database.

Not checked: global routing, detailed routing and sign-off of the fixed
database. The full run R9 will give sign-off's own figures.

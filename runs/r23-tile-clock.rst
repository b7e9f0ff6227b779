.. ======================================================================
.. r23-tile-clock.rst  Tile with its upper clock nets rebuffered
.. ======================================================================

=================================================
r23: tile with a buffer level on its upper clock
=================================================

1. Run
======

``make finish abstract LEVEL=agg_tile THREADS=8`` from synthesis in the
build folder, with the tile flow of commit 0fe1bac. Then ``signoff run
signoff/agg_tile.toml`` on the layout, logic and timing checks at ``-j 3``
(21 minutes, ``--record``), the clock tree check and the cell account. The
function checks ran on the same RTL in separate runs (bench 16 of 16 at both
levels after commit c39b581).

.. code-block:: text

   3_place 166 s   4_cts 235 s   5_global_route 1406 s   5_route 916 s
   5_eco_1 1159 s  5_eco_2 1072 s  6_finish 82 s  6_gds 32 s  abstract 110 s

2. Cause and fix
================

Routed, the tile of run r22 had its registers spread over 64.1 ps at SS,
against 26.6 ps at its clock tree stage. The worst setup path of r22 ran
from a register behind ``clkbuf_leaf_18_core_clk`` to one behind
``clkbuf_leaf_29_core_clk``. Its launch clock came 56 ps after the capture
clock, because the net above the launching leaf lost 41 ps on its wire where
the placement estimate gave 12.6 ps.

.. code-block:: text

   r22, clock path to res_data[11]     estimate    routed
   clkbuf_2_1_0_core_clk/Y  fanout 15   50.4 fF     63.2 fF
   clkbuf_leaf_15_core_clk/A            12.6 ps     41.1 ps   slew 64.7 / 143.8 ps

The four H-tree nets below the root (``clknet_2_*_0_core_clk``) each drove 11
to 16 leaf buffers and gates over a 70 to 80 um box, and were routed 108 to
195 um long, mostly on M4 and M5, with up to 101 vias. The clock tree stage
now gives every clock net above the leaves whose loads span more than 40 um
a level of buffers, one per group of at most four nearby loads. Six nets
were split with 20 buffers: the four H-tree nets and the two nets above the
free registers' leaves.

The tile's outputs are also held 60 ps (core) and 25 ps (fabric) past the
mean register arrival, since the cluster cannot see hold there (review case
C5).

3. Results
==========

The table below compares the tile with runs r17 and r22. The last rows are
the sign-off's, on its own extraction.

============================== ============ ============ ============
Figure                         r17          r22          r23
============================== ============ ============ ============
register spread, tree (SS)     24.6 ps      26.6 ps      not read
register spread, routed (SS)   80.3 ps      64.1 ps      40.3 ps
mean latency, routed (SS)      214.8 ps     not read     240.6 ps
setup WNS, sign-off            -68.4 ps     -21.9 ps     -5.9 ps
setup endpoints missing        234          33           15
hold, sign-off FF              -18.0 ps     +3.2 ps      +9.0 ps
slew pins over, SS             165          1            12
IR drop VDD / VSS              0.42 / pass  0.445/0.423% 0.298/0.244%
hold buffers                   not read     8,453        3,667
instances without fill         37,371       38,147       33,370
cell area (flow)               5,498.5 um2  5,467.9 um2  5,117.2 um2
============================== ============ ============ ============

The routed spread is the clock tree check's (``checks/clock_trees.tcl`` on
the final database and SPEF, with the flow's port drivers). The cell account
(``checks/cell_account.tcl``) puts most of the fewer cells on hold
buffers, 3,667 in the final tile against r22's 8,453.

.. code-block:: text

   PASS  lvs, drc, routing, grid, clocks, ir, equiv, rtl, structure, crossings
   OPEN  slack   fail setup/func/SS: -0.005928 ns, u_refill_stage.g_order_row[5]
                 .g_order[2].g_bit.blocks to g_leaf[1].u_leaf.head[42]/D;
                 15 of 11999 endpoints miss, by 0.03094 ns in all
   OPEN  electrical  fail slew/func/SS: 12 pins over; worst _36105_/B 0.3548 ns
   ir    drop/VDD 0.29757 % (at most 0.55), 2.08 mV at clkbuf_4_7__f_fabric_clk
         drop/VSS 0.24386 % (at most 0.55), 1.71 mV at clkbuf_2_1_0_core_clk

The views of the routed tile give a mean register latency behind the clock
pin of 204.1 ps (core) and 95.0 ps (fabric) at SS, without a port driver.
The cluster now balances to these (review case C8), where it used the clock
tree stage's 224.9 ps. The picture of the final database
(runs/pictures/agg_tile_finish_r23.png) still shows the two empty far
corners of the 1.29 aspect ratio.

4. Open and unchecked
=====================

Setup misses by 5.9 ps on 15 endpoints and 12 pins are over the slew limit.
A third ECO round on this database would change the tile's shapes and so its
abstract, on which the cluster of the same session is built, so it was not
run. The tile's clock tree, placement and floorplan databases in the build
folder were overwritten by an interrupted rebuild at 2 threads after this
run, so the floorplan figures check cannot judge utilization on r23; its tree
stage report read 51.9% (4,959.5 of 9,551.1 um2). The mean latency with the
flow's port drivers (240.6 ps) and as the views see it (204.1 ps) differ by
the clock port's input slew, which the views leave out.

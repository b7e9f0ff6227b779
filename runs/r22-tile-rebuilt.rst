.. ======================================================================
.. r22-tile-rebuilt.rst  Tile rebuilt with the committed flow
.. ======================================================================

=====================================================
r22: tile rebuilt with the two-round ECO and new view
=====================================================

1. Run
======

``make finish LEVEL=agg_tile THREADS=8`` and ``make abstract LEVEL=agg_tile``
from synthesis in a scratch folder, with the flow of commit f2ae75b: the ECO
stage's two rounds inside the kept guides (trial r20), ``core_rst_n`` with
720 ps outside the tile, and the abstract written without
``-bloat_occupied_layers``. Then ``signoff run signoff/agg_tile.toml -j 12``
(6 minutes). The cluster of run r21 still uses run r17's views, so this tile
is not yet the tile of record.

.. code-block:: text

   3_place 156 s   4_cts 244 s   5_global_route 1901 s   5_route 921 s
   5_eco_1 1154 s  5_eco_2 1031 s  6_finish 56 s  6_gds 20 s  abstract 67 s

2. Results
==========

The table below compares the stages with run r17. Global-route figures rest
on the router's estimate, the last two rows on extraction.

============================== ============ ============ ============ ============
Point                          r17 WNS (ps) r22 WNS (ps) r17 hold FF  r22 hold FF
============================== ============ ============ ============ ============
clock tree stage               +4.2         +4.2         +9.8         +9.8
global route                   -76.4        -45.0        -34.8        -12.7
finish, extracted              -68.4        -21.9        -18.0        +3.2
sign-off                       -68.4        -21.9        -18.0        +3.2
============================== ============ ============ ============ ============

The clock tree stages match, so the reset window does not show before global
route; the two routes differ from there on. Detailed routing ended with 0
violations.

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.021937 ns, g_leaf[0].u_leaf.head[110]
                 to g_leaf[1].u_leaf.head[3]/D; 33 of 11999 endpoints miss
   OPEN  electrical  fail slew/func/SS: 1 pins over; worst
                 u_merge_tree.g_node[0].u_node.tail[94]/SI 0.3225 ns
   OPEN  ir      fail drop/VDD: 0.44543 % (at most 0.4), 3.12 mV at clkbuf_2_1_0_core_clk
                 fail drop/VSS: 0.423 % (at most 0.4)
   PASS  clocks, lvs, drc, routing
   SIGNOFF FAIL agg_tile (not signed off): 21 passed; failed: clocks, record;
   open: ir, slack, electrical

The clocks check failed only on the pending row agg_tile:clocks, which covers
r17 and under which nothing fails here, and the record check because
runs/signoff.csv holds r17's figures. Hold passes at every corner, the clock
pin slew passes, and one scan-in pin is 2.5 ps over the slew limit.

The tile holds 38,147 instances without fill (36,871 logic cells and 1,276
taps), 5,467.9 um2 of cells in the flow's count (57.2% of the core), with
8.2% SLVT cells. The abstract is 1.6 MB against r17's 0.12 MB, since its
obstructions follow the shapes. The picture of the final database
(runs/pictures/agg_tile_finish_r22.png) shows the logic packed against the
spine edge on the left and the two empty corners on the right, as in r17.

3. Open
=======

The IR drop at the top clock buffer rose from 0.42% to 0.45% on VDD and now
misses on VSS too. The new abstract has not been routed at the cluster, so
whether the pass-through pins get access points there is not known. The
cluster must be rebuilt from synthesis on these views.

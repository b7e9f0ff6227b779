.. ======================================================================
.. r20-tile-eco-guides.rst  Tile ECO inside the kept guides, two rounds
.. ======================================================================

================================================
r20: tile ECO inside the kept guides, two rounds
================================================

1. Run
======

Two ECO rounds were run with 4 threads in a scratch folder on run r17's routed
tile database (``5_route.odb``, before its own ECO), with the ECO stage of
commit 2d62db2 changed as below. The second round read the first round's
database. The finish stage, the GDS stream and
``signoff run signoff/agg_tile.toml`` followed in the same folder. The
cluster of run r19 was built on r17's tile views, not on these.

Each round extracts, repairs on the extraction, legalizes only new and resized
cells, and then removes every wire. It no longer routes the block afresh.
``global_route -start_incremental`` before the repair and
``global_route -end_incremental`` after legalization give new guides only to
the nets that the repair touched, and detailed routing follows the kept guides
of every other net. Round 1 took 43 minutes and round 2 about 35.

2. Results
==========

The table below follows the worst slacks through the rounds, on the flow's
extraction unless the row says otherwise.

========================================== ========== ============ ============
Point                                      WNS (ps)   Hold FF (ps) Hold buffers
========================================== ========== ============ ============
r17 route, extracted                       -87.9      -32.8
r17 ECO with a fresh global route, final   -68.4      -18.0
round 1, after repair (global route)       +1.6       -19.6        556
round 1, extracted                         -17.7      -16.2
round 2, after repair (global route)       +1.6       -19.6        113
round 2, extracted                         -0.6       +6.6
round 2, sign-off                          -14.2      +6.6
========================================== ========== ============ ============

Both rounds routed with 0 violations. The routed tile holds 5,507.0 um2 of
cells (57.7% of the core) and 37,486 instances without fill, with 6.1% SLVT
cells.

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.014221 ns, ing_data[74] to item_data[74]$_DFF_P_/D;
                      73 of 11999 endpoints miss, by 0.5032 ns in all
   OPEN  electrical   fail slew/func/SS: 28 pins over; worst g_leaf[5].u_leaf.head[82]$_DFFE_PN_/SI 0.3505 ns
   OPEN  ir           fail drop/VDD: 0.41657 % (at most 0.4), 2.92 mV at clkbuf_2_1_0_core_clk
   FAIL  clocks       fail pending/*: nothing fails under the pending row agg_tile:clocks: remove the row
   ERROR gatesim      error synth/build: files.synth: there is no file build/agg_tile/1_synth.v

Against r17's sign-off, setup went from -68.4 ps (234 endpoints) to -14.2 ps
(73), hold at FF from -18.0 ps to +6.6 ps, the slew misses from 165 pins to 28,
and the clock pin slew at TT now passes. The gatesim, size and equivalence
checks failed only because the scratch folder held no synthesized netlist.
The lock comparison was not applicable there. The picture is
runs/pictures/agg_tile_eco_r20.png.

3. Diagnosis
============

The kept guides hold the untouched nets near their old routes, so the
extraction after a round sees what the repair saw, apart from the touched
nets. A fresh global route had moved the worst paths by 50 to 80 ps each time
(runs r13 and r17). The second round then repaired the few misses that the
first round's new buffers made.

Sign-off read 14 ps more on one input port path (``ing_data`` to the ingress
item register) than the flow's extraction did. The flow's figure at the slow
corner counts that path too, so the difference is in the two extractions, and
it was not traced.

4. Fix
======

The ECO stage keeps the guides and runs two rounds, each in its own session
(``make eco``). The tile of record stays r17 until the tile is rebuilt with
this stage and the cluster after it.

.. ======================================================================
.. r18-cluster-global-route.rst  Cluster clock tree and first global route
.. ======================================================================

==============================================
r18: cluster clock tree and first global route
==============================================

1. Run
======

``make finish LEVEL=agg_cluster THREADS=8`` from synthesis on the tile views
of run r17 (written on its extracted SPEF), with the flow of commit aa14c82.
The global route was stopped in its extra rounds twice: with the layer
adjustments of the cluster's setup (M2 0.5, M3 0.4, M4 to M7 0.3) after 8
rounds, and with the tile's lower ones (M2 0.35, M3 0.2, M4 0.2, M5 to M7
0.15, commit 6b727c0) after 9 rounds, at about 2.5 minutes a round. A route
of the clock tree database with 5 rounds and congestion allowed then wrote
the congestion report. The scan ports' functional budget of that flow was
0 ps, which sign-off refuses, and is 50 ps from commit 6b727c0 on.

2. Results
==========

======================================== ========== ============ ===========
Point                                    WNS (ps)   Hold FF (ps) Instances
======================================== ========== ============ ===========
placement                                -10.0      -1.2         68,835
clock tree stage                         -72.6      -229.4       76,164
======================================== ========== ============ ===========

.. code-block:: text

   clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   core_clk     SS        8498     520.5     540.7     591.9      71.4
   core_clk     FF        8498     311.3     328.9     366.6      55.3
   register latency  539.6 ps  tile pins  305.9 ps  tile insertion  219.4 ps  gap   14.3 ps

   M3   1357496   959211   70.66%   1 /  7 / 11857
   M5   1210526   884036   73.03%   1 /  8 / 9580
   Total 6290316 3486246   55.42%  19 / 24 / 39488

The worst setup path is ``wb_ready`` to the distributor's ``ready_entry``,
whose flop is clocked 88 ps before the registers' mean. The hold misses are
the fabric inputs of review case L12. The clock tree stage added 3,992 hold
buffers, most of them on the SRAM inputs (50 ps of hold at every corner).

3. Diagnosis
============

Binned by 20 um, the overflow sits in two columns, x = 140 to 160 um and
x = 200 to 220 um (8,946 and 7,352 of 29,744), which are the SRAM columns,
and in y = 80 to 160 um (rows 0 and 1 at the spine, where the distributor
sits). In the picture the distributor fills the spine centre between the
SRAM columns from the south edge to about y = 135 um. Its ingress buses (``ing_data`` to every tile) must
cross the SRAMs, which block M1 to M4, to reach the tile pins, so the
crossing falls to M5 to M7 beside the SRAMs.

The scan shift check on the clock tree database failed: chain 41 reads 65 of
65 bits wrong and the chains hold 8,497 of 8,498 scan flops. On the placed
database it passes (44 chains, 55,690 flops with the tiles'). The scan-in
connection of every cluster flop, traced back through buffers to its source,
is the same in both databases, so the chain's wiring is unchanged. A race in
the check's zero-delay simulation behind the leaf delay buffers would explain
it and was not confirmed. The picture is runs/pictures/agg_cluster_cts_r18.png.

4. Next
=======

The spine floorplan must give the ingress buses a path that does not cross
the SRAM columns (SRAMs against the tiles' far edges, or the distributor's
tile stages beside the tile rows), judged at global route before any
detailed route. The broken chain is to be traced on the placed database.

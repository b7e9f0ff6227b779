.. ======================================================================
.. r19-cluster-routed.rst  Wider cluster through global and detailed route
.. ======================================================================

============================================
r19: wider cluster, routed, GDS and sign-off
============================================

1. Floorplan trials
===================

Run r18's global route overflowed in the SRAM columns, where the ingress and
result buses of all eight tiles (about 1,860 wires) cross the SRAMs on M6
alone. Two placements of the committed synthesis were routed globally with
5 extra rounds and congestion allowed, each with 7 threads in a scratch
folder, on the tile views of run r17.

================================ ============== ========= ======== ===========
Trial                            Spine (um)     Density   Overflow Usage
================================ ============== ========= ======== ===========
360 x 360 um, logic spread       132.8          0.42      46,451   56.4%
450 x 360 um                     222.8          0.55      0        27.4%
================================ ============== ========= ======== ===========

.. code-block:: text

   360 um:  M3  1357496   988525   72.82%   1 /  5 / 16502
            M5  1210526   888687   73.41%   1 / 10 / 11499
            Total 6290766 3544803  56.35%  18 / 24 / 46451
   450 um:  Total 11156121 3051680 27.35%   0 /  0 /  0

Spreading the logic did not help, so the cluster is one bump period wider
(450 x 360 um, commit 8ab826d), with a placement density of 0.55. The
bump feed points of the sign-off configuration were generated again for the
wider grid.

2. Run
======

``make finish LEVEL=agg_cluster THREADS=8`` on the tile views of run r17. The
synthesis, floorplan and placement databases are those of the 450 um trial
(7 threads), taken over with their stamps, since their inputs differ from the
committed ones only in comments. The clock tree stage onwards ran at commit
8ab826d with 8 threads, and detailed routing at commit 2d62db2.

The first detailed route stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile0/fbn_data[0] (agg_tile).
   [ERROR DRT-0073] No access point for u_tile4/fbn_data[0] (agg_tile).

Taking one net at a time out of the router showed that no pass-through pin
(``fbn_data``, ``fbs_data``) of any tile had an access point. The tile's
abstract covers the whole tile with obstructions on every layer up to M6
(``write_abstract_lef -bloat_occupied_layers``), and cutting gaps in them
around the pins did not help. Every pass-through net joins two pins at one x,
so the cluster's route stage now draws the 1,360 nets as straight M5 wires,
keeps them from the router as special nets without guides, and turns them
into ordinary routing after detailed routing (flow/agg_cluster/route.tcl).

3. Results
==========

The table below follows the worst slacks through the stages, on the flow's
estimates (placement, then global route).

======================================== ========== ============ ===========
Point                                    WNS (ps)   Hold FF (ps) Instances
======================================== ========== ============ ===========
placement (trial)                        -39.7      -1.3         71,045
clock tree stage                         -122.6     -268.3       77,927
global route, after one repair round     -108.4     -203.2       78,990
======================================== ========== ============ ===========

The clock tree stage reached the tile pins at 344.3 ps at SS (306 ps in run
r18, since the trunks are 90 um longer) and padded the register tree to a
mean of 574.2 ps, 10.5 ps from the tile pins plus the tile's insertion delay.
The fabric trunk reaches the tile pins at 263 to 265 ps at SS and 211 to 213 ps
at FF. checks/clock_trees.tcl on the tree database (placement estimates):

.. code-block:: text

   clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   core_clk     SS        8498     525.6     562.6     612.2      86.6
   core_clk     FF        8498     328.5     343.8     383.1      54.6

The global route after repair had no overflow (28.1% usage), with 8.0% SLVT
cells. The worst paths after it fall in five groups:

======================================================== ========== ===========
Paths                                                    Slack (ps) Corner
======================================================== ========== ===========
``core_rst_n`` and ``fabric_rst_n`` to the far tiles     -108.4     SS setup
``wb_ready`` to the distributor and the collector's gate -103.5     SS setup
``head_write`` to the distributor's ``pending`` entries  -97.6      SS setup
tile 0 and tile 4 pass-through outputs to ``fbus_*_out`` -49.8      SS setup
``fbus_*_in`` to the north tiles (review case L12)       -203.2     FF hold
======================================================== ========== ===========

The reset ports feed the eight tiles' pins directly. With 425 ps of the
period spent outside, the wire to the far tiles (about 350 um) and the tile's
own input arc do not fit. The pass-through outputs and inputs have no register
at the cluster, so their budgets count from the clock port and the fabric
trunk's latency is spent inside them.

Detailed routing started at 00:20 with 8 threads. Its first iterations read
44,581, 18,121 and about 10,700 violations, and it stood at 64 violations in
its 50th iteration (of 64) at 02:42 and at 68 in its 57th at 03:35, between
60 and 110 since the 10th. It was still running when this record was
committed.

.. code-block:: text

   [INFO DRT-0195] Start 50th optimization iteration.
   [INFO DRT-0199]   Number of violations = 64.

Stage times: clock tree 1,366 s, global route 2,179 s, placement (7 threads)
1,384 s.

In the picture of the global route database
(runs/pictures/agg_cluster_groute_r19.png) the distributor fills the whole
width between the SRAM columns of row 0, and the spill controllers gather at
their tiles' refill and spill pins, so the middle of the spine above row 0
holds little logic.

4. Open at this record
======================

When this record was written, detailed routing had not ended, so the cluster
had no routed database, GDS, sign-off run, IR map or flat timing. The stop
ended that route; run r21 routes the same global route database again. The scan
shift check passed on the clock tree database (44 chains, 55,690 flops with
the tiles') and the reset X check passed at the cluster.

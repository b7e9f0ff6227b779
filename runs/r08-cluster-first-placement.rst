.. ======================================================================
.. r08-cluster-first-placement.rst  Narrow tile and first placed cluster
.. ======================================================================

=============================================
r08, r09: 97.2 um tile and the first cluster
=============================================

1. Runs
=======

Run r08 is ``make cts LEVEL=agg_tile`` on commit f20374d with the tile
narrowed to 97.20 x 88.02 um, so that two tiles and a 75.2 um spine fit the
270 um cluster. Run r09 is ``make place LEVEL=agg_cluster`` on the same
commit, with the tile's views written from r08's clock-tree database.

.. code-block:: text

   r08  agg_tile 4_cts     instances 31418   utilization 0.603
        wns_SS_ps 2.0      hold_SS_ps 25.5   hold_FF_ps 0.8

   r09  agg_cluster        spine 75.20 um: spill strips 10.56 um, shared 14.63 um,
                           5021 of 8498 registers in spill
        [INFO GPL-0089] Routability finished. Reverting to minimal observed
                        routing congestion, could not reach target.
        [WARNING GPL-0999] Revert to iter:  794 overflow: 0.191
        [INFO RSZ-0034] Found 3925 slew violations.
        [INFO RSZ-0038] Inserted 8282 buffers in 3652 nets.
        utilization_rows 0.781   wns_SS_ps -235.8   hold_FF_ps -29.3

2. Diagnosis
============

The two SRAM columns cut the spine into three strips of 10.6, 14.6 and
10.6 um. The global placer could not spread the 7,000 um2 of spine logic
below an overflow of 0.19 in them, and the overlapping cells it left gave
long, slow nets after legalization. Repair then added 8,282 buffers for
3,925 slew misses, which filled the rows to 78%. The global route of r09
overflowed by 1.8 million (M3 at 267%), and the setup miss after
legalization (-235.8 ps, -18.7 ps before it) came from the displaced cells.

The tile of r08 closed its tree, but global routes of it with layer adjustments of
0.25 and 0.10 were still in their overflow iterations after 15 and
19 rounds. At 60% of the core it has no room for the merge datapath's wires,
as r07 found at 57.7%.

3. Fix
======

Both levels need more room, and the tile can grow only in width because the
cluster's 90 um row pitch fixes its height. The tile is sized from the area
measured at its tree (4,920 um2) for the 52% target, which gives a 113.40 um
die, and the cluster widens from six to seven bump pitches (315 um), which
leaves an 87.8 um spine as first planned.

.. table:: Outline before and after

   ===================== ========== ==========
   Item                  r08, r09   next
   ===================== ========== ==========
   Tile die (um)         97.20      113.40
   Tile at tree          60.3%      51.5%
   Cluster die (um)      270 x 360  315 x 360
   Spine (um)            75.2       87.8
   Spine logic width     35.8       48.4
   ===================== ========== ==========

The global route of the tile was stopped, not finished, so its overflow
figure was not read.

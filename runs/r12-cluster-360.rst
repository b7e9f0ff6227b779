.. ======================================================================
.. r12-cluster-360.rst  Cluster placed on the 360 um outline
.. ======================================================================

=============================================
r12: cluster placed on the 360 um outline
=============================================

1. Run
======

``make place LEVEL=agg_cluster`` with the cluster at 360 x 360 um and the
tile's views written from run r10's clock-tree database
(``make abstract LEVEL=agg_tile ABSTRACT_FROM=4_cts``). Two runs at five and
at four threads gave the same figures.

.. code-block:: text

   spine 132.80 um: spill strips 27.58 um, shared 38.20 um, 5021 of 8498 registers in spill
   [INFO RSZ-0034] Found 3636 slew violations.
   [INFO RSZ-0038] Inserted 7919 buffers in 3459 nets.
   setup repair round 3  WNS -7.6 ps  gain 5.1 ps
   instances 68389   cell_area_um2 9814.0   utilization_rows 0.294
   wns_SS_ps -7.0    tns_SS_ps -29.9        hold_SS_ps 8.9   hold_FF_ps -27.8

The worst setup path runs from ``wb_ready`` (470 ps outside the cluster)
through ten SLVT cells to the distributor's ``ready_entry`` register. The next two end in spill controllers
(``staging_used``, -5.1 ps, and a leaf read pointer, -4.7 ps). The worst hold
paths run from each tile's port flops to its SRAM's write pins (-27.8 ps at
FF), as expected before the SRAM clock pins join the register tree.

2. Result
=========

The cluster is within 5% of the period at the slow corner after
legalization, against -235.8 ps on the 270 um outline (run r09), and the
spine rows are 29% full. Placement still reports that its routability
pass could not reach its target, and repair still adds about 7,900 buffers
for slew on long spine nets, so the cluster's global route is the next
check of this outline.

.. table:: Cluster placement before and after

   ===================== ========== ==========
   Figure                r09        r12
   ===================== ========== ==========
   Die (um)              270 x 360  360 x 360
   Spine (um)            75.2       132.8
   Spine rows full       78.1%      29.4%
   WNS SS (ps)           -235.8     -7.0
   TNS SS (ps)           -19,282.5  -29.9
   Hold FF (ps)          -29.3      -27.8
   Instances             67,821     68,389
   ===================== ========== ==========

The tile's views came from its clock-tree database, not a routed one, so
the boundary figures are estimates until the tile is routed.

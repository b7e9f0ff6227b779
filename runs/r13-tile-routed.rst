.. ======================================================================
.. r13-tile-routed.rst  First routed tile, GDS and sign-off
.. ======================================================================

=============================================
r13: first routed tile
=============================================

1. Run
======

``make finish LEVEL=agg_tile THREADS=8`` from run r10's clock-tree database,
with the trees built without non-default rules and the layer adjustments of
run record r10 (M2 0.35, M3 and M4 0.2, M5 and M6 0.15). Global routing and
its repair took about 15 minutes, detailed routing 14.5 minutes and the fill,
extraction and stream under two.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2   198025    94026   47.48%   0 / 0 / 0
   M3   358244   218966   61.12%   0 / 0 / 0
   M5   291554   152689   52.37%   0 / 0 / 0
   Total 1312516 597334  45.51%   0 / 0 / 0
   [INFO RSZ-0094] Found 1737 endpoints with setup violations.   (-155.8 ps on the first route)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   5_global_route   wns_SS_ps -99.8   hold_FF_ps -26.3   instances 35664
   [INFO DRT-0199]   Number of violations = 0.
   6_finish         wns_SS_ps 73.5    hold_SS_ps -17.6   hold_FF_ps -17.2
                    cell_area_um2 5256.3   utilization_rows 0.550

2. Diagnosis
============

Global routing converged without overflow once the clock rules were gone.
The repair on its parasitics reached +0.8 ps of setup slack, and hold
repair then added about 3,600 buffers (4.8% of area) for 2,404 endpoints
and stopped short of its 10 ps margin. After the second global route the
setup slack read -99.8 ps, but after detailed routing and extraction it
reads +73.5 ps, so the global route's estimate was pessimistic here. The
worst hold paths are inside the refill staging (``entry_element`` and the
multiplier's key register to the order matrix), -17.2 ps at FF.

The routed tile holds 5,256 um2 of cells on 9,551 um2 of core, 55.0%
against the 52% target, because of the hold buffers.

3. Next
=======

Hold is to be closed by the ECO round on the routed database with
sign-off's parasitics, which was not run in this session. Which of the
2,404 endpoints of the global-route hold repair lie on scan paths was not
read.

The sign-off run on this database is recorded in the run table.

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

4. Sign-off
===========

``signoff run signoff/agg_tile.toml -j 8`` on this database took 31
minutes and ended SIGNOFF FAIL, with 21 checks passed (bench, coverage,
mutants, gatesim, equiv, rtl, crossings, clocks, routing, power among
them).

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.10303 ns, g_leaf[2].u_leaf.head[111] to
                 u_merge_tree.g_node[1].u_node.g_lane[2].left_lane[10]; 924 of 11999 endpoints miss
                 fail hold/func/FF: -0.019489 ns, ... to g_leaf[5].u_leaf.second_element[106]/SI; 263 miss
   FAIL  electrical  fail slew/func/SS: 223 pins over; worst ...tail[110]/SI 0.4144 ns (at most 0.32)
   FAIL  ir      fail drop/VDD: 0.98357 % (at most 0.4), 6.88 mV at input4685 (20.925, 86.67)
                 fail drop/VSS: 0.96357 % (at most 0.4), 6.75 mV at _38654_ (31.86, 86.4)
   FAIL  lvs     fail gds/cells: 168460 cells differ between the GDS and the database
   FAIL  record  runs/signoff.csv has no row for agg_tile

The flow's own report after extraction read +73.5 ps, but sign-off's
extraction gives -103.0 ps. The flow's figure is not used, and which
parasitics its finish report times with was not checked. The worst drop sits
in the top rows, about 6 um above the last M6 strap pair, so the strap
pitch of 10.8 um (set for routing demand) is too coarse for the 0.4% share.
The GDS was streamed with the layer map read as layer indices at a 1 nm
unit. The stream now uses the platform's KLayout technology, and the DRC
of this run was stopped because it read the faulty GDS. On the new stream
``signoff run signoff/agg_tile.toml --only lvs`` passes its GDS items
(metal and vias traced to the cells' pins, since the kit has no LVS deck).
``signoff run signoff/agg_tile.toml --only drc`` on the new stream passes
too, on the 36 of 108 windows that it draws, with 12,718 markers in 13
rules that stock blocks also break, which sign-off does not judge.

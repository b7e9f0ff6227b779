.. ======================================================================
.. r38-cluster-grid.rst  Dense M8 and M9 grid, tile pins after the repair
.. ======================================================================

=====================================================================
r38: dense M8 and M9 grid, tile input pins buffered after the repair
=====================================================================

1. Run
======

Run r38 is ``make signoff THREADS=13`` in a checkout at commit ef8a82f,
started at 05:22. The tile's stages and views were those of run r37 (flow
of commit d6c19e8, which no change since has touched), so the tile's part
reran nothing but its sign-off; the cluster was laid out again from its
floorplan. The bench change of commit 9b2465e (the ``order`` run's twin
batch) was merged before the cluster's sign-off started, and the cluster's
sign-off ran on it. ``make signoff`` started the cluster's sign-off before
the pending list's slew rows were taken out, so that sign-off was stopped
after 30 s and run again by hand with the same command
(``signoff run signoff/agg_cluster.toml --record``) on the corrected list.
The project's checks ran beside it with the Makefile's commands, and the IR
checks after it.

.. code-block:: text

   agg_tile     stages and views of run r37; sign-off on 2 threads beside
                the cluster's flow (SIGNOFF PASS, 05:22 to about 06:20)
   agg_cluster  2_floorplan 42 s  3_place 2431 s  4_cts 1541 s
                5_global_route 964 s  5_route 2506 s  5_eco_1 3025 s
                5_extract 84 s  5_vt_swap 162 s  5_slew_loads 141 s
                6_finish 216 s  6_gds 116 s (3 h 7 min from the start)
   sign-off     cluster from 08:31 to 09:23 (52 minutes)
   checks       beside the sign-off (scan shift, reset X, flat timing,
                clock trees, figures, cell account, pass-through buffers),
                then the IR checks

Placement and the clock tree took 957 s and 324 s longer than in r37, with
a mutant run of the bench beside them on four cores.

2. Changes laid out
===================

**Grid.** Over the peak window every tile draws 21.93 mW, and in r37 the
cluster's drop lay at the tiles (2.818% VDD, 2.701% VSS against 1.75%). The
tiles' M6 to M7 vias and the M7 straps over the tiles carry their current
with well under 1 mV of drop, so most of it lay in the sheet of the M8 and
M9 straps that spread each bump's current (0.40 ohm a square, 1.6 um pairs
at a quarter of the 45 um bump pitch). M8 and M9 carry no signals, so their
straps are now 1.8 um pairs at an eighth of the bump pitch, within the
deck's 2 um width and 1 um spacing, and each bump lands on three straps of
its own net. The grid was judged before the run by rebuilding it on r37's
routed cluster in a scratch session and analysing it with sign-off's
sources and power: 2.82% and 2.70% with the old grid (as in r37), 1.52% and
1.53% with the new one. The bump feed points were generated again by the
floorplan stage and match the committed ones.

**Tile input pins.** In r37 the ECO round's repair split the nets into two
tile pins with BUFx2 cells 100 um and 67 um away after the round's tile pin
step had run. The step now runs twice in the round, at 120 ps: ahead of the
repair on the extracted parasitics, and after the round's last repair, where
a pin whose net got a new driver over 40 um away is buffered as well.

**Tile M6 term.** The tile M6 check and the IR check at 1.25 times take the
tile's current from the tile's own sign-off power (21.93 mW), which the
cluster's sign-off also puts on each tile instance, in place of the
cluster's power over eight tiles (33.5 mW).

.. code-block:: text

   tile pin u_tile3/ing_data[44]              123.2 ps: buffer outside the tile
   tile pin u_tile7/ing_data[33]              134.6 ps: buffer outside the tile
   tile input pins before the repair: 20 buffered
   tile input pins after the repair: 0 buffered

3. Cluster
==========

The cluster's sign-off is SIGNOFF OPEN with 28 checks passed. Only the
electrical group is open, on the pass-through ports' ``tool:`` row; every
IR, slew, timing, clock, routing, LVS and DRC item passes.

=============================== ================== ==================
Figure                          r37                r38
=============================== ================== ==================
setup, SS                       +5.1 ps            +5.2 ps
hold, FF                        +4.3 ps            +4.5 ps
shift setup, SS                 +4,721 ps          +4,715 ps
slew pins over, SS              2 tile pins        0 (worst 146.6 ps)
slew pins over, TT              1 tile pin         0 (worst 124.0 ps)
clock pin slew, TT              56.6 ps            57.0 ps
core port skew, SS              20.8 ps            21.2 ps
mean register arrival, SS       568.0 ps           569.5 ps
router violations               0                  0
IR drop VDD, VSS (estimate)     2.818%, 2.701%     1.523%, 1.528%
power at TT (estimate)          268.3 mW           268.4 mW
placed cells (sign-off)         71,643             71,654
mutants caught                  27 of 30           28 of 30
verdict                         FAIL               OPEN
=============================== ================== ==================

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1705 s
     drop/VDD 1.523 % (at most 1.75), 10.7 mV at u_tile0 (56.94, 45.024)
     drop/VSS 1.5281 % (at most 1.75), 10.7 mV at u_tile4 (393.132, 44.64)
   OPEN  electrical   12 of 13 items passed, 826 s
     slew/func/SS 0 pins over; worst u_tile0/scan_en 0.1466 ns (at most 0.15)
     port_buffers 544 ports meet logic with no buffer or pad between
   SIGNOFF OPEN agg_cluster (not signed off): 28 passed; open: electrical

The drop is still highest at the tiles, now 1.0 to 1.5% on each rail, with
the spine at most 1.1% (runs/pictures/agg_cluster_ir_VDD_r38.png and
agg_cluster_ir_VSS_r38.png). The west column is worst on VDD and the east
column on VSS, as in r37. The clock pin slew of 57.0 ps at TT
(``bound[72]``) is 3 ps inside its limit. The routed picture is
runs/pictures/agg_cluster_finish_r38.png.

4. Own checks
=============

Every check passes. Scan shift (44 chains, 56,087 flops), the reset X check
and the clock tree check are as in r37. Flat timing's hold at FF fell from
+1.6 ps to +0.1 ps, on a fabric input into a tile:

.. code-block:: text

   corner mode     setup (ps)    hold (ps)
   SS     func            5.2         14.4
   SS     shift        4607.6         14.4
   FF     func          182.9          0.1
   FF     shift        5925.3          0.1

The IR check at 1.25 times the power reads 2.512% at ``u_tile0`` VDD
(cluster 1.523%, M6 term 0.080%, tile 0.406%) against 3%, and the tile M6
check 2.009% in all against 2.4%, with the M6 term at 0.080% against its
0.100%. These rest on the SRAM's typical-only power, so they are estimates.

5. Not run or open
==================

- The tile is signed off. Its release run was not repeated on r38; it
  passed on the same tile in r37.
- The cluster is SIGNOFF OPEN on the pass-through ports' ``tool:`` row
  alone, so its release run was not made.
- ``make activity`` passed over the window (37.488 to 128.112 ns, BENCH
  PASS).
- ``make handoff RUN_agg_tile=r38 RUN_agg_cluster=r38`` wrote and read back
  every view, then its manifest step stopped, since the run table lists r38
  for the cluster only: the tile's layout is r37's. The manifest step was
  run again by hand with ``RUN_agg_tile=r37 RUN_agg_cluster=r38`` and wrote
  26 files.
- The new grid's DRC was judged by the sign-off's deck on its sampled
  windows only, as every cluster run is.

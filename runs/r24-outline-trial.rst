.. ======================================================================
.. r24-outline-trial.rst  Near-square tile in a 360 x 450 um cluster
.. ======================================================================

=============================================
r24: outline trial, near-square tile, 4 rows
=============================================

1. Run
======

The trial follows the outline decision of the specification's floorplan
section: four tile rows 112.32 um apart in a 360 x 450 um cluster, a
96.552 x 103.41 um tile, 8.91 um channels between tile rows, a 166.5 um
spine and 28.32 um between the SRAMs of a column. It ran in a scratch
folder with 4 threads, on the flow of commit 18a3723 with the outline
changes to the tile's and the cluster's setup, floorplan and grid scripts.

``make abstract LEVEL=agg_tile ABSTRACT_FROM=4_cts`` built the tile from
synthesis to its clock tree and wrote its views there. The tree stage has no
routing, so the LEF written from it, whose obstructions follow the tile's
shapes, covered little more than the tile's own straps on M3 to M6 (54
rectangles on M5, 19 on M6), and the cluster's grid ran its M5 and M6 straps
across the tiles. For the trial the LEF was written again from the same
database with every occupied layer covered over the whole tile, as the views
of runs r19 and r21 were. ``make groute LEVEL=agg_cluster`` then ran the
cluster from synthesis to global route.

.. code-block:: text

   tile     3_place 177 s   4_cts 262 s   abstract 57 s
   cluster  3_place 1342 s  4_cts 1295 s  5_global_route 2694 s

The comparison is the cluster of the 450 x 360 um outline on the same RTL,
built in the build folder on the views of tile run r23 (run r25, up to its
global route).

2. Results
==========

The table below compares the two outlines at the SS corner, on the flow's
placement estimates and then on the global route.

=============================== ============== ==============
Point                           450 x 360 um   360 x 450 um
=============================== ============== ==============
placement WNS / TNS (ps)        -2.3 / -8.9    -50.9 / -132.5
clock tree WNS / TNS (ps)       -42.1 / -136.0 -123.5 / -914.4
clock tree hold SS / FF (ps)    14.5 / -15.1   11.0 / 7.9
global route overflow           0              0
global route usage              25.6%          33.1%
global route wirelength (um)    1,990,852      2,303,728
global route WNS / TNS (ps)     -46.7 / -895.1 -98.2 / -11,889.2
global route hold SS / FF (ps)  16.0 / -4.2    -40.9 / -82.1
cell area at global route (um2) 10,905.9       11,660.0
=============================== ============== ==============

.. code-block:: text

   setup repair round 1  WNS -72.3 ps  gain 189.0 ps
   setup repair round 2  WNS -52.2 ps  gain 20.1 ps
   setup repair round 3  WNS -52.2 ps  gain 0.0 ps

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2510882       1216847           48.46%             0 /  0 /  0
   M5             2137691       1044570           48.86%             0 /  0 /  0
   Total         11220412       3716336           33.12%             0 /  0 /  0

The global route had no overflow. Its usage is not comparable with the
current outline's, since the trial's tile LEF blocks M1 to M6 over the tiles
(11.22 million resources against 12.47 million).

The tile held 4,958.8 um2 of cells at its clock tree, 51.9% of its
9,557 um2 core, against 4,969.2 um2 and 52.0% for run r22. It placed at
-3.9 ps (r22: -4.2 ps) and reached +1.8 ps after its tree (r22: +4.2 ps),
with hold at FF +10.4 ps. Its core registers spread over 30.0 ps at SS, and
25.2 ps on the current outline with the same tile flow. Cells below 10% of
a 5 um bin cover 375 um2 of the core, all in the half away from the pins,
against 500 um2 on the current outline, so the two far corners shrink but
remain.

3. Diagnosis
============

Every one of the ten worst paths after the clock tree starts at
``wb_ready``, which enters at the north edge, and ends at the distributor's
ready logic, the collector's output gate or the decoder in the south half.
The die is 90 um taller, so the port lies 375 um north of the distributor's
``ready_q`` register against 320 um. Of the 81 ps lost on the worst path,
49 ps are the longer data path, whose buffered wire after the first gate
takes 154 ps against 108 ps, and 32 ps the capture register's clock, which
arrives 81 ps before the registers' mean against 49 ps. The global route
adds the distributor's paths to the row registers (``ing_data``) of the
north rows, whose centres lie 344 um north of the distributor's median cell
against 284 um.

.. code-block:: text

   wb_ready (in)  input25769/Y  _65020_/Y (AND3x4)  place19718/Y  154.4 ps
   u_distributor.ready_entry[1]$_SDFF_PP0_/CLK      469.6 ps (mean 550.7 ps)
   slack                                            -123.5 ps

The hold miss at global route is SRAM 0's write data from tile 0. The SRAM's
clock pin joined the register leaf ``clknet_leaf_52_core_clk_regs`` and
arrives at 435.5 ps at FF, 258 ps after tile 0's clock pin, and the repair
added 2 hold buffers (RSZ-0064).

4. Decision and open items
==========================

The global route has no overflow, but the placed timing is worse than on the
current outline at both points, so the current outline stays and the tile's
aspect ratio of 1.29 stays listed with these figures. Two other placements
of this outline, one on the flow of commit efa90f5 and one with the M5
straps at their usual offset, gave -13.9 ps (TNS -35.2 ps) and -14.2 ps
(-39.5 ps), also with ``wb_ready`` worst. Placement on this outline thus
moves by tens of picoseconds with small changes to the grid, and every one
of the three was worse than the current outline's -2.3 ps. Detailed routing,
extraction and sign-off were not run on the trial, and its figures rest on
views from the tile's clock tree stage.

The placed cluster of the trial is in
runs/pictures/agg_cluster_place_r24.png. The trial's flow changes are not
committed. A design review of the outline against the requirements and the
specification (cases T1 to T6 of the design review) supports keeping the
current outline while the RTL stays as it is, and finds that the current
outline cannot give a near-square tile at four rows in 360 um.

.. ======================================================================
.. runs.rst           Oriel-AGG implementation runs
.. ======================================================================

=========================
Oriel-AGG run table
=========================

1. Runs
=======

Every run that decided something is listed below, failed ones too. Slack is
at the SS corner with 5% derates and 28 ps setup uncertainty, hold at SS and
FF with 8 ps. Area is standard-cell area without macros. The commit is the
one whose RTL and flow the run used.

====== ============ ========= ======= ========== ========= =========== ======== ===== =========== =========
Run    Level        Stage     Commit  WNS (ps)   TNS (ps)  Hold (ps)   Overflow DRC   Area (um2)  Instances
====== ============ ========= ======= ========== ========= =========== ======== ===== =========== =========
r01    agg_tile     place     2a9d9f4 -12.3      -200.9    13.0 / 0.6  n/a      n/a   5,414.9     35,503
r02    agg_tile     cts       2a9d9f4 -189       -67,500   not read    n/a      n/a   not read    not read
r03    agg_cluster  synthesis 711074d n/a        n/a       n/a         n/a      n/a   n/a         38,920
r04    agg_tile     place     3963d25 -2.8       -16.8     13.5 / 0.7  n/a      n/a   4,414.5     27,885
r05    agg_tile     cts       3963d25 4.2        0.0       20.1 / 8.4  n/a      n/a   4,906.3     31,543
r06    agg_cluster  synthesis 3963d25 -247.5     -97,362.5 n/a         n/a      n/a   n/a         45,845
r07    agg_tile     groute    c76db2d not read   not read  not read    stopped  n/a   4,906.3     31,543
r08    agg_tile     cts       f20374d 2.0        0.0       25.5 / 0.8  n/a      n/a   n/a         31,418
r09    agg_cluster  place     f20374d -235.8     -19,282.5 12.0/-29.3  1.82e6   n/a   9,979       67,821
r10    agg_tile     cts       ea2bb2b 0.6        0.0       24.1 / 10.9 n/a      n/a   4,964.5     32,043
r11    agg_tile     groute    ea2bb2b -257.6     not read  -55.1       13,733   n/a   4,964.5     32,043
r12    agg_cluster  place     ea2bb2b -7.0       -29.9     8.9 / -27.8 n/a      n/a   9,814.0     68,389
r13    agg_tile     signoff   ae16fe8 -103.0     -24,300   -19.5 FF    0        0     5,256.3     35,664
r14    agg_cluster  place     ae16fe8 -10.2      -31.7     8.6 / -44.5 n/a      n/a   9,791.1     68,312
r15    agg_cluster  cts       ae6ce3e -51.1      -515.2    -241.8/-186 n/a      n/a   not read    82,112
r16    agg_tile     eco       ae6ce3e 0.0        0.0       not read    n/a      7.8e5 not read    not read
r17    agg_tile     signoff   ae6ce3e -68.4      -2,735    7.7 / -18.0 0        0     5,498.5     37,371
r18    agg_cluster  groute    aa14c82 -72.6      -1,166.6  -274/-229.4 39,488   n/a   not read    76,164
r19    agg_cluster  groute    2d62db2 -108.4     -2,893.6  -249/-203.2 0        68    10,767.4    78,990
r20    agg_tile     signoff   2d62db2 -14.2      -503.2    27.5 / 6.6  0        0     5,507.0     37,486
r21    agg_cluster  signoff   154cfad -132.9     -14,320   -277/-229.6 0        2     10,767.4    78,990
r22    agg_tile     signoff   f2ae75b -21.9      -157.9    21.9 / 3.2  0        0     5,467.9     38,147
r23    agg_tile     signoff   0fe1bac -5.9       -30.9     25.8 / 9.0  0        0     5,117.2     33,370
r24    agg_cluster  groute    18a3723 -98.2      -11,889.2 -40.9/-82.1 0        n/a   11,660.0    not read
r25    agg_cluster  signoff   abbfbba -92.1      -7,314    -22.4/-25.9 0        28    10,557.4    68,304
r26    agg_tile     signoff   72166a5 -5.7       -31.3     24.6 / 9.7  0        0     5,087.8     32,175
r26    agg_cluster  signoff   72166a5 -249.1     -21,050   -33.8/-61.0 0        51    10,677.2    70,475
r27    agg_tile     signoff   d4cf12b 5.0        0.0       23.9 / 8.2  0        0     not read    not read
r27    agg_cluster  signoff   d4cf12b -45.4      -382.6    -22.4/-25.9 0        28    not read    not read
r28    agg_tile     signoff   9d480f5 5.9        0.0       14.4 / 6.0  0        0     5,088.9     32,179
r29    agg_cluster  signoff   b40e024 -4.0       -4.0      -5.7/-14.2  0        33    10,559.8    69,109
r31    agg_tile     signoff   e24bb3b 6.6        0.0       28.4 / 9.4  0        0     5,090.4     32,223
r31    agg_cluster  signoff   e24bb3b -10.1      -18.4     6.0 / -8.9  0        0     10,427.5    66,166
r32    agg_tile     signoff   0f0c708 5.2        0.0       29.6 / 8.9  0        0     5,105.9     32,345
r32    agg_cluster  signoff   0d009eb 5.5        0.0       12.3/-11.1  0        57    10,466.1    66,583
r33    agg_tile     signoff   4583905 5.2        0.0       29.6 / 8.9  0        0     5,105.9     32,345
r33    agg_cluster  signoff   1f03206 7.3        0.0       13.8 / 3.7  0        0     10,506.1    66,937
r34    agg_tile     signoff   2e13194 5.2        0.0       29.6 / 8.9  0        0     5,105.9     32,345
r34    agg_cluster  signoff   2e13194 5.1        0.0       9.8 / 0.2   0        0     10,499.5    66,876
r35    agg_cluster  signoff   8e7d2ec 5.8        0.0       8.7 / 2.1   0        0     10,499.9    66,879
r36    agg_tile     signoff   c380ffd 5.2        0.0       29.6 / 8.9  0        0     5,105.9     32,345
r36    agg_cluster  signoff   c380ffd 5.0        0.0       9.8 / 1.1   0        0     10,587.4    67,323
r37    agg_tile     signoff   d6c19e8 11.7       0.0       19.9 / 3.2  0        0     5,105.1     32,363
r37    agg_cluster  signoff   d6c19e8 5.1        0.0       15.8 / 4.3  0        0     11,116.1    71,643
r38    agg_cluster  signoff   ef8a82f 5.2        0.0       14.9 / 4.5  0        0     11,117.6    71,654
r39    agg_tile     signoff   03fa950 11.7       0.0       19.9 / 3.2  0        0     5,105.1     32,363
r39    agg_cluster  signoff   03fa950 5.7        0.0       8.8 / 3.5   0        0     11,114.5    71,437
r40    agg_tile     signoff   bbe15ae 11.7       0.0       19.9 / 3.2  0        0     5,105.1     32,363
r40    agg_cluster  signoff   bbe15ae 5.65       0.0       8.8 / 3.5   0        0     11,117.6    71,449
====== ============ ========= ======= ========== ========= =========== ======== ===== =========== =========

Run r03 is a synthesis-only count of the top's own logic (tiles as black boxes,
ASAP7 RVT SS map), and r06 is the flow's synthesis of the cluster with ideal
clocks. Overflow and DRC are read only from global and detailed routing. Run
r09's global route overflowed (149.6% usage, M3 at 267%). Run r11 is a global
route of r10's database alone with the clock nets' rules taken off, read
before any repair. Run r12 is the cluster on its 360 um outline with the
tile's views from r10, placed within 5% of the period. Run r14 places it
again on the views of the routed tile of r13 (``make place LEVEL=agg_cluster``
after ``make abstract LEVEL=agg_tile``). Its hold paths at FF were not read
one by one. Run r15 is the last of three clock tree trials of the cluster in
a scratch folder, on a placement with r13's views. Run r16 is an ECO trial on
r13's routed tile: its figures are the repair's on the extraction, and the
count in the DRC column is the detailed router's. Run r17's TNS is sign-off's
sum over the 234 missing endpoints. Run r18's slack is from its clock tree
stage and its overflow from a global route stopped after 5 extra rounds. Run
r19 is the cluster on its 450 um outline; its slack is from global route and
its DRC count from detailed routing's 57th iteration, which had not ended when
it was recorded. Run
r20 is a trial of two ECO rounds inside the kept guides on r17's routed tile,
in a scratch folder, with the ECO stage as changed after commit 2d62db2; its
hold at SS is the flow's. Run r21 is the cluster's detailed route from r19's
global route with the tile-edge straps trimmed (route B), its GDS and its full
sign-off; its area is the flow's count. Run r22 rebuilds the tile from
synthesis with the committed flow in a scratch folder; its hold at SS is the
flow's. Run r23 is the tile with a buffer level on its upper clock nets, built
in the build folder; its hold at SS is the flow's. Run r24 is the near-square
outline trial in a scratch folder, on tile views from the clock tree stage;
its slack is the global route's. Run r25 is the cluster rebuilt from
synthesis on r23's views with the reset registers, routed without an ECO
round, with its full sign-off; its area and instances are sign-off's count. Run
r27 holds the threshold swap trials in scratch folders: the tile row is r26's
tile after a fourth ECO round and swaps, the cluster row r25's routed cluster
with swaps alone, each with a sign-off of its slack, electrical and clock
checks; their DRC counts are those of the databases they started from. Run
r26 is ``make signoff`` from a clean checkout; its tile row is the sign-off
at commit 845f3f1 on the same databases, and its figures are sign-off's.
Run r28 is the tile of the current flow from a clean checkout, SIGNOFF PASS.
Run r29 is the cluster rebuilt from synthesis in a scratch folder on r28's
views, with threshold swaps and no ECO round (the round's reroute stalled and
was stopped), and its full sign-off; its figures are sign-off's.
Run r31 is ``make signoff`` of both levels with the flow of commit e24bb3b,
and its figures are sign-off's.
Run r32 is ``make signoff`` of both levels, the tile with the flow of
commit 0f0c708 and the cluster with that of commit 0d009eb (two restarts,
see its record), and its figures are sign-off's.
Run r33 is ``make signoff`` of both levels, the tile with the flow of
commit 4583905 (the same tile files as r32's) and the cluster with that of
commit 1f03206 (restarts at the cluster's synthesis and its ECO round, see
its record), and its figures are sign-off's.
Run r34 is ``make signoff``'s recipe on both levels with the flow of commit
2e13194, resumed at the cluster's clock tree stage on r33's build (the same
tile files as r33's), and its figures are sign-off's.
Run r35 is a trial of two ECO steps on r34's routed cluster (commits bcb4419
and 8e7d2ec, taken out again in ee32f00); its figures are sign-off's, which
failed on port skew.
Run r36 is ``make signoff`` of both levels with the flow of commit c380ffd
on r34's tile build (the same tile files, which a rebuild from an empty
folder at commit 25b2fbe reproduced), so that make wrote the tile's views
again and built the cluster from synthesis; its figures are sign-off's.
Run r37 is ``make signoff`` of both levels from an empty build folder with
the flow of commit d6c19e8 (the tile built by the same recipe just before),
with power and IR over the peak window; its figures are sign-off's.
Run r39 is ``make signoff`` of both levels from an empty build folder at
commit 03fa950, the flow at 13 threads, on a tile built by the same recipe
just before, which came out as r37's; its figures are sign-off's.
Run r40 is ``make signoff`` at commit bbe15ae on r39's build folder, which
ran the cluster's slew buffer and boundary swap stages on r39's routed
database and reran no earlier stage; its figures are sign-off's.

2. Records
==========

The records of the runs are listed below.

======== ================================== ==============================================
Run      Record                             Decision
======== ================================== ==============================================
r01, r02 r01-tile-first-placement.rst       F from 8 to 6, tile RTL timing round
r03      r03-top-area.rst                   shared beat buffer, lean spill controller
r04, r05 r04-tile-f6.rst                    tile outline 102.60 x 88.02 um, utilization
r06      r06-cluster-synthesis.rst          distributor retire logic to be retimed
r07      r07-tile-global-route.rst          no detailed routing until global route converges
r08, r09 r08-cluster-first-placement.rst    tile 113.4 um wide, cluster 360 um wide
r10, r11 r10-tile-wide.rst                  clock trees without root rules, lower adjustments
r12      r12-cluster-360.rst                cluster within 5% of the period on 360 um
r13      r13-tile-routed.rst                tile routed clean, hold left to the ECO round
r15      r15-cluster-clock-tree.rst         whole tree by the tree builder, gate copies, trunks
r16      r16-tile-eco-trial.rst             read the SPEF before timing, ECO reroutes the block
r17      r17-tile-eco.rst                   finer tile straps kept, ECO that keeps wires needed
r18      r18-cluster-global-route.rst       spine floorplan to be reworked around the SRAM columns
r19      r19-cluster-routed.rst             cluster 450 um wide, pass-through wires drawn
r20      r20-tile-eco-guides.rst            ECO keeps the guides and runs two rounds
r21      r21-cluster-signoff.rst            strap ends trimmed at the tiles' pin edge, wires as wide as pins
r22      r22-tile-rebuilt.rst               tile views to be rebuilt from the committed flow
r23      r23-tile-clock.rst                 upper clock nets rebuffered, tile of record for the cluster
r24      r24-outline-trial.rst              current outline kept, wb_ready crossing the taller cluster
r25      r25-cluster-closure.rst            fabric budgets and clocks close, routed clock branches to be split
r26, r28 r26-clean-signoff.rst              make signoff of record, tile signed off on the current flow
r27      r27-threshold-swaps.rst            ECO stage ends with threshold swaps, cluster reset fanout to be split
r29      r29-cluster-reset-sram-clock.rst   reset copies and SRAM clocks kept, cluster ECO off until the south spine routes
r30      r30-reference-hold-cells.rst       reference register and SRAM clocks kept, delay cells at the cluster only, ECO on
r31      r31-clean-signoff.rst              end beat registered, swaps for slew and hold, tile clock leaf and cluster trunk layers open
r32      r32-clean-signoff.rst              tile signed off, trunk repeaters kept, cluster reroute to be cleared of the trunk's spine repeaters
r33      r33-clean-signoff.rst              spine at 0.45 and clock cells off the SRAMs' rail ends kept, cluster open on one clock pin's slew
r34, r35 r34-clean-signoff.rst              clock copies on leaf nets only and remote pins buffered kept, ECO clock pin buffer taken out
r36      r36-clean-signoff.rst              upper-net registers delayed alone, late leaves moved up, view input limit and early arc derate kept
r37      r37-clean-signoff.rst              whole-key ranking, scan enable timed, peak-window power kept; tile pins and grid to the tiles open
r38      r38-cluster-grid.rst               dense M8 and M9 grid and tile pins buffered after the repair kept; cluster open on the tool: row only
r39      r39-reset-copies.rst               reset copy for each unit and the flow at 13 threads kept; cluster fails on one scan enable net's slew
r40      r40-boundary-swaps.rst             slew buffers and boundary swaps kept; cluster open on the tool: row only, flat timing met
======== ================================== ==============================================

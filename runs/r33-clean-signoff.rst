.. ======================================================================
.. r33-clean-signoff.rst  make signoff with the spine at 0.45
.. ======================================================================

=================================================
r33: make signoff with the spine placed at 0.45
=================================================

1. Run
======

``make signoff THREADS=13`` in a fresh clone of commit 4583905 with an
empty build folder, started at 22:20. The tile's stages are the same in
every commit below, so the tile was built once; the cluster was built on
the later commits, and make reran each stage whose inputs had changed:

======== ============================================== =====================
Commit   Change                                         Where make resumed
======== ============================================== =====================
4583905  r32's flow                                     start, 22:20; stopped
                                                        once the tile's views
                                                        were written (23:35)
c9cf925  cluster placement target 0.45, clock cells     23:35, at the cluster's
         off the SRAMs' rail ends, tile sign-off beside synthesis
         the cluster's flow
1f03206  cluster ECO: slew misses behind SLVT drivers   02:06, at the cluster's
         closed by load swaps                           ECO round
3be74d0  pending list: the rows that r33's first pass   02:59, read only by
         no longer fails removed or narrowed            sign-off
======== ============================================== =====================

The tile's netlist and LEF are identical to r32's (the same files, byte for
byte, from the same tile flow at the same thread count), and its sign-off
ran on 2 threads beside the cluster's flow, as make signoff now does
(SIGNOFF PASS at 00:13). The cluster's flow at c9cf925 reached its GDS at
02:00, 8,703 s after its start, with one pin 0.07 ps over the slew limit
(section 3). The new step of commit 1f03206 runs inside the ECO stage, so
make reran the ECO round; it reproduced the round of c9cf925 (the same
violation counts at every reroute iteration and the same slacks) and the new
step then moved two cells to RVT. The cluster reached its GDS again at 02:57.

Make was stopped once the cluster's flow and the tile's sign-off were done,
so that the pending list could follow what the first pass showed; an early
sign-off of ``ir`` and ``clocks`` alone, on the first pass's database at 2
threads, had found the IR drop within its limit and one clock pin over the
clock slew limit. The rest of the target was then run by hand as it stands
in the Makefile: the cluster's ``signoff run --record``, with the checks
that do not read sign-off's results beside it, then the rest of
``make checks``.

.. code-block:: text

   agg_tile     the r32 flow, 75 min from the start to the tile's views
   agg_cluster  1_synth 99 s  2_floorplan 29 s  3_place 1349 s  4_cts 1215 s
                5_global_route 883 s  5_route 2060 s
                5_eco_1 2520 s  5_extract 64 s  5_vt_swap 123 s
                5_slew_loads 107 s  6_finish 153 s  6_gds 101 s
   sign-off     tile 2,238 s (2 threads, beside the cluster's flow),
                cluster 2,034 s
   checks       970 s beside the cluster's sign-off, then 989 s

2. Tile
=======

The tile's sign-off passes every check (27 passed, the rest not
applicable), with r32's figures: the tile is the same build.

=============================== ====================== ======================
Figure                          r32                    r33
=============================== ====================== ======================
setup, SS                       +5.2 ps                +5.2 ps
hold, FF                        +8.9 ps                +8.9 ps
slew pins over, SS              0 (worst 297.3 ps)     0 (worst 297.3 ps)
clock pin slew, TT              47.8 ps                47.8 ps
port skew, core, SS             19.2 ps                19.2 ps
IR drop VDD / VSS               0.299% / 0.225%        0.299% / 0.225%
power at TT                     9.40 mW                9.40 mW
placed cells (sign-off)         32,345                 32,345
=============================== ====================== ======================

Its routed picture is r32's, runs/pictures/agg_tile_finish_r32.png.

3. Cluster
==========

The cluster's sign-off is SIGNOFF OPEN with 27 checks passed: setup, hold,
routing, LVS, DRC, IR, power, port skew and slew pass, and two items stay
open under their pending rows. One clock pin, ``batch_done``'s, reads
123.0 ps of slew at TT against 60 ps; the 544 pass-through ports meet the
tile pins with no buffer (review case L12). Everything else is met at the
cluster for the first time.

=============================== ====================== ======================
Figure                          r32                    r33
=============================== ====================== ======================
setup, SS                       +5.5 ps                +7.3 ps
hold, FF                        -11.1 ps, 5            +3.7 ps
slew pins over, SS              20 (worst 348.5 ps)    0 (worst 319.3 ps)
core port skew, SS              49.1 ps, 56 of 701     42.5 ps, 0 of 700
clock pin slew, TT              56.5 ps                123.0 ps, 1 pin
router violations               57 (13 shorts)         0
DRC, LVS                        fail                   pass
IR drop VDD, VSS (estimate)     1.476%, 1.903%         1.215%, 1.163%
power at TT (estimate)          145.8 mW               145.7 mW
placed cells (sign-off)         66,583                 66,937
=============================== ====================== ======================

.. code-block:: text

   open slew/func/TT: 123.03 ps (at most 60), batch_done$_SDFF_PP0_/CLK;
        1 of 8511 pins over
   open port_buffers: 544 ports meet logic with no buffer or pad between
   pass setup/func/SS: 0.007327 ns, u_distributor.pending[0][89] to ing_data[266]
   pass hold/func/FF: 0.003716 ns, g_spill[7].u_spill.g_leaf[1].key[6]
        to g_spill[7].u_spill.forecast_index[1]
   pass port_skew/func/SS/core_clk: 0.042534 ns (at most 0.04715)
   pass drop/VDD: 1.2153 % (at most 1.75), 8.51 mV at u_tile0
   pass drop/VSS: 1.1633 % (at most 1.75), 8.14 mV at u_tile4

Placed at a target density of 0.45 instead of 0.55 (review case C18), the
distributor's block fills 36 to 57% of its 10 um bins instead of 44 to 66%,
and both detailed routes converged by their 9th iteration: the first route
from 36,309 violations (r32: 42,734, clean at the 17th), the ECO round's
reroute from 37,836 (r32: 57 left at the 20th). Placement read -0.8 ps
(r32: -5.3 ps), the clock tree stage +1.7 ps and the global route -29.9 ps
of setup and -3.7 ps of hold at FF (r32: -21.0 ps and +3.3 ps). After the
first detailed route the flow's extraction still read -78.8 ps (r32:
-81.1 ps) with 807 endpoints under zero (r32: 500), so the gap between the
global route's estimate and extraction did not close with the density: on
r33 the registers' clock arrivals moved by 15 ps on average from the
estimate to extraction, with a spread of 9 ps, up to 45 ps at some spill
controller leaves, and the worst path after extraction had 107 ps of skew
between a distributor register and an ingress row register. The ECO round
repaired 692 slew misses with 592 buffers and the setup paths (+48.7 ps on
its own estimate), the reroute was clean, and the threshold swaps (111
cells to SLVT for setup, 4 for slew, 5 one threshold slower for hold) left
+7.3 ps of setup and +3.7 ps of hold.

One scan input, 70 um from the SLVT hold buffer that drives it, stayed
0.07 ps over the slew limit after the swaps in the run's first pass; the
new step after them (review case C20) moved its net's two loads to RVT and
it reads 319.3 ps.

The clock cells beside the SRAMs moved out of the rails' ends (159 cells at
the clock tree stage; review case C19), and the worst drop moved from the
trunk repeaters beside the right SRAM column (13.3 mV) to the tiles'
M7 taps (8.5 mV), so both rails pass with room.

The one clock pin over the slew limit belongs to ``batch_done``, a
collector register on the writeback port path. At the clock tree stage it
was 79.5 ps after the mean arrival at SS, and the late port register rule
moved its clock pin 50.5 ps up its branch, onto an upper net of the register
tree whose driver and other loads stand about 115 um north of it, with no
buffer between. The port skew passes (42.5 ps at SS, ``head_data[130]``
the farthest), and the fix is to put a buffer at the register when a lift
takes it far down an upper net; that needs the clock tree stage again, about
2 h 30 min to the cluster's GDS, and was not run.

The routed picture is runs/pictures/agg_cluster_finish_r33.png, and the IR
maps are runs/pictures/agg_cluster_ir_VDD_r33.png and
runs/pictures/agg_cluster_ir_VSS_r33.png (estimates).

4. Own checks
=============

The checks that do not read sign-off's results ran beside the cluster's
sign-off, the rest after it (section 1). Scan shift (44 chains, 55,703
flops), the reset X check, the clock tree check, the floorplan and layout
figures (tile utilization 52.0% at the clock tree, SLVT 8.1%, 13.8% and 9.2%
flat, every channel 2.028 um, the farthest SRAM reach 104.6 um), the cell
account, the tile M6 drop (0.064%, at most 1.578% in all against 2.4%) and
the IR check at 1.25 times the power (worst 1.972% at ``u_tile0`` VDD
against 3%, an estimate) pass. Flat timing fails on one path family:

.. code-block:: text

   corner mode     setup (ps)    hold (ps)
   SS     func            5.2         -7.3
   SS     shift        7460.6         -7.3
   FF     func          185.2        -48.5
   FF     shift        7639.0        -48.5
   -48.48 u_tile7/pop_report[1] -> g_spill[7].u_spill.pop_q[1] (hold, FF)
   -41.36 u_tile7/pop_report[4] -> g_spill[7].u_spill.pop_q[4] (hold, FF)
   -37.55 u_tile7/pop_report[0] -> g_spill[7].u_spill.pop_q[0] (hold, FF)

The setup miss across a tile pin and the hold misses at the ``edge_data``
and ``wb_ready`` inputs of r32 are gone, and the ``fabric_rst_n`` path passes
(the fabric register's ECO step, commit f56d9c8, ran for the first time:
5 delay cells, +11.6 ps at SS and -2.3 ps at FF against the tiles' fabric
registers). What is left are five hold paths from tile 7's ``pop_report``
registers into its spill controller, which the cluster's sign-off passes
on the tile's view. The view carries one clock-to-output arc a pin, the
latest, which in run r29 gave the SRAM write data 47 ps too much hold; that
is the likely cause here too, but this path was not traced.

5. Not run or open
==================

- The tile is signed off. The cluster is SIGNOFF OPEN: one clock pin over
  the clock slew limit (``batch_done``, 123.0 ps at TT against 60 ps) and the
  pass-through ports without buffers, each in signoff/pending with its
  figure and cause. The clock pin needs the clock tree stage again (a
  buffer at a register that the late-register rule lifts far down an upper
  net), about 2 h 30 min to the cluster's GDS; it was not run.
- Flat timing fails on the ``pop_report`` hold paths of tile 7 (section 4).
- The gap between the global route's estimate and extraction stays at about
  50 ps of setup at the cluster (-29.9 ps against -78.8 ps); the ECO round
  closes it, but its cause, mostly clock arrivals that move between the
  estimate and extraction, was measured and not fixed.
- ``make activity`` and ``make handoff`` were not run on r33, so the
  hand-off views and the integration notes stay those of the earlier runs.
- The tile's routed picture is r32's, since the tile is the same build.

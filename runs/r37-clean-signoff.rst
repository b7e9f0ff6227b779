.. ======================================================================
.. r37-clean-signoff.rst  Whole-key ranking, scan enable, peak-window power
.. ======================================================================

=====================================================================
r37: whole-key ranking, scan enable timed, power over the peak window
=====================================================================

1. Run
======

Run r37 is ``make signoff THREADS=13`` in a checkout at commit
d6c19e8, started at 00:39 once the tile had been built from an empty build
folder at 12 threads (23:18 to 00:39, ``make LEVEL=agg_tile finish`` and
``abstract``, the same recipe). Both levels therefore come from an empty
folder in this run. The pending list's working copy took the cluster's IR
rows and a shift-mode slew row before the cluster's sign-off started; no
stage reads it.
``signoff run signoff/agg_tile.toml --release`` ran on 2 threads beside the
cluster's flow.

.. code-block:: text

   agg_tile     1_synth_yosys 18 s  1_synth 13 s  2_floorplan 17 s
                3_place 181 s  4_cts 234 s  5_global_route 1187 s
                5_route 631 s  5_eco_1 875 s  5_eco_2 704 s  5_eco_3 711 s
                5_extract 25 s  5_vt_swap 58 s  6_finish 55 s  6_gds 22 s
                views 89 s; sign-off on 2 threads beside the cluster's
                flow (SIGNOFF PASS 01:25); release run on 2 threads after
                it (SIGNOFF PASS 02:14)
   agg_cluster  1_synth_yosys 53 s  1_synth 16 s  2_floorplan 22 s
                3_place 1474 s  4_cts 1217 s  5_global_route 957 s
                5_route 2322 s  5_eco_1 2914 s  5_extract 64 s
                5_vt_swap 136 s  5_slew_loads about 110 s  6_finish and
                6_gds about 240 s (9,598 s from make signoff's start)
   sign-off     cluster 2,883 s (12,481 s from make signoff's start)
   checks       beside the cluster's sign-off by hand (scan shift, reset X,
                flat timing, clock trees, figures, cell account,
                pass-through buffers), then the IR checks; make activity
                beside it too (1,458 s, passed)

2. Changes laid out
===================

**Read-ahead ranking.** The spill controller ranked its read-ahead on bits
[111:104] of each leaf's last key with ties to the lowest leaf, so two runs
that share their upper byte tied at every compare, the staging filled with
leaf 0's records and leaf 1 lived on demand reads. The compare now takes the
whole 16-bit key, and the last-key registers (768 flops in all, 384 before)
are cleared in reset, since the ranking read a leaf's key before its first
load. The bench's ``forecast`` run now ends with the shared-byte batch (144
edges a tile, 12 groups, ``W`` = 6): on the old spill controller its worst
tile gave 0.591 records a cycle and the run failed, on the new one 0.970.
The reset X check now drives batches through middle and last passes with a
fabric and a core reset in the traffic; on the old RTL's netlist
``edge_ready`` and ``wb_valid`` went unknown 196 cycles after the release.

**Scan enable.** Both levels' shift constraints leave ``scan_en`` free, so
its paths to every scan flop and clock gate are timed against the 10 ns
clocks, the flow repairs its hold, and the tile's views carry its checks.
The worst such path is the tile's at +1,734 ps of setup at SS (scan_en to a
merge lane's SE).

**Peak window.** Both sign-off configurations take power and IR from
``steady_start_ns`` to ``steady_end_ns`` of the peak run (37.488 to
128.112 ns, 96 cycles), where every tile merges. The tile's power rose from
9.40 mW over the whole run (r36) to 21.93 mW, and the cluster's from
145.6 mW to 268 mW (estimates).

**r36's misses.** The clock tree stage now buffers remote register clock
pins before its late port register rule; one pin was buffered
(``ing_data[421]``, 109.5 um from its leaf buffer) and no register lifted,
and the core port skew passes. The tile's fabric inputs keep 10 ps of hold
margin. The ECO round buffers tile inputs over 135 ps just outside the tile
before its repair; it buffered ``u_tile2/scan_in[1]`` (143.5 ps) and
``u_tile3/ing_data[110]`` (141.2 ps).

3. Tile
=======

The tile's sign-off is SIGNOFF PASS with 27 checks passed, and ``signoff run
signoff/agg_tile.toml --release`` on the same build is SIGNOFF PASS with 28.

=============================== ================== ==================
Figure                          r36                r37
=============================== ================== ==================
setup, SS                       +5.2 ps            +11.7 ps
hold, FF                        +8.9 ps            +3.2 ps (output),
                                                   +9.7 ps (inside)
shift setup, SS                 not timed          +1,734 ps (scan_en)
clock pin slew, TT              47.8 ps            40.3 ps
core port skew, SS              19.2 ps            26.9 ps
IR drop VDD, VSS                0.299%, 0.225%     0.406%, 0.396%
power at TT                     9.40 mW (whole     21.93 mW (peak
                                run)               window)
placed cells (sign-off)         32,345             32,363
=============================== ================== ==================

4. Cluster
==========

The cluster's sign-off is SIGNOFF FAIL with 26 checks passed. The clocks
group failed on its pending row for ``batch_done``'s port skew, which
nothing failed under any more, and the electrical group on one tile pin at
TT; the IR group is open on its new rows, and the pass-through ports'
``tool:`` row stays open.

=============================== ================== ==================
Figure                          r36                r37
=============================== ================== ==================
setup, SS                       +5.0 ps            +5.1 ps
hold, FF                        +1.1 ps            +4.3 ps
shift setup, SS                 not timed          +4,721 ps (scan_en
                                (scan_en)          into u_tile7)
slew pins over, SS              2 tile pins        2 tile pins
slew pins over, TT              0                  1 tile pin
clock pin slew, TT              40.8 ps            56.6 ps
core port skew, SS              48.05 ps, 1 over   20.8 ps
register clock skew, SS         108.3 ps           82.3 ps
mean register arrival, SS       538.3 ps           568.0 ps
router violations               0                  0
IR drop VDD, VSS (estimate)     1.215%, 1.163%     2.818%, 2.701%
power at TT (estimate)          145.6 mW (whole    268.3 mW (peak
                                run)               window)
placed cells (sign-off)         67,323             71,643
verdict                         FAIL               FAIL
=============================== ================== ==================

.. code-block:: text

   fail slew/func/TT: 1 pins over; worst u_tile3/ing_data[44] 0.1531 ns
        (at most 0.15)
   open slew/func/SS: 2 pins over; worst u_tile3/ing_data[44] 0.1748 ns
        (at most 0.15), u_tile7/ing_data[33] 0.1521 ns (at most 0.15)
   fail pending/port_skew/func/SS/core_clk: nothing fails under the
        pending row agg_cluster:clocks:port_skew/func/SS/core_clk
   open drop/VDD: 2.8179 % (at most 1.75), 19.7 mV at u_tile0
   open drop/VSS: 2.7007 % (at most 1.75), 18.9 mV at u_tile4
   pass setup/func/SS 0.005107 ns, hold/func/FF 0.004254 ns
   pass port_skew/func/SS/core_clk 0.020796 ns (at most 0.04715)

**Tile input pins.** The ECO round's tile pin step runs ahead of the
round's repair. Before the round the distributor's paths into the tiles'
``ing_data`` pins missed setup by up to 70.0 ps at SS, and the repair's
buffering of those paths left ``u_tile3/ing_data[44]`` (174.8 ps) and
``u_tile7/ing_data[33]`` (152.1 ps) over the views' limit, neither of which
the step had seen over 135 ps. The shift mode now propagates the same
edges, so each miss shows in both modes. The fix is to buffer the pins
after the repair, or by a scripted ECO on the routed database.

**IR drop.** Over the peak window every tile draws 21.93 mW, and the
cluster's drop lies at the tiles: 2.7 to 2.8% at the west column, 2.2 to
2.3% at the east, while the spine reads at most 2.2% at the distributor's
south rows (runs/pictures/agg_cluster_ir_VDD_r37.png and
agg_cluster_ir_VSS_r37.png). The grid was sized on the whole run's average
power. The fix is a stronger path from the M8 and M9 straps down to the
tiles' M6 pins, found from this map.

The routed picture is runs/pictures/agg_cluster_finish_r37.png.

5. Own checks
=============

The checks that do not read sign-off's results ran beside the cluster's
sign-off with the Makefile's commands, and the IR checks after it; make
signoff's own pass over the checks was stopped to save the time. Scan shift
(44 chains, 56,087 flops; the key registers add 384), the reset X check
with traffic through middle and last passes, the clock tree check and the
flat timing check pass. Flat timing's fabric input hold miss is gone:

.. code-block:: text

   corner mode     setup (ps)    hold (ps)
   SS     func            5.1         14.1
   SS     shift        4612.1         14.1
   FF     func          175.5          1.6
   FF     shift        5930.7          1.6

The IR checks fail on the peak window's power: the IR check at 1.25 times
reads 4.183% at ``u_tile0`` VDD (cluster 2.818%, tile 0.406%, M6 term
0.123%) and every tile instance is over 3%; the tile M6 check reads 3.347%
in all on VDD against 2.4% and an M6 term of 0.123% against its 0.100%
share, on the cluster's power shared over the eight tiles (33.5 mW a tile
against the tile's own 21.93 mW). ``make activity`` passed over the window
(37.488 to 128.112 ns).

6. Not run or open
==================

- The tile is signed off, and its release run passes.
- The cluster is SIGNOFF FAIL: one tile pin over the views' limit at TT
  (not on the pending list when it ran), and the port skew row that nothing
  failed under (removed). Open under pending rows: the two tile pins at SS
  and TT in both modes, the IR drop over the peak window at both rails, and
  the pass-through ports' ``tool:`` row.
- The IR checks at 1.25 times fail at every tile instance.
- ``make handoff`` was not run on r37; the hand-off of record stays r34's.
- The cluster's ``signoff run --release`` was not run: an open item fails it.
- The layout, floorplan and cell account checks ran beside the sign-off;
  their results are in the sign-off report.

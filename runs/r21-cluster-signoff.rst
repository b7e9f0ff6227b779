.. ======================================================================
.. r21-cluster-signoff.rst  Cluster detailed route, GDS and sign-off
.. ======================================================================

===================================================
r21: cluster detailed route, GDS and first sign-off
===================================================

1. Run
======

Both routes start from the global route database of run r19 (450 x 360 um,
tile views of run r17) and run 20 detailed-routing iterations with 8 threads.
The first (route A) used the route stage of commit 7cc959b without its strap
trim. The second (route B) ran the stage of commit 7cc959b in a scratch folder,
and its database was taken into the build folder with the pass-through wires
of commit 154cfad (section 3). ``make finish LEVEL=agg_cluster THREADS=8``
then streamed each to GDS, and ``signoff run signoff/agg_cluster.toml`` judged
it.

.. code-block:: text

   route A   5_route 4644 s   6_finish 191 s   6_gds 116 s
   route B   5_route 3313 s   6_finish 140 s   6_gds 88 s

2. Strap ends at the tiles' pin edge
====================================

Route A ended with 81 violations. Every one of them lay in the strip between
x = 113.40 and 113.90 um, at the east edge of the left tiles, where their
M4 and M6 pins face the spine. The report of the 12th iteration already held
84 of its 88 violations there:

.. code-block:: text

   Metal Spacing  M6  (113.771, 82.563)-(113.832, 82.592)  net:VDD net:res_data[51]
   Metal Spacing  M4  (113.640, 82.656)-(113.701, 82.680)  inst:u_tile0 net:res_data[53]
   Short          M6  (113.461,159.104)-(113.771,159.136)  net:net25152 net:g_spill[1]...

The core grid leaves an M5 VDD strap at x = 113.832 um, 0.19 um from the tile
edge, and the M6 VDD straps end on it. The strap reaches no standard cell row
(the M2 rails start at 114.642 um), but it takes the M5 tracks and the M6
line ends that the pins' wires need. The right tiles' west edge has 0.9 um of
clearance and no violation. The route stage of commit 7cc959b removes every
M5 strap and M4-M5 or M5-M6 via within 0.76 um of a tile's spine-facing edge
and cuts the M6 straps back to 114.400 um, short of the first M7 via (one M5
strap, 66 vias and 66 M6 straps at this floorplan).

======================================== =========== ===========
Detailed route                           Route A     Route B
======================================== =========== ===========
violations, 0th iteration                44,581      44,157
violations, 8th iteration                269         107
violations, 12th iteration               88          7
violations at the end (20 iterations)    81          2
======================================== =========== ===========

The two left in route B are one short between ``ing_data[370]`` and
``ing_data[405]`` at u_tile3's pin edge (113.525 to 113.771 um, y 286.3 um),
inside the tile's obstruction. The tile abstract is written with
``-bloat_occupied_layers``, so its obstructions reach the pins, and the next
tile build should write it without that option.

3. Pass-through wires
=====================

Sign-off's routing check read 8,160 rect-only notches on M5 in route A, six
at each pass-through net: the pins are 32 nm wide and the released wire
24 nm, so their union stepped where they met. The released wire now carries
a patch as wide as its pins over its whole length (commit 154cfad), and route
B's 1,360 pass-through wires were drawn again that way before finishing. The
router saw the same 32 nm shapes in both cases, since the wires are drawn at
the pins' width while it runs.

4. Sign-off
===========

``signoff run signoff/agg_cluster.toml --record -j 12`` on route B (29
minutes) ended in SIGNOFF FAIL with 23 checks passed. LVS, clocks and
electrical failed because their pending rows were written while it ran; they
are listed now. DRC passed on the 333 windows that it draws of the die's
1,665. Static IR drop passed on both rails.

.. code-block:: text

   OPEN  slack       fail setup/func/SS: -0.13292 ns, head_write[4] to
                     u_distributor.pending[1][86]/D; 686 of 21676 endpoints miss
                     fail output_setup/func/SS: -0.082375 ns, u_tile0/fbs_data[0]
                     to fbus_l_out[0]; 262 of 553 endpoints miss
                     fail hold/func/FF: -0.22959 ns, fbus_r_in[123] to
                     u_tile7/fbn_data[123]; 376 of 21676 endpoints miss
   FAIL  electrical  fail slew/func/SS: 329 pins over; worst _62313_/C1 0.5208 ns
   FAIL  clocks      fail port_skew/func/SS/core_clk: 0.049779 ns (at most 0.04715)
                     fail slew/func/TT: 160.86 ps (at most 60); 27 of 8498 pins over
   FAIL  lvs         fail shorts: 1 shorts: ing_data[370] to ing_data[405]
   OPEN  routing     fail rules/Short/M6: 2 (the same short)
   PASS  drc         3 of 3 items passed
   PASS  ir          2 of 2 items passed
   OPEN  levels      fail agg_tile: build/signoff/agg_tile/report.json says OPEN
   SIGNOFF FAIL agg_cluster (not signed off): 23 passed; failed: lvs, clocks,
   electrical; open: routing, slack, levels

Route A's sign-off was stopped in its DRC check, which had covered 70 of its
333 windows in 40 minutes on 3 cores. Its other checks matched route B's
within 6.1 ps of slack, apart from routing (8,160 rect-only notches, 81 rule
violations and 15 shorts) and LVS (4 shorts), all in the strip of section 2
or on the pass-through wires.

The table below compares the flow's report after extraction with sign-off.

======================================== ========== =========== ===========
Point                                    WNS (ps)   Hold SS     Hold FF
======================================== ========== =========== ===========
global route (r19), estimate             -108.4     -249.4      -203.2
finish, route B, extracted               -136.2     -277.2      -229.6
sign-off, route B                        -132.9     -277.2      -229.6
======================================== ========== =========== ===========

The worst setup paths fall in three groups. ``head_write`` feeds the
distributor's ``pending`` entries through about 630 ps of logic, and its
register hangs below a copy of the head clock gate, two buffers deeper than
the ungated registers: launch at 664 ps against capture at 569 ps. The reset
port ``core_rst_n`` reaches the far tiles' pins 298 ps after the port, beyond
the 425 ps outside and the tile's own 566 ps window (-116.7 ps). ``wb_ready``
misses by 89.6 ps at a copy of the collector's clock gate, whose enable is
timed at the gate's clock pin, 185 ps before the registers' mean arrival. The
pass-through outputs of tiles 0 and 4 (-82.4 ps) and the pass-through inputs'
hold (-229.6 ps at FF, -277.2 ps at SS) remain as review case L12 describes,
since the cluster has no fabric register.

The routed cluster holds 78,990 instances without fill (67,021 logic cells,
11,953 taps and 16 macros), 10,418.9 um2 of cells by sign-off's count
(10,767.4 um2 in the flow's report) and 8.0% SLVT cells. Sign-off estimates
147.4 mW at TT from the simulated workload, above the 120 to 140 mW assumed
for the grid (specification, section 9); both rest on the SRAM's typical-only
model.

5. Project checks on the routed cluster
=======================================

The project's checks ran on route B's final database and sign-off outputs.

=============================== ======= =================================================
Check                           Result  Figure
=============================== ======= =================================================
scan_shift.py                   PASS    44 chains shift through, 55,690 flops
reset_x.py                      PASS    every control output known from the second reset
                                        edge to 50 cycles after release
clock_trees.tcl                 PASS    core_clk 564.3 to 663.5 ps at SS (99.2 ps),
                                        348.5 to 419.9 ps at FF (71.4 ps); tile pins 331
                                        to 385 ps at SS (route A's database)
flat_timing.tcl                 FAIL    setup -297.2 ps at SS in func, hold -72.7 ps at SS
                                        and -59.3 ps at FF in both modes
ir_map.py                       figures VDD 1.238% at u_tile0, VSS 1.187% at u_tile4 (1.547%
                                        and 1.484% at 1.25 times the power), estimates
tile_m6_drop.py                 figures 0.064% between M7 taps; 1.72% with the measured
                                        tile (0.42%) and cluster drops, against 2.4%
layout_figures.tcl              PASS    8.0% SLVT; channels 2.028 um between rows
floorplan_figures.tcl           FAIL    tile to SRAM gap 56.1 to 56.2 um against 10 um;
                                        tile utilization 57.6% (r17)
=============================== ======= =================================================

Flat timing (the sign-off netlists and SPEF of r17 and r21) agrees with
sign-off on the core clock's setup (-132.9 ps) and differs in two places. Its
worst setup (-297.2 ps) runs from ``fabric_rst_n`` to tile 7's reset stage
through about 25 delay buffers, 17 of them at the cluster: flat timing counts
the fabric port budget from the tiles' fabric registers (301.5 ps), while the
cluster's own view, with no fabric register, counts it from the clock port,
so the cluster's hold repair padded that input. Its worst hold runs from the
tiles' ``pop_report`` registers to the spill controllers' ``pop_q``, launched
at 296.7 ps and captured at 425.7 ps at FF (-59.3 ps). The cluster's
sign-off reads the same path with 66 ps to spare: the tile's FF view gives
``rfq_pop[5]`` 274 ps after the tile's clock pin, where the flat path takes
167 ps. The views carry one arc a pin, the longest internal path, so hold at
the tile's outputs is seen by flat timing alone.
The tile's mean register latency behind its clock pin at SS is 214.8 ps on
the routed database as its views are written (no driver on the clock port)
and was 219.4 ps at its clock tree stage, the figure the cluster tree was
built to. Its registers spread over 80.3 ps at SS on the routed database
(checks/clock_trees.tcl, with the tile's port driver), against 24.6 ps at
the tree stage, so the boundary paths see the tile's spread rather than a
shifted mean. The clock tree check of the cluster was read on route A's
database; both routes share the tree. The floorplan check's 10 um bound comes from the
specification's channels between tiles, and it applies it to the tile-SRAM
gaps as well, which the 450 um outline widened.

6. Open
=======

The cluster is not signed off. Its pending rows name the open items. The next
runs should rebuild the tile with its abstract written without
``-bloat_occupied_layers`` and a wider reset window, narrow the routed tile's
register spread and balance the cluster's gated branches to the ungated ones,
hold the tile outputs to a minimum delay that covers the cluster's skew, give
the pass-through ports a register or delay cells at the cluster's edges
(review case L12), and add an ECO round at the cluster for slew and hold.
``make signoff`` was not run end to end. The recorded stage times of the tile (r17,
with two ECO rounds taken as twice r17's one) and the cluster (r19 and r21)
add up to about 4.5 hours at 8 threads, and about 5.5 hours with both
sign-off runs and the checks.

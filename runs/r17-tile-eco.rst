.. ======================================================================
.. r17-tile-eco.rst    Tile with finer straps, ECO round and sign-off
.. ======================================================================

=============================================
r17: tile with finer straps and an ECO round
=============================================

1. Run
======

``make finish LEVEL=agg_tile THREADS=8`` from synthesis at commit ae6ce3e,
then ``make abstract LEVEL=agg_tile`` and
``signoff run signoff/agg_tile.toml -j 6 --record``. The M5 pairs were 5.4 um
apart and the M6 pairs 5.6 um, reaching both core edges. Stage times, with a
cluster trial on 7 more threads during most of them:

.. code-block:: text

   3_place 191 s   4_cts 298 s   5_global_route 2493 s   5_route 1108 s
   5_eco 1497 s    6_finish 80 s   6_gds 27 s   sign-off 14 minutes

2. Results
==========

The table below follows the worst setup slack at SS through the stages.
Global-route figures rest on the router's estimate, the last two rows on
extraction.

======================================== ========== ============ ===========
Point                                    WNS (ps)   Hold FF (ps) Instances
======================================== ========== ============ ===========
clock tree stage                         +4.2       +9.8         32,079
global route, third route                -76.4      -34.8        38,031
ECO, on the route's extraction           -87.9      -32.8
ECO, after repair (global route)         -20.3      -20.4
finish, extracted                        -68.4      -18.0        37,371
sign-off                                 -68.4      -18.0
======================================== ========== ============ ===========

The clock tree stage's table (checks/clock_trees.tcl) read a spread of 24.6 ps
at SS. The global route ended without overflow (M3 at 66.7%, M6 at 20.7%), and
detailed routing after the ECO with 0 violations. The routed tile holds
5,498.5 um2 of cells on 9,551.1 um2 of core (57.6%), with 6.1% SLVT cells.

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.068359 ns, u_refill_stage.valid[5] to
                 g_leaf[1].u_leaf.head[76]/D; 234 of 11999 endpoints miss
                 fail output_setup/func/SS: -0.016477 ns, res_data[38] to spl_data[38]
                 fail hold/func/FF: -0.017992 ns, to g_leaf[4].u_leaf.second_element[54]/SI; 17 miss
   OPEN  electrical  fail slew/func/SS: 165 pins over; worst ...second_element[53]/SI 0.4826 ns
   OPEN  ir      fail drop/VDD: 0.42043 % (at most 0.4), 2.94 mV at clkbuf_2_1_0_core_clk
   FAIL  clocks  fail slew/func/TT: 63.742 ps (at most 60); 9 of 5899 pins over
   SIGNOFF FAIL agg_tile (not signed off): 22 passed; failed: clocks; open: ir, slack, electrical

3. Diagnosis
============

The finer grid took the drop from 0.98% to 0.42% on VDD, and VSS passes.
The worst VDD point is now a top-level clock buffer, not a row edge.

Every full route moves the worst paths by 50 to 80 ps: the ECO closed setup on
the extraction (395 resizes, 370 of them Vt swaps, and 556 hold buffers), and
the block, routed again, read -68.4 ps. The worst path runs from the refill
stage's valid flags through 19 levels to a leaf head, with one net of 22 fF
(113 ps) on it, and its capture flop is clocked 33 ps before its launch flop.
The slew misses are scan-in pins on long nets from the previous flop's
output, which the repair had met on the previous route. The clock pin slew
misses at TT (9 pins) are new in this route.

4. Next
=======

An ECO that keeps the untouched nets' wires (so that the worst paths stay as
extracted) is needed before more repair rounds can converge, and the refill
valid to leaf head path wants a shorter logic depth. Utilization (57.6%
against 52%) comes from hold and repair buffers.

.. ======================================================================
.. r29-cluster-reset-sram-clock.rst  Cluster on the signed-off tile
.. ======================================================================

=====================================================
r29: cluster rebuilt on the signed-off tile's views
=====================================================

1. Run
======

The cluster was built from synthesis to GDS at commit b40e024 on the views of
tile run r28, whose abstract and Liberty views were written again from its
final database. The build ran in a scratch folder at 13 threads. Commit
b40e024 changes three things against run r26.

- The core reset's second flop is copied in the RTL for the handshake gates
  of the distributor, the collector and each spill controller, and
  synthesis keeps the 11 flops apart (review case C14).
- Each SRAM clock pin hangs on its row's tile clock trunk behind delay
  buffers, rather than on a register leaf (review case T3).
- The cluster runs one ECO round before the threshold swaps.

Synthesis checks that the copies it keeps are exactly the 11 named in the
level's setup. With 12 asked in a scratch clone it stopped, as it should:

.. code-block:: text

   ERROR: Assertion failed: selection contains 11 elements instead of the
   asserted 12: w:reset w:*port_reset %u %ci1 t:$dff %i

The ECO round's reroute did not converge and was stopped (section 3). The
database of record is therefore the routed cluster with threshold swaps
alone, the flow with ``ECO=0``, run through the finish stage and a full
sign-off.

2. Results by stage
===================

The stages of r29 against those of run r26 are listed below. Setup is the
flow's worst slack at SS.

================================== ================== ==================
Stage                              r26                r29
================================== ================== ==================
placement, setup                   -2.7 ps            -1.6 ps
clock tree, setup                  -45.5 ps           -2.7 ps
global route, before its repair    -121.9 ps          -61.8 ps
global route, after its repair     -202.5 ps          -99.7 ps
hold buffers at global route       1,622              5
detailed route, violations         66                 33
routed, before swaps               not read           -132.1 ps
after threshold swaps              none run           -4.0 ps
================================== ================== ==================

The SRAMs took 11 delay buffers each on their trunk branch, which left
their write data 39.4 to 39.8 ps of hold at FF with placement parasitics.
The hold repair at global route then found 5 endpoints rather than the
1,622 of r26, so it no longer moved the spine's logic. The global route's
repair round still lost 38 ps. Its worst path after the round runs from a
distributor ``pending`` flop with a 227 ps output slew into a buffer that
drives 47.6 fF over 256 ps, so the long distributor nets are the remaining
cause there.

The swaps changed 2,869 cells to SLVT in two passes (SLVT share 8.6% to
12.7%):

.. code-block:: text

   threshold swap pass 1: 560 endpoints under 5.0 ps, 2755 cells to SLVT
   threshold swap pass 2: 16 endpoints under 5.0 ps, 114 cells to SLVT

3. ECO round
============

The round repaired on the routed database as planned. It resized 228 cells
and added 548 buffers for 719 slew misses, resized 1,763 cells for setup
(1,611 of them by threshold) and added 362 hold buffers, and the global
route after it read +70.5 ps of setup. Its detailed route at 13 threads then
stalled in the south spine:

.. code-block:: text

   violations by iteration: 51141 22309 22410 6301 3949 2783 2149 1786
                            1459 1243 858 737 522 366 290 290 296

From the 15th iteration on, each took about 8 minutes on less than two
cores, with no gain, so the run was stopped. The first route of the same
placement ended at 33 violations in the same place.

4. Sign-off
===========

The routed cluster with the swaps went through the finish stage and a full
sign-off run (``signoff run --record``, 8 jobs). It is SIGNOFF FAIL with 20
checks passed, against 20 in run r26. The main figures are listed below.

=============================== ====================== ======================
Figure                          r26                    r29
=============================== ====================== ======================
setup, SS                       -249.1 ps, 680         -4.0 ps, 1
hold, FF                        -61.0 ps, 313          -14.2 ps, 44
slew pins over, SS              378                    353
core port skew, SS              69.3 ps, 27 registers  49.9 ps, 1 register
router violations               51                     33
LVS shorts                      8                      7
DRC markers                     5                      2 (M5.S.2)
equivalence, RTL check          fail                   pass
IR drop VDD, VSS (estimate)     1.333%, 1.126%         1.296%, 1.159%
power at TT (estimate)          146.3 mW               146.3 mW
=============================== ====================== ======================

.. code-block:: text

   fail setup/func/SS: -0.004007 ns, u_distributor.g_tile[6].$30.lowest[0]
        to ing_data[719]; 1 of 21700 endpoints miss
   fail hold/func/FF: -0.014239 ns, u_distributor.head_data[385] to
        u_distributor.pending[1][2]/SI; 44 of 21700 endpoints miss
   fail port_skew/func/SS/core_clk: 0.049905 ns (at most 0.04715),
        distributor_port_reset/CLK at 0.5759, mean 0.526

The setup and hold misses are the ones the ECO round repaired before its
reroute. The one register over the port skew limit is the distributor's new
reset copy, which fans out to ``edge_ready`` and landed on a late leaf. The
clock tree stage now lifts a port register more than 35 ps late to an earlier
level of its branch. This was tried on r29's placement up to the clock tree
stage only, where it lifted 8 registers and left setup (-2.7 ps) and hold as
they were.

The router violations, LVS shorts and DRC markers all lie in the south spine
between x 205 and 250 um below y 10 um. Each 14 x 12 um box there holds about
1,200 cells under the ``edge_data`` pins, 521 and 630 of them hold buffers.
The edge stream's inputs have a minimum input delay of 0 ps from the mean
register arrival, and their ``head_data`` flops sit behind the head clock
gate's copies at 552.7 to 582.9 ps at SS against the mean of 526.0 ps. The
hold repair before routing gave each bit about five buffers, which left
``edge_data[67]`` 48.1 ps of hold to spare at FF:

.. code-block:: text

   edge_data[67] (in)          310.2
   hold37143 hold33796 hold37144 input25898 hold37145 hold33797
   head_data[67]/D             413.7   required 365.5   slack 48.1 (MET)
   head_data[67]/CLK           353.4   mean register arrival 306.8 (FF)

The late gated branch of the head registers and the hold margin together
fill the area under the pins, which has routed with violations in every run
since r25. It is the cause to remove before the ECO round can run at the
cluster.

5. Own checks
=============

``make checks`` ran on r28's tile and r29's cluster. The scan shift, reset X,
clock tree and floorplan and layout checks pass. Flat timing fails:

.. code-block:: text

   SS func max spine-tile core_clk   worst -48.1 ps
   SS func min tile-spine core_clk   worst -30.2 ps
   FF func min tile-spine core_clk   worst -38.0 ps
   -48.09 collector_port_reset -> u_tile0/u_root.u_output.u_main.g_group[0].u_gate.u_icg
   -38.03 u_tile4/res_data[102] -> g_spill[4].u_spill.u_ram.u_ram

The tiles' views do not carry the path from ``res_ready`` to their output
gate enables, and the SRAM write data that held 39.4 ps at FF on the views
with placement parasitics read -38.0 ps flat after routing. The clock tree
check shows why. The SRAM clock pins arrive at 576.0 to 587.2 ps at SS and
355.0 to 368.9 ps at FF, while the tiles' registers arrive at their pins'
302.1 to 315.2 ps plus the 203.1 ps insertion at SS and 212.7 to 234.9 ps
plus 131.1 ps at FF. The SRAMs are thus still later than the tiles'
registers, by about 70 ps at SS and 15 ps at FF. The hold slack on the
tile's views at the clock tree stage did not show this, and the difference
between the views and the flat netlist on these paths was not investigated. Review case T3
therefore stays open. Its next step is the window of the review itself,
the SRAM clock against the tiles' pin arrival plus their insertion delay at
SS and FF, in place of the hold slack on the views.

6. Not run or open
==================

- A clean ``make signoff`` of this flow was not run. r29 was built in a
  scratch folder from the copied views of r28.
- The ECO round at the cluster did not finish, so no cluster database has
  both its repairs and a clean route.
- The lift of late port registers was not run through routing. It moves
  a register's clock pin only across buffers, never above a clock gate, so
  the gated ``head_data`` flops are not lifted by it.

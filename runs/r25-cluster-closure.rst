.. ======================================================================
.. r25-cluster-closure.rst  Cluster rebuilt on the tile of run r23
.. ======================================================================

================================================
r25: cluster with registered resets on r23 views
================================================

1. Run
======

``make finish LEVEL=agg_cluster THREADS=8`` from synthesis in the build
folder, on the views of tile run r23, with the RTL of commit efa90f5 (each
reset registered once in the cluster) and the clock stage of commit abbfbba
(gates moved as a whole, driver copies on long clock nets, the fabric reset
register at the tiles' fabric register latency, balance to the latency that
the tile's views see). The clock stage was restarted once, when the tile's
view latencies were added. The ECO stage ran one round that rerouted only the
touched nets; its detailed route reached 2,032,771 violations at 20% of the
first iteration, the fault of run r16, and was stopped, so the routed database
went to the finish stage unchanged (``ECO=0``). The finish stage then ran once
more on its own, to rename 45 nets that shared their buffer's name. Then
``signoff run signoff/agg_cluster.toml --record -j 13``.

.. code-block:: text

   synth 131 s  3_place 1544 s  4_cts 1590 s  5_global_route 1529 s
   5_route 5419 s  6_finish 143 s  6_gds 81 s

2. Clock stage
==============

The clock stage printed the figures below.

.. code-block:: text

   long clock nets: 45 driver copies
   gated branches: 600 gates, 0 lifted, 96 delay buffers ahead of early gates
   register latency  534.9 ps  tile pins  339.2 ps  tile insertion  204.1 ps  gap -8.3 ps
   fabric register  373.4 ps  tile fabric registers  368.7 ps
   fabric register at FF  257.6 ps  tile fabric registers  272.5 ps

The register tree's top took five delay steps to reach the tiles' registers,
and the fabric reset register seven. At FF the fabric register arrives 14.9 ps
before the tiles' fabric registers, against 27 ps with LVT delay steps in the
scratch trial.

3. Results
==========

The full sign-off is SIGNOFF FAIL with 20 checks passed. The table below
compares it with run r21, the cluster on run r17's tile before the closure
changes.

================================ ==================== ====================
Item                             r21                  r25
================================ ==================== ====================
setup, SS                        -132.9 ps, 686 ends  -92.1 ps, 377 ends
setup, TT and FF                 not read             pass
pass-through outputs, SS         -82.4 ps             pass (+56.5 ps)
hold, FF                         -229.6 ps (fabric)   -25.9 ps, 30 ends
clock pin slew, TT               160.9 ps, 27 pins    46.3 ps, pass
port skew, core / fabric         49.8 ps / none       35.2 ps / 0 ps
slew over 320 ps, SS             329 pins             394 pins
router violations                2                    28
IR drop VDD / VSS (estimates)    1.24% / 1.19%        1.238% / 1.125%
power at TT (estimate)           147.4 mW             145.8 mW
cell area, placed cells          10,418.9 um2         10,557.4 um2, 68,304
================================ ==================== ====================

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.092125 ns, u_distributor.head_data[60]
                 to u_distributor.pending[0][87]/D; 377 of 21680 endpoints miss
                 fail hold/func/FF: -0.025892 ns, bound[16] to
                 u_decoder.bound_next[2]/SI; 30 of 21680 endpoints miss
   PASS  clocks  port_skew/func/SS/fabric_clk 0 ns, fabric_rst_n_q/CLK at
                 0.3708, mean 0.3708; slew/func/TT 46.335 ps
   PASS  ir      drop/VDD 1.2376 % (at most 1.75), drop/VSS 1.1251 %
   FAIL  equiv   macros: u_tile0/scan_in[4] differs from the synthesised netlist
   FAIL  rtl     registers: 320 of 8242 registers' next states differ from the RTL
   OPEN  routing, lvs, drc: 4 shorts and 24 rule violations in the south spine

The fabric budgets now count from the cluster's fabric reset register, which
stands at the tiles' fabric register latency, so the pass-through outputs
pass and the fabric inputs' hold passes with no delay cell on them (review
case C1). Both resets cross the cluster registered (case C2). The clock pin
slew and port skew pass (cases C6 and C7).

4. Cause of what is left
========================

Setup. The worst paths run from the distributor's head registers and the
gated ``head_write`` register into its pending entries. At the clock tree
stage the gated branches were within 15 ps of the median and none was
lifted, but after routing ``head_write[5]`` launches at 606.8 ps against the
capture register's 527.4 ps (the flow's extraction). The tile showed the same
growth of long clock nets after routing (run r22, case C4), so the cluster's
upper clock nets need the same treatment, and the clock balance should be
judged after routing, not only at the tree stage. ``wb_ready`` into the
distributor's ready logic and the collector's gate copies follows at SS.

ECO. The one-round ECO that rerouted only the touched nets met run r16's
fault again and was stopped, so no repair ran after routing: the slew misses
(long data nets), the five to thirty scan-in hold misses and the setup paths
above are what a full ECO round would take on. The flow now reroutes every
net inside its guides at both levels, and the cluster's round is off by
default until its hour fits a run.

Routing. The 28 violations lie in the south spine between x 205 and 245 um,
below y 73 um, where the 512 edge stream pins meet the distributor, the
densest logic of the cluster (runs/pictures/agg_cluster_finish_r25.png).

Equivalence. The cluster's fabric reset flop heads tile 0's fabric chain, so
``u_tile0/scan_in[4]`` is driven from it in the final netlist and from the
port in the synthesized one. The sign-off's list of inserted scan ports takes
ports only, so this pin stays listed. The RTL check left 320 registers of
spill controllers 2, 5 and 6 unproved, because synthesis named their key
registers ``$104.key`` and the check found no partner for them; the
gate-level bench passes on the same netlist.

Flat timing across both levels (``checks/flat_timing.tcl`` on the sign-off
netlists and SPEF of r23 and r25) reads setup -92.1 ps at SS, the cluster's
own worst path, and hold -65.6 ps at FF from tile 0's ``res_data`` port
registers to SRAM 0's write data: the SRAM clock arrives at 369.2 ps against
the tile register's 281.4 ps, and the SRAM needs 50 ps of hold, more than the
tile's 60 ps output hold leaves (review case T3). The cluster's sign-off does
not see it, since the tile view carries the longest arc only. The fabric reset
path of r21 (-297.2 ps) is gone.

.. code-block:: text

   SS  func  min  tile-spine  core_clk  3550  -13.0  163.4  -57.5
   FF  func  min  tile-spine  core_clk  3550  -10.5  113.9  -65.6
   FF  func  min  tile-tile   fabric_clk 816   -0.9    3.1   55.8
   FAIL  flat timing: 4 failures

The IR checks on both sign-offs pass. ``checks/ir_total.py`` reads the worst
tile instance at 1.923% at 1.25 times the power (``u_tile0``, VDD: cluster
1.238%, M6 term 0.064%, tile 0.298%) against 3%, and
``checks/tile_m6_drop.py`` 1.599% in all against 2.4%. These rest on the
SRAM's typical-only power and are estimates.

Not run: the ECO round and the hand-off views.

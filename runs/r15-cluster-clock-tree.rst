.. ======================================================================
.. r15-cluster-clock-tree.rst  Cluster clock tree trials
.. ======================================================================

=============================================
r15: cluster clock tree trials
=============================================

1. Runs
=======

The cluster's clock tree stage was run three times in a scratch build folder,
each with 7 threads, on placements made with the tile views of run r13 (before
those views carried wire parasitics). The figures are at SS from placement
estimates, per corner by checks/clock_trees.tcl where it existed.

2. Diagnosis
============

**Listed clock nets (r15a).** The earlier stage listed every gated net to
the tree builder, which then left the gated branches unbalanced. The
registers spread from 217 ps (FF) to 632 ps (SS) in OpenSTA's latency report,
which sets the fast corner's early arrival against the slow one's late one, so
that report was replaced by a table per corner. The tile pins, tapped from the
root net, arrived 199 to 345 ps late against their target. WNS was -459 ps
before repair.

**Scan enable chain.** The worst path was ``scan_en``: repair in the
placement stage had strung 70 slew buffers in one chain, 4.4 ns long against
the flow's 5 ns bound.

.. code-block:: text

   load_slew3077/Y (BUFx16f_ASAP7_75t_R)   ...  1452.2
   load_slew2963/Y (BUFx16f_ASAP7_75t_R)   ...  5410.3
   -475.0   slack (VIOLATED)

**Whole tree by the tree builder (r15b).** With every gate and flop left to
the tree builder, dedicated trunks to the tile pins, the register tree padded
until its mean equals the tile pins plus the tile's insertion delay, and a
fanout bound of 24 in the flow (scan enable then had 3,202 ps of slack), the
tile core pins arrived within 2 ps of each other. The registers still spread
from 435 to 538 ps, the free collector flops earliest, and the enables of the
large clock gates (up to 436 flops behind one gate) missed by up to 251 ps.

**Gate copies and leaf balancing (r15c).** Gates over 32 flops were copied
(87 copies) and early leaves padded (190 delay buffers in two passes).

.. code-block:: text

   clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   core_clk     SS        8498     461.0     493.9     532.4      71.4
   core_clk     FF        8498     287.2     306.9     336.2      48.9
   register latency  505.3 ps  tile pins  282.6 ps  tile insertion  219.4 ps  gap    3.3 ps
   tile fabric_clk pins  208.7 208.7 209.2 209.2 208.2 208.2 208.7 208.7 ps

After the stage's repair: WNS -51.1 ps (the ``wb_ready`` enable of the
collector's output gate, whose clock pin is 171 ps ahead of the mean), hold
-186.4 ps at FF, 9,374 hold buffers, 82,112 instances. The fabric outputs
met (+50.2 ps). The hold misses are the fabric inputs, which run from their
pins straight to the north tiles' pins.

.. code-block:: text

   fbus_l_in[100] (in)                      0.7
   u_tile3/fbn_data[100] (agg_tile)         0.7
   clock network delay (propagated)       167.6
   library hold time                       22.1
   -186.6   slack (VIOLATED)

3. Fixes
========

- Cluster clock stage rewritten as in r15c (specification, section 8).
- Scan ports get 50 ps outside the cluster in ``func``: the fabric
  chains' outputs start in the north tiles and took 756 ps to the south pins.
- The fabric input hold is a fault of the plan with no fix yet (review case
  L12) and is listed in signoff/pending.
- The ICG enable from ``wb_ready`` was not fixed here.

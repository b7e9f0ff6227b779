.. ======================================================================
.. r34-clean-signoff.rst  make signoff with the clock tree and ECO fixes
.. ======================================================================

========================================================
r34: make signoff with leaf-only clock copies
========================================================

1. Run
======

The run is ``make signoff``'s recipe at 13 threads in fresh clones, with
r33's build folder copied in, so that make reran only the stages whose
inputs had changed. The tile's stages are the same files as r33's, so the
tile was not rebuilt, and its sign-off ran again on 2 threads beside the
cluster's flow.

======== ============================================== =====================
Commit   Change                                         Where the run resumed
======== ============================================== =====================
2e13194  cluster clock tree: driver copies on leaf nets the cluster's clock
         only, a buffer halfway to a register clock     tree stage, 04:54
         pin more than 80 um from its driver            (first pass)
e5ba936  pending list for the first pass                read only by sign-off
bcb4419  cluster ECO round: register clock pins over    the cluster's ECO
         60 ps at SS behind a buffer on their own net   round, 08:00, in a
                                                        second clone
8e7d2ec  cluster ECO stage: the capturing register of   the step itself, by
         a hold miss with no data cell to slow moves    hand, 09:06
         to its slower twin
96678d3  pending list: the clock slew row removed       read only by sign-off
======== ============================================== =====================

The first pass (commit 2e13194) reached the cluster's GDS 8,135 s after its
start, and its sign-off was SIGNOFF OPEN with 27 checks passed (section 3).
The ECO round of commit bcb4419 then ran from the first pass's routed
database. Its new step named the net it creates ``output``, the name of the
round's own output stage, so the round wrote its routed database as
``_90da6f171e560000_p_odb__dbNet.odb`` and make carried on with the first
pass's 5_eco_1.odb. That file was renamed to 5_eco_1.odb, and the rest of
the ECO recipe (extraction, threshold swaps, load swaps) and the finish
stage were run by hand with the Makefile's commands; commit c49c9e7 gives
the net a name of its own. The step of commit 8e7d2ec and the finish stage
were then run the same way. The sign-off and checks followed at commit
96678d3.

.. code-block:: text

   agg_tile     unchanged from r33; sign-off 2,397 s on 2 threads
   agg_cluster  first pass: 4_cts 1447 s  5_global_route 866 s  5_route 2280 s
                5_eco_1 2912 s  5_extract 74 s  5_vt_swap 151 s
                5_slew_loads 108 s  6_finish 185 s  6_gds 111 s
                ECO rerun: 5_eco_1 2726 s  5_extract 64 s  5_vt_swap 153 s
                5_slew_loads 113 s  5_hold_flops 118 s  6_finish 214 s
                6_gds 119 s
   sign-off     SO_TIME

2. Tile
=======

The tile's sign-off is SIGNOFF PASS with 27 checks passed, with r33's
figures (setup +5.2 ps at SS, hold +8.9 ps at FF, clock pin slew 47.8 ps,
IR drop 0.299% and 0.225%, 9.40 mW): the tile is the same build.

3. Cluster
==========

SO_VERDICT

=============================== ================== ================== ==================
Figure                          r33                r34 first pass     r34
=============================== ================== ================== ==================
setup, SS                       +7.3 ps            +5.1 ps            SO_SETUP
hold, FF                        +3.7 ps            +0.18 ps           SO_HOLD
slew pins over, SS              0                  0                  SO_SLEWPINS
clock pin slew, TT              123.0 ps, 1 pin    82.4 ps, 5 pins    SO_CLKSLEW
core port skew, SS              42.5 ps            43.2 ps            SO_PORTSKEW
register clock skew, SS         124.8 ps           110.0 ps           SO_SKEW
router violations               0                  0                  SO_ROUTER
IR drop VDD, VSS (estimate)     1.215%, 1.163%     1.215%, 1.163%     SO_IR
power at TT (estimate)          145.7 mW           145.5 mW           SO_POWER
placed cells (sign-off)         66,937             66,876             SO_CELLS
=============================== ================== ================== ==================

.. code-block:: text

SO_ITEMS

**Clock copies.** In r33 the clock tree stage copied the driver of every
clock net whose loads spanned more than 45 um, upper levels included.
Three copies of ``clkbuf_3_7_0`` then hung on the level-2 net 60 to 120 um
from its buffer, which stretched that net to 247 um, and one of them clocked
tile 7's spill controller 110.6 ps after the level-2 buffer at FF. Flat
timing missed hold by 48.5 ps from tile 7's ``pop_report`` registers into
it. Copies are now made on leaf nets only (23 copies, r33 43), the clock
tree stage read -21.8 ps of setup (r33 +1.7 ps) and the global route
-22.8 ps (r33 -29.9 ps), with no overflow. At the clock tree stage the
spill controllers' ``pop_q[1]`` registers arrive from 570.6 to 616.2 ps at
SS, tile 7's at 584.2 ps (r33: 570.8 to 631.4 ps, tile 7's the latest).

**Remote clock pins.** ``batch_done``'s register hung 130 um from its
clock driver in r33 and read 123.0 ps of clock pin slew at TT. The clock
tree stage now puts a buffer halfway to any register clock pin more than
80 um from its driver (one, ``batch_done``'s, in r34).

**Lifted registers.** Without the upper-level copies, the late port register
rule lifted five more registers (``head_valid``, ``stream_closed``, the
distributor's ``ready_q`` and both ``ready_entry``) onto ``clknet_3_2_0``,
whose routed wire reaches them about 80 um from its driver. The first pass
read 73.1 to 82.4 ps of clock pin slew at TT on them. The ECO round now puts
a buffer at the centre of each group of register clock pins over 60 ps at
SS on the route's extraction (two buffers in r34, one for the five and one
for ``g_spill[4]``'s ``pair_first[5]`` at 65.5 ps). Hung from the level
above instead, the buffer loaded a BUFx2 delay cell of the leaf balancing
with 80 um of wire, and the round's global route read -163.9 ps of hold
at SS; that trial (commit ef51eaa) was stopped before its detailed route.
The worst clock pin then read 45.3 ps at TT in the flow's own session.

**Last hold miss.** After the swaps the rerun read -0.09 ps of hold at FF on
one scan hop, ``ing_data[810]``'s QN straight into ``ing_data[694]``'s SI,
whose only cell is the launching register, already RVT. The new last step
of the cluster's ECO recipe moved the capturing register to its RVT twin,
whose hold time is shorter: +2.07 ps, with setup unchanged at +5.85 ps.

The routed picture is runs/pictures/agg_cluster_finish_r34.png, and the IR
maps are runs/pictures/agg_cluster_ir_VDD_r34.png and
runs/pictures/agg_cluster_ir_VSS_r34.png (estimates).

4. Own checks
=============

CHECKS_TEXT

5. Not run or open
==================

OPEN_TEXT

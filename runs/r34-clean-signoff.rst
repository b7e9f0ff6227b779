.. ======================================================================
.. r34-clean-signoff.rst  Leaf-only clock copies, and an ECO clock pin trial
.. ======================================================================

==================================================
r34 and r35: leaf-only clock copies
==================================================

1. Runs
=======

Run r34 is ``make signoff``'s recipe at 13 threads in a fresh clone of
commit 2e13194, with r33's build folder copied in, so that make reran only
the stages whose inputs had changed. The tile's files are r33's, so the tile
was not rebuilt, and its sign-off ran again on 2 threads beside the
cluster's flow. The cluster resumed at its clock tree stage (04:54) and
reached its GDS 8,135 s after the start. Its sign-off and the checks ran at
commit e5ba936, whose pending list names the first pass's clock pins, then
``make activity`` and, at commit 0871fc7, ``make handoff``. The hand-off
wrote 26 files, and its 10 read-backs passed; its manifest found the tile
inside the cluster GDS equal to the tile GDS, the tile views equal to those
that the cluster's sign-off read, and the activity run on both netlists.

Run r35 is a trial of two more ECO steps on r34's routed database, in a
second clone with r34's build: a buffer at register clock pins over 60 ps at
SS (commit bcb4419), and a hold step for a miss with no data cell to slow
(commit 8e7d2ec). The new clock pin step named the net it creates
``output``, the name of the round's own output stage, so the round wrote its
routed database as ``_90da6f171e560000_p_odb__dbNet.odb`` and make carried
on with r34's 5_eco_1.odb. That file was renamed to 5_eco_1.odb, and the
rest of the ECO recipe, the hold step and the finish stage were run by hand
with the Makefile's commands (the name is fixed in commit c49c9e7). Its
sign-off ran at commit 96678d3. Both steps left the flow again at commit
ee32f00 (section 4).

.. code-block:: text

   agg_tile     unchanged from r33; sign-off 2,397 s on 2 threads
   agg_cluster  r34: 4_cts 1447 s  5_global_route 866 s  5_route 2280 s
                5_eco_1 2912 s  5_extract 74 s  5_vt_swap 151 s
                5_slew_loads 108 s  6_finish 185 s  6_gds 111 s
                r35: 5_eco_1 2726 s  5_extract 64 s  5_vt_swap 153 s
                5_slew_loads 113 s  5_hold_flops 118 s  6_finish 214 s
                6_gds 119 s
   sign-off     r34 cluster 2,801 s, checks 1,111 s beside it, then 1,066 s;
                r35 cluster 2,772 s, with checks and make activity beside it

2. Tile
=======

The tile's sign-off is SIGNOFF PASS with 27 checks passed, with r33's
figures (setup +5.2 ps at SS, hold +8.9 ps at FF, clock pin slew 47.8 ps,
IR drop 0.299% and 0.225%, 9.40 mW): the tile is the same build.

3. Cluster
==========

The cluster's sign-off in r34 is SIGNOFF OPEN with 27 checks passed, open on
five clock pins over the clock slew limit and on the pass-through ports'
buffers, whose pending row is now a ``tool:`` row (section 6). The trial r35
is SIGNOFF FAIL with 27 checks passed: its clock pins pass, and its port
skew fails (section 4).

=============================== ================== ================== ==================
Figure                          r33                r34                r35 (trial)
=============================== ================== ================== ==================
setup, SS                       +7.3 ps            +5.1 ps            +5.8 ps
hold, FF                        +3.7 ps            +0.2 ps            +2.1 ps
slew pins over, SS              0                  0                  0
clock pin slew, TT              123.0 ps, 1 pin    82.4 ps, 5 pins    45.3 ps
core port skew, SS              42.5 ps            43.2 ps            51.2 ps, 5 over
register clock skew, SS         124.8 ps           110.0 ps           112.8 ps
router violations               0                  0                  0
IR drop VDD, VSS (estimate)     1.215%, 1.163%     1.215%, 1.163%     1.215%, 1.163%
power at TT (estimate)          145.7 mW           145.5 mW           145.5 mW
placed cells (sign-off)         66,937             66,876             66,879
verdict                         OPEN               OPEN               FAIL
=============================== ================== ================== ==================

.. code-block:: text

   r34
   open slew/func/TT: 82.36 ps (at most 60), stream_closed$_SDFF_PP0_/CLK;
        5 of 8511 pins over
   open port_buffers: 544 ports meet logic with no buffer or pad between
   pass setup/func/SS: 0.005077 ns, u_distributor.g_tile[1].$30.lowest[17]
        to ing_data[166]
   pass hold/func/FF: 0.000182 ns, ing_data[810] to ing_data[694] (SI)
   pass port_skew/func/SS/core_clk: 0.043163 ns (at most 0.04715),
        u_distributor.head_data[154] at 0.5294, mean 0.5726
   pass drop/VDD: 1.2151 % (at most 1.75), 8.51 mV at u_tile0
   r35
   fail port_skew/func/SS/core_clk: 0.051152 ns (at most 0.04715),
        u_distributor.ready_entry[1] at 0.6233, mean 0.5722; 5 of 700 over

**Clock copies.** In r33 the clock tree stage copied the driver of every
clock net whose loads spanned more than 45 um, upper levels included.
Three copies of ``clkbuf_3_7_0`` then hung on the level-2 net 60 to 120 um
from its buffer, which stretched that net to 247 um, and one of them clocked
tile 7's spill controller 110.6 ps after the level-2 buffer at FF, about
90 ps after its neighbours. Flat timing missed hold by 48.5 ps from tile 7's
``pop_report`` registers into it. Copies are now made on leaf nets only (23
copies, r33 43). The clock tree stage read -21.8 ps of setup (r33 +1.7 ps)
and the global route -22.8 ps (r33 -29.9 ps) with no overflow. At the clock
tree stage the spill controllers' ``pop_q[1]`` registers arrive from 570.6
to 616.2 ps at SS, tile 7's at 584.2 ps (r33: 570.8 to 631.4 ps, tile 7's
the latest), and the register skew at SS after routing fell from 124.8 to
110.0 ps.

**Remote clock pins.** ``batch_done``'s register hung 130 um from its clock
driver in r33 and read 123.0 ps of clock pin slew at TT. The clock tree
stage now puts a buffer halfway to any register clock pin more than 80 um
from its driver (one, ``batch_done``'s, in r34), and that pin passes.

**Lifted registers.** Without the upper-level copies, the late port register
rule lifted five more registers (``head_valid``, ``stream_closed``, the
distributor's ``ready_q`` and both ``ready_entry``) onto ``clknet_3_2_0``,
whose routed wire reaches them about 80 um from its driver. Its driver's
output slew is 39.6 ps at TT and the far end reads 73.1 to 82.4 ps, so the
net's wire, not its driver, sets the slew.

The routed picture is runs/pictures/agg_cluster_finish_r34.png, and the IR
maps are runs/pictures/agg_cluster_ir_VDD_r34.png and
runs/pictures/agg_cluster_ir_VSS_r34.png (estimates).

4. The r35 trial
================

The ECO round put a BUFx4 at the centre of each group of register clock
pins over 60 ps at SS on the route's extraction, on their own net: one for
the five lifted registers and one for ``g_spill[4]``'s ``pair_first[5]``
(65.5 ps at SS). The worst clock pin then read 45.3 ps at TT in the flow's
own session. A first version fed the buffer from the level above, to keep
the registers' arrival; it hung 80 um of wire on a BUFx2 delay cell of the
leaf balancing ahead of the whole branch, and the round's global route read
-163.9 ps of hold at SS, so it was stopped before its detailed route
(commit ef51eaa).

After the swaps one scan hop, ``ing_data[810]``'s QN straight into
``ing_data[694]``'s SI, read -0.09 ps of hold at FF with no data cell to
slow. The hold step moved the capturing register to its RVT twin, whose
hold time is shorter: +2.07 ps, with setup unchanged at +5.85 ps.

The buffer, fed from the far end of the long wire, put the five registers
47.5 ps later at SS than in r34 (623.3 ps against a mean of 572.2 ps), so
the port skew failed at 51.2 ps against 47.15 ps. Both steps therefore left
the flow, and the flow of record is r34's. The next fix feeds such a buffer
from the level above through a strong driver, or builds the lift with its
buffer at the clock tree stage. The routed picture of the trial is
runs/pictures/agg_cluster_finish_r35.png.

5. Own checks
=============

The checks that do not read sign-off's results ran beside the cluster's
sign-off, the rest after it. Scan shift (44 chains, 55,703 flops), the reset
X check, the clock tree check, the floorplan and layout figures (tile
utilization 52.0% at the clock tree, SLVT 8.1%, 13.7% and 9.2% flat, every
channel 2.028 um, the farthest SRAM reach 104.6 um), the cell account, the
pass-through buffer check (544 ports, at most 1.49 um of wire, each tile pin
behind them on exactly one buffer), the tile M6 drop (0.064%) and the IR
check at 1.25 times the power (worst 1.972% at ``u_tile0`` VDD against 3%,
an estimate) pass. Flat timing fails:

.. code-block:: text

   corner mode     setup (ps)    hold (ps)
   SS     func          -10.0         -1.2
   SS     shift        7457.7         -1.2
   FF     func          207.2        -39.5
   FF     shift        7632.6        -39.5
   -39.47 u_tile1/pop_report[1] -> g_spill[1].u_spill.pop_q[1] (hold, FF)
   -9.97  core_rst_n_q -> u_tile7/u_core_reset.reset_stage (setup, SS)

The hold paths run from a tile's ``pop_report`` registers to its spill
controller, as in r33, now from tile 1 and 9 ps better. The cluster's
sign-off passes them on the tile's view, which carries one clock-to-output
arc a pin, the latest: 300 ps at FF for ``rfq_pop[1]``, against about 223 ps
on the earliest flat path (r33's data). The cluster's hold repair therefore
never sees these paths. The setup path runs from the core reset register,
whose clock leaf is slow (73.5 ps for its last buffer), into tile 7. In r33
the register was lifted up its branch; in r34 it was not, and flat timing
puts its clock pin at 634 ps at SS.

6. Not run or open
==================

- The tile is signed off. The cluster is SIGNOFF OPEN on the five lifted
  registers' clock pin slew and on the pass-through ports' buffers, the
  latter a ``tool:`` row with checks/pass_through_buffers.py standing in.
- Flat timing fails on the ``pop_report`` hold paths (-39.5 ps at FF) and on
  the core reset into tile 7 (-10.0 ps at SS). A fix for the first must
  give the cluster's hold repair the tile outputs' earliest arcs, for
  example by an early derate on the tile instances in the cluster's flow
  constraints; none was run.
- r35's steps were taken out; the flow of record is r34's. A clean
  ``make signoff`` of the committed flow has not been run since r33.

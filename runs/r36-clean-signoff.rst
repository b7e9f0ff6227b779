.. ======================================================================
.. r36-clean-signoff.rst  Upper-net registers, late leaves, view limits
.. ======================================================================

=====================================================================
r36: upper-net registers, late leaves, the views' limits and derate
=====================================================================

1. Runs
=======

Run r36 is ``make signoff THREADS=11`` in a fresh clone of commit c380ffd,
with the tile's build folder of r34 copied in (started 11:56). The tile's
stages were up to date by their input hashes, so make wrote the tile's views
again (the views now carry an input transition limit) and then built the
cluster from synthesis; the tile's sign-off ran on 2 threads beside the
cluster's flow. The pending list changed at commits 8f42791 (the
``tool:`` row tried again) and ad3285e (the clock pin slew row removed once
the ECO round's extraction read 40.8 ps for the worst register clock pin at
TT), which the clone took before the cluster's sign-off started; neither
touches a stage's inputs. ``make activity`` and ``make handoff
RUN_agg_tile=r36 RUN_agg_cluster=r36`` ran after the sign-off, at commit
a9e4e58. The activity run passed the bench's checks (740 s). The hand-off
stopped after 177 s at the read-back of the cluster's TT view: ``wb_ready``
into ``batch_done``'s register reads 174.5 ps of slack in the view against
188.9 ps at sign-off, 14.4 ps apart where the check allows 5 ps below
sign-off. Every other view that it read back passed, and no manifest was
written. Why the view is short there was not traced; it is the register
that misses the port window (section 4).

To show that the copied tile is what the committed flow builds, a second
fresh clone of commit 25b2fbe built the tile from an empty build folder at
13 threads (10:51 to 12:44, niced once the cluster's flow had started). Its
synthesis netlist, final netlist, LEF and the three Liberty views equal
r34's byte for byte, and so does its SPEF apart from the date line; its GDS
and database differ only in time stamps (1,440 bytes of the GDS).

.. code-block:: text

   agg_tile     views 149 s; sign-off 2,436 s on 2 threads beside the
                cluster's flow; release run about 2,600 s on 2 threads after it
   agg_cluster  1_synth 129 s  2_floorplan 42 s  3_place 2171 s
                4_cts 1746 s  5_global_route 896 s  5_route 3030 s
                5_eco_1 3159 s  5_extract 56 s  5_vt_swap 121 s
                5_slew_loads 112 s  6_finish 152 s  6_gds 108 s
                (11,872 s from the start to the GDS)
   sign-off     cluster 1,908 s (13,780 s from the start)
   checks       1,633 s after it; make signoff ended 15,413 s (4 h 17 min)
                after its start and failed, since the cluster's sign-off
                and the flat timing check failed

The placement, clock tree and global route were slower than in r34 (place
2,171 s against 1,349 s in r33) because the cluster ran at 11 threads beside
the tile's rebuild and sign-off.

2. Causes found on r34
======================

**Upper-net registers.** The clock tree stage's leaf balancing grouped
register clock pins by net and padded every net whose registers arrived
more than 15 ps before the median with delay buffers ahead of its driver.
The tree builder had hung one register, ``g_spill[4]``'s ``pair_first[5]``,
on ``clknet_3_2_0``, a level-3 net with eleven leaf buffers, so two delay
buffers went ahead of ``clkbuf_3_2_0`` and its leaves arrived 68 to 87 ps
after the median at SS. The port registers on those leaves (``head_valid``,
``stream_closed``, the distributor's ``ready_q`` and both ``ready_entry``)
were then 76 to 84 ps late, the late port register rule lifted them onto
``clknet_3_2_0`` itself, and its routed wire gave their clock pins 73.1 to
82.4 ps at TT. A net that drives clock buffers now gets delay buffers ahead
of its early registers alone (one such net in r36), and a leaf more than
20 ps late takes its driver's clock from higher up its branch, one leaf
onto a net a pass (18 leaves, all below clock gates of spill controller 4).
The late port register rule lifted none (r34: 13).

**The view's input edge.** The tile's views are written with the SDC's
drivers left out, so their input checks were found with an ideal edge. The
cluster drove tile pins with edges of up to 597 ps at SS, and a 298 ps edge
on tile 7's ``core_rst_n`` made the hold buffer behind that pin take
210.7 ps where the tile's own timing has 24.4 ps: flat timing missed setup
by 10.0 ps where the view's check had 166.1 ps to spare. Each data input of
the views now carries a 150 ps transition limit; the cluster's placement
repair met it on every tile pin.

**The view's latest arc.** The views carry one clock-to-output arc a pin,
the latest: 300 ps at FF for tile 1's ``rfq_pop[1]``, whose earliest flat
path takes about 218 ps. The cluster's constraints now count the tiles'
early arcs at 0.70 of the view. On r34's routed cluster that showed 51 hold
misses at FF, worst -41.9 ps, all into spill controller 1, against flat
timing's -39.5 ps.

3. Tile
=======

The tile's sign-off is SIGNOFF PASS with 27 checks passed, with r34's
figures (setup +5.2 ps at SS, hold +8.9 ps at FF, clock pin slew 47.8 ps,
port skew 19.2 ps, IR drop 0.299% and 0.225%, 9.40 mW): the tile is the same
build. ``signoff run signoff/agg_tile.toml --release`` on the same build, at
commit c380ffd with its own output folder, is SIGNOFF PASS with 28 checks
passed (its record check compared 31 figures with runs/signoff.csv).

4. Cluster
==========

The cluster's sign-off is SIGNOFF FAIL with 27 checks passed; the clocks and
electrical groups failed on two items that were not on the pending list when
it ran, and the pass-through ports' ``tool:`` row is open as before.

=============================== ================== ==================
Figure                          r34                r36
=============================== ================== ==================
setup, SS                       +5.1 ps            +5.0 ps
hold, SS and FF                 +9.8 ps, +0.2 ps   +9.8 ps, +1.1 ps
slew pins over, SS              0                  2 tile pins over
                                                   the views' 150 ps
clock pin slew, TT              82.4 ps, 5 pins    40.8 ps
core port skew, SS              43.2 ps            48.05 ps, 1 over
register clock skew, SS         110.0 ps           108.3 ps
mean register arrival, SS       572.6 ps           538.3 ps
router violations               0                  0
IR drop VDD, VSS (estimate)     1.215%, 1.163%     1.215%, 1.163%
power at TT (estimate)          145.5 mW           145.6 mW
placed cells (sign-off)         66,876             67,323
verdict                         OPEN               FAIL
=============================== ================== ==================

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_tile7/scan_in[2] 0.1626 ns
        (at most 0.15), u_tile3/ing_data[111] 0.1548 ns (at most 0.15)
   fail port_skew/func/SS/core_clk: 0.04805 ns (at most 0.04715),
        batch_done$_SDFF_PP0_/CLK at 0.5863, mean 0.5383;
        1 of 699 port registers over
   open port_buffers: 544 ports meet logic with no buffer or pad between
   pass setup/func/SS 0.005044 ns, hold/func/FF 0.001058 ns
   pass drop/VDD: 1.2151 % (at most 1.75), 8.51 mV at u_tile0

**Clock tree.** At the clock tree stage the early-leaf passes delayed one
upper net's registers alone, the late-leaf step moved 18 leaves (all below
spill controller 4's clock gates, by about 20 ps each), and the late port
register rule lifted no register (r34: 13). The stage read +1.2 ps of setup
at SS (r34 -21.8 ps), +11.3 ps of hold at SS and +5.6 ps at FF with the
early arc derate, and 2,084 hold buffers (r34 2,271); on its placement
estimate the registers spread from 396.5 to 593.0 ps at SS with the latest
leaf 42.9 ps after the median (r34: 87.1 ps). The global route had no
overflow and read -20.7 ps (r34 -22.8 ps). Routed, no register clock pin is
over 40.8 ps at TT.

**Tile input edges.** Before the ECO round two tile pins were over the new
limit, ``u_tile7/scan_in[2]`` at 167.7 ps and ``u_tile3/ing_data[111]`` at
154.8 ps; the round's repair left both nets and the threshold swaps found no
driver to swap, so they end at 162.6 and 154.8 ps. OpenROAD reads the same
two pins over on the final database with its SPEF at SS; each is a two-pin
net from a repair buffer (``wire39409``, ``wire38909``) to the tile pin. Why
the round's repair left them was not traced.

**Port skew.** ``batch_done``'s clock pin hangs behind the buffer that the
clock tree stage puts halfway to a clock pin more than 80 um from its driver
(review case C21). That step comes after the late port register rule, which
therefore judged the register without the buffer's delay. With the late
leaves gone the mean register arrival fell from 572.6 to 538.3 ps at SS,
and the register ends 48.05 ps after it against 47.15 ps.

The routed picture is runs/pictures/agg_cluster_finish_r36.png.

5. Own checks
=============

The checks that do not read sign-off's results ran by hand beside the
cluster's sign-off, with the Makefile's commands; ``make signoff`` ran them
all again after it. Scan shift (44 chains, 55,703 flops), the reset X check,
the clock tree check, the floorplan and layout figures (tile utilization
52.0% at the clock tree, SLVT 8.1%, 12.9% and 9.1% flat, the farthest SRAM
reach 104.6 um), the cell account and the pass-through buffer check pass.
Flat timing fails on one fabric input:

.. code-block:: text

   corner mode     setup (ps)    hold (ps)
   SS     func            2.8          9.8
   SS     shift        7412.4         21.5
   FF     func          182.7         -3.1
   FF     shift        7630.4         -3.1
   -3.14 fbus_l_in[131] -> u_tile3/fbs_data[131] (hold, FF)

The input delay counts from the fabric register nearest the mean, here tile
3's ``fbs_data[33]``, whose clock is taken at its early arrival (233.4 ps),
while the capturing register's is taken late (268.1 ps) over the same trunk
and tile tree, with no reconvergence credit between an input delay's
reference and a capture clock. The path has 41.6 ps of data cells. In r34
the same path read +1.5 ps. r34's misses, -39.5 ps of hold from tile 1's
``pop_report`` registers and -10.0 ps of setup on the core reset into tile
7, are gone: the worst setup is now +2.8 ps, from the collector's skid
register into tile 0's output gates, and the worst other hold path +0.5 ps.

6. Not run or open
==================

- The tile is signed off, and its release run passes.
- The cluster is SIGNOFF FAIL on two tile input pins over the views' limit
  (by 12.6 and 4.8 ps) and on ``batch_done``'s port skew (0.9 ps over), now
  pending rows with their causes, and open on the pass-through ports'
  ``tool:`` row. The cluster's release run was not made: an open item fails
  it.
- Flat timing misses hold by 3.1 ps at FF on ``fbus_l_in[131]``.
- ``make handoff`` on r36 stopped at the cluster's TT view read-back
  (-14.4 ps against sign-off on ``wb_ready`` into ``batch_done``); the
  hand-off of record stays r34's.
- The next fixes: buffer remote clock pins ahead of the late port register
  rule; find why the ECO round's repair leaves a tile pin over the views'
  limit, or buffer those pins by ECO; give the fabric inputs' hold the
  trunk's reconvergence in flat timing or margin in the tile.

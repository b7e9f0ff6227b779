.. ======================================================================
.. r39-reset-copies.rst  Unit reset copies, flow at a fixed thread count
.. ======================================================================

==============================================================
r39: a reset copy for each unit, the flow at 13 threads always
==============================================================

1. Run
======

Run r39 is ``make signoff`` in a clean checkout at commit 03fa950, on an
empty build folder, started at 15:57 on a tile built just before by the
Makefile's own stages at 13 threads (``make LEVEL=agg_tile THREADS=13
finish`` and its views, from 14:31). ``make signoff`` found every tile
stage's inputs unchanged and reran none of them.

.. code-block:: text

   agg_tile     1_synth 31 s  3_place 191 s  4_cts 250 s
                5_global_route 1265 s  5_route 564 s  5_eco_1 695 s
                5_eco_2 590 s  5_eco_3 645 s  5_vt_swap 70 s  6_finish 73 s
                6_gds 22 s  views 120 s; sign-off on 2 threads beside the
                cluster's flow (SIGNOFF PASS)
   agg_cluster  1_synth 89 s  2_floorplan 31 s  3_place 1525 s  4_cts 1405 s
                5_global_route 999 s  5_route 2682 s  5_eco_1 2835 s
                5_extract 80 s  5_vt_swap 146 s  5_slew_loads 105 s
                6_finish 138 s  6_gds 91 s
   sign-off     cluster 2,528 s after its GDS (10,130 s from the start),
                checks 2,565 s after that (15,223 s, 4 h 14 min in all)

2. Changes laid out
===================

**Thread count.** ``make signoff`` laid both levels out at the Makefile's
default of 4 threads, while the runs of record were made at 13. The placer
and the router give another layout at another count: ``make signoff`` at
that default missed setup at SS by 37 ps into the decoder's clock gate
copies on two other machines (that run was not repeated here). The flow now runs at ``FLOW_THREADS`` (13), which ``make signoff``
passes to each level whatever the command line says; a stage run at another
count puts the count in its input hash. The tile built here at 13 threads
on another machine than r37's came out the same as r37's tile: 32,363
placed cells, 5,105.1 um2, and the same sign-off figures (setup +11.7 ps,
hold +3.2 ps, 21.934 mW).

**Reset copies.** The one flop of the core reset pipeline that fed every
unit's registers and clock gate enables began the cluster's worst setup
path at SS from run r31 on. The second flop is now copied for each unit's
registers and clock gates (decoder, distributor, collector and each spill
controller), 21 copies in all with the handshake gates' ones; each loads
the same first flop. The functional checks on the new RTL (``signoff run
--only design,bench,coverage,mutants``) passed before the layout, with
the same two mutant survivors, 9 and 27. At the clock tree stage the
copies' worst paths had 115 ps (distributor) to 456 ps (collector) of
slack on placement parasitics, 174 ps from the decoder's copy, and the
worst paths at SS were the spill controllers' leaf pointers (+1.7 ps).

.. code-block:: text

   from decoder_reset       u_decoder.u_live_gate.u_icg_copy24/ENA    173.6 ps
   from distributor_reset   u_distributor.g_tile[3].u_edge1_gate      115.0 ps
   from collector_reset     u_collector.u_out_gate.u_icg_copy16/ENA   455.5 ps
   from g_spill[0].spill_reset  g_spill[0].u_spill.g_run[42].u_gate   163.0 ps

3. Cluster
==========

The cluster's sign-off is SIGNOFF FAIL with 28 checks passed. Setup, hold,
clocks, IR, power, routing, LVS, DRC and the functional checks pass; the
electrical group fails on two clock gates' scan enable pins over the
library's slew limit, beside the pass-through ports' ``tool:`` row.

=============================== ================== ==================
Figure                          r38                r39
=============================== ================== ==================
setup, SS                       +5.2 ps            +5.7 ps
hold, FF                        +4.5 ps            +3.5 ps
shift setup, SS                 +4,715 ps          +5,092 ps
slew pins over, SS              0 (tile pin 146.6) 2 scan enable pins
clock pin slew, TT              57.0 ps            49.3 ps
core port skew, SS              21.2 ps            35.5 ps
mean register arrival, SS       569.5 ps           541.7 ps
router violations               0                  0
IR drop VDD, VSS (estimate)     1.523%, 1.528%     1.523%, 1.528%
power at TT (estimate)          268.4 mW           268.8 mW
placed cells (sign-off)         71,654             71,437
logic cells (size check)        44,073             44,188
mutants caught                  28 of 30           28 of 30
verdict                         OPEN               FAIL
=============================== ================== ==================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 502 s
     setup/func/SS 0.005664 ns (at least 0), u_tile4/res_valid to
       u_collector.g_skid[1].u_skid.u_main_gate.u_icg_copy8/ENA
   FAIL  electrical   6 of 13 items passed, 499 s
     slew/func/SS: 2 pins over; worst
       u_distributor.g_tile[3].u_edge1_gate.u_icg_copy64/SE 0.3359 ns (at most 0.32),
       u_distributor.g_tile[3].u_edge0_gate.u_icg_copy63/SE 0.3355 ns (at most 0.32)
     port_buffers 544 ports meet logic with no buffer or pad between [open: tool: ...]
   SIGNOFF FAIL agg_cluster (not signed off): 28 passed; failed: electrical

The worst setup path no longer starts at a reset flop: at SS it runs from a
tile output into a clock gate copy of the collector's skid buffer, at
+5.7 ps. The two slew misses are on one scan enable net: a BUFx16f (SLVT)
at (126, 72) drives the SE pins of eight distributor clock gates, of which
the copies 63 and 64 stand 145 um away at (118, 216) and (118, 221), on
37.6 fF of wire. The ECO round's repair had brought the net within its
margin, and its reroute lengthened it again (5_vt_swap_before: 344.0 ps);
the swaps found no driver left to swap. The routed picture is
runs/pictures/agg_cluster_finish_r39.png.

4. Own checks
=============

``make signoff`` ran the project's checks after the cluster's sign-off
(``make -k checks``, 2,565 s). Scan shift (44 chains, 56,097 flops, ten more
than r38 with the reset copies), the reset X check, the clock tree check,
the figures, the cell account, the IR check at 1.25 times the power (worst
2.512% at ``u_tile0`` VDD against 3%, an estimate) and the tile M6 check
(2.009% in all, M6 term 0.080%) pass. Flat timing fails, with three
failures:

.. code-block:: text

   corner mode     setup (ps)    hold (ps)
   SS     func          -13.2         10.4
   SS     shift        4954.3         10.4
   FF     func          190.5         -0.8
   FF     shift        6127.0         -0.8

   setup SS  wb_ready to u_collector.g_skid[1].u_skid.u_main_gate.u_icg_copy8   -13.15 ps
   hold  FF  ing_data[77]$_DFF_P_ to u_tile0/u_ingress.skid_item[77]$_DFF_P_   -0.79 ps

The setup miss is on the clock gate copy that also ends the sign-off's
worst path (+5.7 ps from a tile output at the cluster level, which times
the tile by its views); flat timing reads the tile's netlist and
parasitics in place and counts the input from ``wb_ready``. The hold miss
is the fabric-side input into tile 0 that read +0.1 ps in r38. Neither was
analysed further in this session.

5. Not run or open
==================

- The cluster is SIGNOFF FAIL on the two scan enable pins' slew and open on
  the pass-through ports' ``tool:`` row; flat timing fails by 13.2 ps of
  setup at SS and 0.8 ps of hold at FF. ``make signoff`` at commit 03fa950
  therefore fails, now on items other than the setup miss it was run for.
- A stage that buffers such slew misses on the routed database, with only
  the new cells legalized and only their nets routed again, was written and
  run once on r39's database after the sign-off: 12 buffers, the detailed
  router at 0 violations, 0 pins over 320 ps on its own extraction and one
  over 288 ps. Its database was not finished, signed off or checked, so the
  stage has not landed.
- The tile is SIGNOFF PASS (27 checks), identical in its figures to r37.
  Its release run was not repeated.
- ``make activity`` and ``make handoff`` were not run on r39; the hand-off
  of record remains that of r37's tile and r38's cluster.
- The layout picture is that of r39's sign-off database.

.. ======================================================================
.. r40-boundary-swaps.rst  Slew buffers and boundary swaps on the routed cluster
.. ======================================================================

==================================================================
r40: slew buffers and boundary swaps on r39's routed cluster
==================================================================

1. Run
======

Run r40 is ``make signoff`` at commit bbe15ae, started at 23:00 on r39's
build folder. ``make signoff`` found every stage of the tile and of the
cluster up to the slew buffer stage unchanged and reran none of them; the
tile's finish and views had been run again by the same recipe just before
(``finish.tcl`` now reads the database that the Makefile names), and its
views came out byte for byte the same as r39's. The cluster's two new
stages run on r39's routed database:

.. code-block:: text

   agg_cluster  5_eco_buffer 1397 s (run once on r39's database at the same
                commit content, up to date here)  5_eco_boundary 155 s
                6_finish 185 s  6_gds 115 s
   sign-off     tile on 2 threads beside the cluster's flow, done at 2,747 s;
                cluster done at 5,609 s; checks done at 7,996 s

2. Changes laid out
===================

**Slew buffers** (flow/agg_cluster/slew_buffers.tcl). Each net with a load
over 288 ps (the library's 320 ps less 10%) on the ECO round's extraction
gets one BUFx12f (SLVT) midway between its driver and its far loads; only
the new cells are legalized, and only their nets lose their wires and are
routed again. Twelve nets were buffered, among them the scan enable net to
eight distributor clock gates that r39's sign-off read at 335.9 ps; the
router ended at 0 violations and the stage's own extraction showed no pin
over 320 ps and one at 288.1 ps.

.. code-block:: text

   slew net net38858: u_distributor.g_tile[3].u_edge1_gate.u_icg_copy64/SE
     335.9 ps, reach 157.4 um, 4 of 8 loads behind slew_buffer1 at (126.6, 127.1)
   slew buffers: 12
   slew buffers: 0 pins over 320 ps after, 1 more over 288.0 ps

**Boundary swaps** (flow/agg_cluster/boundary_swaps.tcl). Flat timing
counts the core port budgets from a register 64.3 ps later at SS than the
cluster's own mean (606.0 against 541.7 ps in r39), since it counts the
tiles' registers too; and the tiles' views read hold on their data pins up
to 8.2 ps better than flat timing did. The stage changes no wire: input
paths with under 80 ps of setup slack get their data cells at SLVT, and
paths into tile input pins with under 15 ps of hold slack get cells one
threshold slower, none with under 25 ps of setup slack.

.. code-block:: text

   port pass 1: 45 endpoints under 80.0 ps, worst 14.5 ps, 32 cells to SLVT
   port pass 2: 14 endpoints under 80.0 ps, worst 54.5 ps, 0 cells to SLVT
   hold pass 1: 47 tile pins under 15.0 ps, worst 7.4 ps, 14 cells one threshold slower
   hold pass 2: 35 tile pins under 15.0 ps, worst 10.2 ps, no cell left to slow
   after: worst setup 5.7 ps, worst hold 3.5 ps

Thirteen of the fourteen slowed cells are the ``ing_data`` registers that
launch into the tiles' ingress (LVT to RVT), the other an input buffer.

3. Cluster
==========

The cluster's sign-off is SIGNOFF OPEN with 28 checks passed: the only
failing item is the pass-through ports' ``tool:`` row. The electrical
group's slew items now pass at every corner in both modes.

=============================== ================== ==================
Figure                          r39                r40
=============================== ================== ==================
setup, SS                       +5.7 ps            +5.65 ps
hold, FF                        +3.5 ps            +3.5 ps
shift setup, SS                 +5,092 ps          +5,092 ps
slew pins over, SS              2 scan enable pins 0 (tile pin 120.7 ps)
clock pin slew, TT              49.3 ps            49.3 ps
core port skew, SS              35.5 ps            35.6 ps
mean register arrival, SS       541.7 ps           541.7 ps
router violations               0                  0
IR drop VDD, VSS (estimate)     1.523%, 1.528%     1.523%, 1.528%
power at TT (estimate)          268.8 mW           268.8 mW
placed cells (sign-off)         71,437             71,449
logic cells (size check)        44,188             44,188
SLVT share                      14.1%              14.1%
mutants caught                  28 of 30           28 of 30
verdict                         FAIL               OPEN
=============================== ================== ==================

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 951 s
     slew/func/SS: 0 pins over; worst u_tile7/scan_in[4] 0.1207 ns (at most 0.15)
     port_buffers: 544 ports meet logic with no buffer or pad between [open: tool: ...]
   PASS  slack        36 of 36 items passed, 956 s
   SIGNOFF OPEN agg_cluster (not signed off): 28 passed; open: electrical

The worst setup path is unchanged, from ``u_tile4/res_valid`` into the
collector skid buffer's clock gate copy 8 at SS.

4. Tile
=======

The tile's sign-off is SIGNOFF PASS with 27 checks passed, with r39's
figures: setup +11.7 ps at SS, hold +3.2 ps at FF, 5,105.1 um2, 32,363
placed cells, 21.934 mW.

5. Own checks
=============

Every one of the project's checks passes (``make -k checks`` after the
sign-off): scan shift (44 chains, 56,097 flops at the cluster; 5 chains,
5,899 flops at the tile), the reset X check, flat timing, the clock tree
check, the figures (SLVT 6.7% tile, 14.1% cluster, 8.3% flat), the cell
account, the IR check at 1.25 times the power (worst 2.512% at ``u_tile0``
VDD against 3%, an estimate), the tile M6 check (2.009% in all, M6 term
0.080%) and the pass-through buffer check.

.. code-block:: text

   corner mode     setup (ps)    hold (ps)
   SS     func            4.2         10.4
   SS     shift        4954.3         10.4
   FF     func          199.6          3.2
   FF     shift        6127.2          3.2

   setup SS  u_tile4/u_root.u_output.main_result to
             u_collector.g_skid[1].u_skid.u_main_gate.u_icg_copy8    +4.18 ps
   hold  FF  ing_data[506] to u_tile4/u_ingress.skid_item[58]        +3.25 ps

Flat setup at SS went from -13.2 to +4.2 ps and flat hold at FF from -0.8 to
+3.2 ps. The worst flat setup path now starts inside tile 4 and ends on the
clock gate copy that also ends the sign-off's worst path.

6. Not run or open
==================

- The cluster is open on the pass-through ports' ``tool:`` row only; its
  ``signoff run --release`` was not run, since that row fails it.
- The slew buffer stage's database was made in the session before this run
  by the same stage file, which ``make`` found unchanged; it was not made
  again from the ECO round here.
- Thirty-five tile input pins keep under 15 ps of hold slack in the flow
  (worst 10.2 ps), with no cell left to slow on their paths; flat timing
  passes them.
- ``make activity`` and ``make handoff`` were not run on r40; the hand-off
  of record remains that of r37's tile and r38's cluster.
- The layout picture is runs/pictures/agg_cluster_finish_r40.png, r40's
  sign-off database.

.. ======================================================================
.. release_notes.rst  Oriel-AGG release notes
.. ======================================================================

===========================
Oriel-AGG release notes
===========================

1. Release 1.0
==============

Release 1.0 is **not made**. It needs, at one commit and from a clean
checkout, ``make signoff`` and ``make handoff`` run once and ``signoff run
--release`` at both levels, with nothing open at either level. The state
of run r36 (the flow of commit c380ffd; run record
runs/r36-clean-signoff.rst) is listed below.

=================================== ========= ===================================
Step                                Run       Verdict
=================================== ========= ===================================
``make signoff``, tile              r36       SIGNOFF PASS, 27 checks passed
``make signoff``, cluster           r36       SIGNOFF FAIL, 27 checks passed
``signoff run --release``, tile     r36       SIGNOFF PASS, 28 checks passed
``signoff run --release``, cluster  not run   an open item fails it
``make handoff``                    r36       stopped at one read-back
=================================== ========= ===================================

Run r36's ``make signoff`` began on r34's tile build, whose stages were up
to date by their input hashes, so make wrote the tile's views again and
built the cluster from synthesis. A rebuild of the tile from an empty build
folder gave the same netlists, parasitics, LEF and Liberty views. ``make
handoff`` on r36 wrote and read back every view but the cluster's at TT,
whose ``wb_ready`` path into ``batch_done``'s register shows 14.4 ps less
slack than the sign-off, where the read-back allows 5 ps; the rest of that
target did not run, so no manifest was written.

2. What is signed off
=====================

``agg_tile`` is signed off at the specification's targets: setup +5.2 ps at
SS, hold +8.9 ps at FF, clock pin slew 47.8 ps at TT, port skew 19.2 ps,
routing, LVS and DRC clean, IR drop 0.299% VDD and 0.225% VSS against
0.55%, 9.40 mW at TT (run r36, also under the release bars).

3. What is open
===============

``agg_cluster`` meets setup (+5.0 ps at SS), hold (+1.1 ps at FF), clock pin
slew (40.8 ps at TT), routing, LVS, DRC and IR drop (1.215% VDD and 1.163%
VSS against 1.75%, estimates), and is open on:

- two tile input pins over the 150 ps input transition limit of the tile's
  views at SS, ``u_tile7/scan_in[2]`` at 162.6 ps and
  ``u_tile3/ing_data[111]`` at 154.8 ps, which the ECO round's repair left;
- ``batch_done``'s port skew, 48.05 ps after the mean register arrival at SS
  against 47.15 ps, because the clock tree stage buffers remote clock pins
  after its late port register rule;
- sign-off's port buffer item on the 544 pass-through ports, a ``tool:``
  row: the item stops at the tile pin, and the project's pass-through
  buffer check shows one tile buffer behind each port.

The project's flat timing check misses hold by 3.1 ps at FF on
``fbus_l_in[131]`` into tile 3, where the input delay's reference and the
capturing register share a trunk that gets no reconvergence credit. Every
other own check passes.

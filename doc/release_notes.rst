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
of run r37 (the flow of commit d6c19e8; run record
runs/r37-clean-signoff.rst) is listed below.

=================================== ========= ===================================
Step                                Run       Verdict
=================================== ========= ===================================
``make signoff``, tile              r37       SIGNOFF PASS, 27 checks passed
``make signoff``, cluster           r37       SIGNOFF FAIL, 26 checks passed
``signoff run --release``, tile     r37       SIGNOFF PASS, 28 checks passed
``signoff run --release``, cluster  not run   an open item fails it
``make activity``                   r37       passed, over the peak window
``make handoff``                    not run   the hand-off of record is r34's
=================================== ========= ===================================

Both levels of run r37 were built from an empty build folder. Power and IR
drop are taken over the peak run's steady window at both levels.

2. What is signed off
=====================

``agg_tile`` is signed off at the specification's targets: setup +11.7 ps at
SS, hold +3.2 ps at FF, scan enable timed in the shift mode, clock pin slew
40.3 ps at TT, port skew 26.9 ps, routing, LVS and DRC clean, IR drop 0.406%
VDD and 0.396% VSS against 0.55%, 21.93 mW at TT over the peak window (run
r37, also under the release bars).

3. What is open
===============

``agg_cluster`` meets setup (+5.1 ps at SS), hold (+4.3 ps at FF), clock pin
slew (56.6 ps at TT), port skew (20.8 ps), routing, LVS and DRC, and is open
on:

- two tile input pins over the 150 ps input transition limit of the tile's
  views, ``u_tile3/ing_data[44]`` at 174.8 ps and ``u_tile7/ing_data[33]``
  at 152.1 ps at SS (153.1 ps at TT), left by the ECO round's repair;
- IR drop over the peak window, 2.818% VDD and 2.701% VSS against 1.75%
  (estimates), which lies at the tiles, and the IR check at 1.25 times the
  power, 4.183% at ``u_tile0`` VDD against 3%;
- sign-off's port buffer item on the 544 pass-through ports, a ``tool:``
  row: the item stops at the tile pin, and the project's pass-through
  buffer check shows one tile buffer behind each port.

Flat timing passes (setup +5.1 ps at SS, hold +1.6 ps at FF).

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
of runs r37 to r40 is listed below; r40 (commit bbe15ae; run record
runs/r40-boundary-swaps.rst) is the latest.

=================================== ========= ===================================
Step                                Run       Verdict
=================================== ========= ===================================
``make signoff``, tile              r38       SIGNOFF PASS, 27 checks passed
``make signoff``, cluster           r38       SIGNOFF OPEN, 28 checks passed
``signoff run --release``, tile     r37       SIGNOFF PASS, 28 checks passed
``signoff run --release``, cluster  not run   the open ``tool:`` row fails it
``make activity``                   r38       passed, over the peak window
``make handoff``                    r37, r38  views read back; manifest rerun
``make signoff``, tile              r39       SIGNOFF PASS, 27 checks passed
``make signoff``, cluster           r39       SIGNOFF FAIL, 28 checks passed
``make signoff``, tile              r40       SIGNOFF PASS, 27 checks passed
``make signoff``, cluster           r40       SIGNOFF OPEN, 28 checks passed
=================================== ========= ===================================

Run r39 (commit 03fa950, run record runs/r39-reset-copies.rst) is the first
on the RTL with a reset copy for each unit and with the flow at 13 threads.
Its cluster meets setup and hold at sign-off but fails the slew item on two
scan enable pins of distributor clock gates (335.9 ps against 320 ps), and
the project's flat timing check fails (setup -13.2 ps at SS, hold -0.8 ps at
FF); the tile is unchanged from r37.

Run r40 (commit bbe15ae, run record runs/r40-boundary-swaps.rst) ran the
cluster's two new closing stages on r39's routed database: a slew buffer
stage (12 buffers, only their nets routed again) and a boundary swap stage
(threshold swaps on the input paths and on the paths into the tile pins).
Its cluster is SIGNOFF OPEN on the ``tool:`` row alone, and flat timing
passes (setup +4.2 ps at SS, hold +3.2 ps at FF).

Run r38 laid the cluster out again from its floorplan on the tile of run r37,
which no change since has touched. Power and IR drop are taken over the peak
run's steady window at both levels.

2. What is signed off
=====================

``agg_tile`` is signed off at the specification's targets: setup +11.7 ps at
SS, hold +3.2 ps at FF, scan enable timed in the shift mode, clock pin slew
40.3 ps at TT, port skew 26.9 ps, routing, LVS and DRC clean, IR drop 0.406%
VDD and 0.396% VSS against 0.55%, 21.93 mW at TT over the peak window (runs
r38 to r40, and under the release bars in run r37).

3. What is open
===============

``agg_cluster`` meets setup (+5.65 ps at SS), hold (+3.5 ps at FF), clock
pin slew (49.3 ps at TT), port skew (35.6 ps), data slew (worst tile pin
120.7 ps against 150 ps), routing, LVS and DRC, and IR drop over the peak
window (1.523% VDD and 1.528% VSS against 1.75%, estimates) in run r40. It is open on
sign-off's port buffer item on the 544 pass-through ports, a ``tool:`` row:
the item stops at the tile pin, and the project's pass-through buffer check
shows one tile buffer behind each port.

Flat timing passes (setup +4.2 ps at SS, hold +3.2 ps at FF, run r40), and so
does the IR check at 1.25 times the power (2.512% at ``u_tile0`` VDD against
3%).

.. ======================================================================
.. r16-tile-eco-trial.rst  ECO round on the first routed tile
.. ======================================================================

=============================================
r16: ECO round on the first routed tile
=============================================

1. Run
======

The ECO stage was run with 4 threads in a scratch build folder on run r13's
routed database (before fill), with the flow's own extraction.

2. Diagnosis
============

The flow's extraction read the same worst slack as sign-off's had on r13
(-105.5 ps against -103.0 ps), so the earlier finish report's +73.5 ps
came from timing without any wire parasitics: extraction alone annotates
nothing until the SPEF is read. The tile's timing views, written after
extraction in the same way, had no wire parasitics either.

Repair on the extraction closed setup with 207 resizes, 171 of them Vt swaps,
and added 1,030 hold buffers for 828 endpoints (10 ps margin).

.. code-block:: text

   final |  0 | 207 | 0 | 0 | 30 | +0.0% |   0.019 | ... | g_leaf[0].u_leaf.first_element[64]
   [INFO RSZ-0032] Inserted 1030 hold buffers.

The incremental reroute that followed kept the wires of untouched nets, and
detailed routing ended with 776,595 violations and "checkConnectivity
break" errors on nets whose pins fell outside their guides.

3. Fixes
========

- finish.tcl and abstract.tcl read the extracted SPEF before any timing.
- The ECO stage moved between route and finish: it extracts, repairs,
  legalizes only new and resized cells, then removes every wire and routes
  the block again on a fresh global route.

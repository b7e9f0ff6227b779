.. ======================================================================
.. r10-tile-wide.rst  Wider tile, clock rules and global route overflow
.. ======================================================================

=============================================
r10, r11: 113.4 um tile and its global route
=============================================

1. Runs
=======

Run r10 is ``make cts LEVEL=agg_tile`` with the tile widened to 113.40 x
88.02 um (run record r08). Run r11 is a global route of r10's database
alone, with the router's overflow passes capped, so that its congestion
report could be read.

.. code-block:: text

   r10  instances 32043   cell_area_um2 4964.5   utilization_rows 0.520
        wns_SS_ps 0.6     hold_SS_ps 24.1        hold_FF_ps 10.9

   r11  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...
        (180 nets within 3 overflow rounds each)

2. Diagnosis
============

The tree builder gives the root net of every tree a non-default rule, and
every clock gate of the tile starts a tree, so 414 nets carried double
spacing. At each failed overflow round the global router drops the rule
from one net and starts again, which is why r07 never ended.

With the rules taken off the same database, the router ended in 11 minutes
with the overflow below. It lies in one band from y = 30 to 60 um across
the whole width, where the merge tree's records run between the leaf rows
north and south of it, and it is vertical only.

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M2      157255     110288    70.1%   30
   M3      268113     212087    79.1%   5783
   M5      261863     160023    61.1%   7733
   Total   1096553    706913    64.5%   13733   (adjustments M2 0.5, M3 0.4,
                                                 M4 0.3, M5 0.25, M6 0.25)

3. Fix
======

The trees of both levels are built without non-default rules. The layer
adjustments drop to 0.35 on M2, 0.2 on M3 and M4 and 0.15 on M5 and M6,
which adds about 38% to M3 and 13% to M5 in the congested band. The
worst setup slack read on r11's global route parasitics (-257.6 ps, no
repair run) was not analysed, because the route stage repairs on those
parasitics.

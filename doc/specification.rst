.. ======================================================================
.. specification.rst  Oriel-AGG design specification
.. ======================================================================

==============================
Oriel-AGG design specification
==============================

1. Design
=========

Oriel-AGG sums weighted feature slices of source vertices into destination
vertices for a graph neural network inference accelerator. Each edge beat
carries up to 16 edges of one source column and the column's four INT8
features. The distributor steers each edge to one of eight tiles by its
destination index. A tile multiplies two edges a cycle, sorts the partial
products by destination in a merge tree of ``F`` leaves, adds the partials of
equal destinations into four 24-bit lanes and writes sorted runs into its own
256x128 spill SRAM. A FLUSH packet closes the batch. The tiles then merge their
runs back in later passes, and the last pass of each tile sends its records to
the collector, which packs two records into each writeback beat.

The design is hardened at two levels at the SS corner (0.63 V, 100 C) with a
943 ps core clock. ``agg_tile`` is placed eight times. ``agg_cluster`` holds
the tiles, eight ``fakeram_256x128`` macros and the shared logic. The ports,
formats, registers and resets are given in the Oriel-AGG interface datasheet,
and this specification does not repeat them. ``F`` is 6 and ``W`` is the
effective ``PASS_CTRL.WIDTH``.

The chosen sizes of the data path are listed below. Sections 4.6, 5.1 and 11
give their derivation.

=================================== ======= ==========================================
Parameter                           Value   Meaning
=================================== ======= ==========================================
``F``                               6       leaves of the merge tree (``LEAVES``)
``D``                               2       beat buffer entries in the distributor
``S``                               8       refill staging entries per tile
``N``                               2       output buffer entries per merge node
``RUNS``                            48      run table entries per spill controller
                                            (``8F``)
=================================== ======= ==========================================

2. Units
========

2.1 Top level
-------------

The shared logic of ``agg_cluster`` contains the units below.

======================= ================================================================
Unit                    Function
======================= ================================================================
Configuration decoder   Sorts packets by type, writes the pending register copy and
                        loads the live copy while the cluster is idle
Edge distributor        Input skid buffer, decode stage, a beat buffer of ``D`` entries
                        with a pointer per tile, and a row register next to each tile
Spill controller (x8)   Owns one SRAM, writes spilled records, refills the leaves and
                        keeps the run table, with no data registers of its own
Result collector        Grants the last passes, holds a skid buffer per grant slot,
                        packs records into writeback beats and sends the end beat
======================= ================================================================

2.2 Tile
--------

The tile contains the units below in data-flow order.

======================= ================================================================
Unit                    Function
======================= ================================================================
Ingress                 Two-entry skid buffer on ``ing_`` with ``ing_ready`` from a flop
Multiplier              Eight signed 8x8 multipliers in two pipeline stages
Pair sorter             Orders the two partials of a transfer, adds equal destinations
                        and sign-extends the lanes to 24 bits
Pair registers          One per leaf, holding a pair for the next group in pass 0
Refill staging          ``S`` shared entries for refill records ahead of their leaves
Leaf buffers            ``F`` leaves of two entries
Merge tree              ``F`` - 1 merge nodes with ``N``-entry output buffers
Root                    Sends one record a cycle to ``spl_`` or ``res_`` and drops END
Pass-through            Registers the column's 136-bit fabric bus once on ``fabric_clk``
======================= ================================================================

3. Pipelines
============

3.1 Edge path
-------------

An edge beat accepted at cycle ``n`` moves through the stages below when
nothing stalls.

===== ================================================================================
Cycle Stage
===== ================================================================================
n     input skid buffer (``edge_ready`` from a flop)
n+1   decode register, tile of each slot as eight 16-bit share masks
n+2   beat buffer entry
n+3   row register in the spine next to the tile's row
n+4   tile ingress register
===== ================================================================================

The beat buffer holds up to ``D`` decoded beats in arrival order, each with the
remaining share of every tile. A FLUSH takes an entry of its own. A beat with
no edge in any range is dropped at the decode stage and takes no entry. Each
tile has a pointer to its current beat, the oldest entry that still holds an
edge or the flush marker for that tile, so beats without a share are skipped.

Each cycle the row register of a tile takes up to two edges in stream order.
These are the lowest two remaining slots of its share in the current beat, or
the last one together with the first slot of its share in the next beat that
has one. Each edge carries the feature slice of its own beat. The row register
is sent to the tile when it holds two edges, or one edge that is directly
followed by the tile's flush marker. The flush marker is sent alone.

An edge without a partner in the buffer waits in the row register, and the
tile is then done with that beat. If it stayed in its entry instead, ``D`` - 1
later beats without an edge for that tile would fill the buffer and stop the
stream. Entries are freed in arrival order, each once every tile is done with
it, and the decode stage can write a freed entry in the next cycle. A balanced
beat is done in the cycle after it is written, so two entries already carry one
beat a cycle.

3.2 Tile pass 0
---------------

A pair that enters the tile ingress register at cycle ``t`` reaches the root at
``t+9`` at the earliest. At ``F`` = 6 the tree has five nodes in heap order.
Leaves 2 to 5 lie three levels below the root and leaves 0 and 1 two levels,
and the table follows the longer path.

===== ================================================================================
Cycle Stage
===== ================================================================================
t     ingress register
t+1   multiplier stage 1
t+2   multiplier stage 2
t+3   pair sorter
t+4   pair register of leaf ``r``
t+5   leaf buffer
t+6   merge level 1 output buffer
t+7   merge level 2 output buffer
t+8   merge level 3 output buffer
t+9   root output register (``spl_data``), SRAM write at the end of the cycle
===== ================================================================================

The spill controller holds no copy of the record. ``spl_ready`` is a flop, and
a 1 on it promises the SRAM access of the following cycle to a spill write.
When ``spl_valid`` is 1 in that cycle, ``spl_data`` drives the SRAM write data
directly from the tile's port flops and the word is written at the end of the
cycle. ``spl_ready`` is 0 for one cycle after a refill read has waited for a
write (section 4.4), and it is 0 while the next write address holds a word
that is still to be read.

The first record of a group cannot leave the root before the group's last leaf
is loaded. In the peak workload the first SRAM write comes 19 cycles after the
first beat is accepted.

3.3 Refill loop
---------------

A leaf that loses an entry at cycle ``t`` gets its replacement in the leaf
buffer at the end of ``t+6`` without contention, and it can be popped again at
``t+7``. The stages are listed below.

===== ================================================================================
Cycle Stage
===== ================================================================================
t     merge node pops the leaf
t+1   ``rfq_pop`` flop in the tile
t+2   pop register in the spill controller
t+3   arbitration and SRAM address
t+4   SRAM read, ``rfd_data`` from the SRAM output
t+5   tile refill input register
t+6   staging entry or leaf buffer
===== ================================================================================

A leaf therefore takes at most two records in seven cycles on demand alone.
``rfd_data`` is the SRAM's read data without a register. ``rfd_valid``,
``rfd_kind`` and ``rfd_leaf`` come from flops that are loaded with the read,
so they are valid in the same cycle as the data. The spill controller's
last-key register for the leaf loads the 16-bit key from the same read data.
The path from the macro through the channel to the tile's input register rests
on the macro's typical-only timing (218 ps clock to output), so the loop's
timing is an estimate until the cluster is timed with derates.

3.4 Result path
---------------

In the last pass the root output register drives ``res_data``. The collector
has two grant slots, each with a two-entry skid buffer. A granted tile holds
one slot until its end-of-pass token leaves the slot's buffer, and
``res_ready`` is 0 for every tile without a slot. A record enters the slot's
buffer at the next edge, and the writeback output register is loaded one cycle
later. The slot freed by a token can be granted to the next tile in the same
cycle, because the token is the last element a tile sends.

4. Merge algorithm
==================

4.1 Stream elements
-------------------

Every element in the leaf buffers, the node buffers and the root is a RECORD
or an END token. A RECORD holds the destination key, four lanes, the overflow
flag and a ``last`` flag. An END token holds only ``last`` = 1 and stands for a
run that is empty or has ended without a record. ``last`` marks the final
element of the current group's run at that point of the tree. A merge node
keeps one done bit per child for the group in progress. Group order follows
from ``last`` and the done bits alone, so there is no run tag that could wrap.

4.2 Merge node
--------------

A node acts once a cycle on the heads of its two child buffers. It emits only
when its output buffer had a free entry at the start of the cycle, so ready
never passes combinationally through the tree. The rules are listed below.

=============================== ================================================================
State and heads                 Action
=============================== ================================================================
neither done, one head END      pop the END and set that child's done bit, emit nothing
neither done, both heads END    pop both and emit END with ``last`` = 1
neither done, two RECORDs       pop and emit the smaller key, or pop both and emit their sum
                                when the keys are equal
one child done                  pass the other child's head through with its own ``last``
=============================== ================================================================

A popped RECORD with ``last`` = 1 sets its child's done bit. An emitted element
has ``last`` = 1 only when both children are done after the pop, and both done
bits are cleared when an element with ``last`` = 1 leaves the node. The sum of
two RECORDs adds the lanes modulo 2^24 and ORs both overflow flags with a wrap
of any lane. The root drops END tokens and sends RECORDs.

4.3 Pass 0
----------

The pair sorter turns each ingress transfer into a run of one or two RECORDs
with ``last`` on the final one. A group is ``W`` consecutive pairs, loaded
into leaves 0 to ``W`` - 1 in rotation. The pair register in front of each
leaf takes the next group's pair while the leaf still drains, so intake waits
only when both the leaf and its pair register hold older groups. Leaves from
``W`` to ``F`` - 1 receive an END for every group. Each group leaves the root
as one sorted run, and every run of pass 0 is written to the SRAM with the run
end bit on its last word.

The leaves report their pops on ``rfq_pop`` in every pass. The spill
controller counts them as refill credit only in later passes, because pass 0
loads the leaves from the pair registers.

4.4 Later passes
----------------

The spill controller keeps a run table with the start address of each run of
the input pass (``RUNS`` = ``8F`` = 48 entries) and records the start of each
output run. Pass ``p`` reads its ``R_p`` runs in groups of ``W``. Group ``g``
places runs ``gW`` to ``gW + W - 1`` in leaves 0 to ``W - 1``, and every leaf
without a run in that group, leaves ``W`` to ``F`` - 1 included, receives an
empty-run transfer (``rfd_kind`` 1). Group ``g`` of pass ``p`` becomes run
``g`` of pass ``p + 1``, so ``R_{p+1}`` = ``ceil(R_p / W)``. A pass is the last
one when ``R_p`` is at most ``W``, which includes ``R_p`` of 0 and 1. With no
runs the controller sends only the pass end.

Refills follow the credit rule of the Oriel-AGG interface datasheet, section
4.2. Each cycle the controller makes at most one refill transfer and at most
one SRAM access, chosen in the order below.

#. A demand read goes to a leaf with fewer than two entries outstanding whose
   input is not exhausted. The order among several such leaves is free, and
   the cycle model takes the oldest group first and then the smallest last
   fetched key.
#. A forecast read (``FORECAST`` = 1) goes, while the staging has room, to the
   leaf whose input is not exhausted and whose last fetched key is smallest.
#. An empty-run transfer uses no SRAM access and goes in the same cycle as a
   spill write.
#. A spill write promised by ``spl_ready`` has the SRAM in its cycle. A refill
   read that waits for it gets the next cycle, because ``spl_ready`` is then 0
   for one cycle, so the two alternate and neither starves.

The forecast compares the whole 16-bit last fetched key of each leaf, and a
tie goes to the lowest leaf. The last-key registers are cleared in reset, so
a leaf that has not been fetched since power-up ranks with a known key. A run
is exhausted once its last word has been read. After the final refill of a
pass the controller sends the pass end (``rfd_kind`` 2).

4.5 Flush and end of pass
-------------------------

A FLUSH takes a beat buffer entry, and every tile takes its flush marker from
that entry behind its own edges, including tiles with no edges. When the
marker reaches the pair register stage it closes a partly loaded group by
loading END into every leaf from the current position to ``F`` - 1. A complete
group needs no END. Once the tree, the staging and the root are empty, the
tile sends its end-of-pass token on ``spl_end`` behind its last record. A tile
that has already drained, or that had no edges, sends the token without a
record. In a later pass the tile sends the token after the pass end transfer
and the drained tree, on ``spl_end`` in a middle pass and on ``res_end`` in the
last pass (``rfd_final`` = 1). The spill controller starts the next pass when
the token arrives.

4.6 SRAM layout and batch bound
-------------------------------

The SRAM is used as a circular buffer of 256 words. Pass 0 writes from address
0 upward, and every later pass writes its output directly after its input
region. Combining only shrinks a run set, so a pass's output is never longer
than its input. With at most 128 input words, the output never reaches a word
that is still to be read. A write whose target word is unread is held, which
stalls the root and occurs only beyond the bound.

A batch is within the bound when every tile meets the two conditions below.
``E`` is the number of edges into the tile.

============================================= ============ ===================
Quantity per tile                             Limit        At ``W`` = ``F`` = 6
============================================= ============ ===================
records written by pass 0                     128          128
runs written by pass 0, ``ceil(ceil(E/2)/W)`` ``RUNS``     48
============================================= ============ ===================

The second condition limits ``E`` to ``2W`` times ``RUNS``, which is 576 at
``W`` = ``F`` = 6. A tile at that limit holds 48 groups, and the first
condition then allows about 2.7 records per group on average. With distinct
destinations within each group the first condition limits ``E`` to 128.
Behaviour beyond the bound is not specified.

The bound does not limit the edges into one destination. Up to 511 edges never
wrap a lane, and 512 edges of -128 x -128 into one destination set the overflow
flag (section 4.9). At ``W`` = ``F`` they form 256 pairs in ``ceil(256/F)``
runs of one record each, so they lie within the bound when ``RUNS`` is at
least ``256/F``. ``RUNS`` = ``8F`` meets this for every ``F`` of 6 or more,
and at ``F`` = 6 the case takes 43 of the 48 entries.

4.7 Passes and their rates
--------------------------

A batch takes pass 0 and ``max(1, ceil(log_W R_0))`` later passes. The number
of later passes at the largest ``R_0`` of 48 is listed below.

======= =========================== ==================================
``W``   later passes at R_0 = 48    runs after each middle pass
======= =========================== ==================================
6       3                           8, 2
5       3                           10, 2
4       3                           12, 3
3       4                           16, 6, 2
2       6                           24, 12, 6, 3, 2
======= =========================== ==================================

The 512-edge case of section 4.6 makes 43 runs. At ``W`` = 6, pass 1 is a
middle pass from 43 runs to 8, pass 2 a middle pass from 8 runs to 2, and pass
3 is the last. The peak workload makes 22 runs a tile, so pass 1 is a middle
pass from 22 runs to 4 and pass 2 is the last.

Pass 0 takes two edges a cycle per tile while half of the partials combine,
because the root sends one record a cycle. At ``W`` below ``F``, the END of the
leaves without a run costs merge cycles, and the peak workload takes 10.67
edges a cycle at ``W`` = 2 and about 15.6 at ``W`` = 4. A middle pass reads and writes every
record through one SRAM port and runs at 0.5 record a cycle at most. A last
pass runs at one record a cycle at most per tile, and the writeback carries two
records a cycle. The measured rates are in section 5.

4.8 Last-pass grants and writeback order
----------------------------------------

Before a last pass the spill controller asks the collector for a grant. Grants
go in tile order to the lowest two tiles (one when ``DUAL`` = 0) that have not
finished their last pass, and a tile's grant ends with its end-of-pass token.
Tiles that wait for a grant finish their middle passes meanwhile. The collector
fills each beat from the granted tiles and sends a beat with one record rather
than wait, and that record goes in slot 0. Records of one tile leave in
ascending destination order. Records of two granted tiles interleave freely,
so the writeback stream is in ascending order within each tile's range only.
A tile without records takes its turn and ends it with the token alone. The
end beat follows the end-of-pass tokens of all eight tiles.

The tiles and their spill controllers are identical, and a tile's timing
depends on its index only through the grants. Two tiles that take the same
destinations, offset by the distance between their ranges, in the same cycles
and that both hold a grant slot before either last pass begins therefore send
their records in the same cycles. While ``wb_ready`` stays 1, every beat then
carries the same record number of each.

4.9 Lane overflow
-----------------

The overflow flag of a record is the OR of a wrap at any addition that formed
it. The order of the additions depends on the arrival order and the tree, so
the reference model fixes the flag only in the two cases below, where no order
can change it. In every other case either value is accepted.

* The flag is 1 when the exact sum of some lane lies outside the 24-bit range,
  because a tree of additions without a wrap ends on the exact sum.
* The flag is 0 when, in every lane, the positive terms add up to at most
  2^23 - 1 and the negative terms to at least -2^23, because every partial sum
  lies between those two totals.

A product is at most 16,384 in magnitude, so up to 511 edges into one
destination never set the flag, and 512 edges of -128 x -128 always set it.
Both cases lie within the batch bound of section 4.6.

4.10 Configuration
------------------

A CONFIG packet writes the pending copy when it is accepted. The live registers
load the pending copy while the cluster is idle, with no batch open and the
last batch's end beat sent, so the range bounds and ``PASS_CTRL`` never change
while tiles still hold edges or runs of a batch. A CONFIG packet inside an open
batch therefore applies from the next batch. A FLUSH closes the stream until
the batch's end beat has been sent (Oriel-AGG interface datasheet, section 8).
The collector registers the end beat's transfer beside the writeback pins,
and the decoder leaves its draining state on that register, so the cluster
becomes idle in the second cycle after the transfer. This keeps ``wb_ready``,
which arrives at the north edge, off the paths across the spine to the
decoder and the distributor in the south.

5. Throughput
=============

5.1 Chosen sizes
----------------

The sizes in section 1 were chosen with the cycle model (section 12) and the
first synthesis. The peak workload holds 16 edges a cycle at every ``D`` of 2
or more, so ``D`` is set by the rate on unbalanced beats against the area of
the entries. An entry holds the beat payload and the eight share masks, and
each entry beyond the second costs about 8,500 mapped cells with its edge
selection. The rates at each ``D`` are listed below in edges a cycle. The model
columns come from ``python3 model/cycle_model.py`` with seed 1, which prints
them last, and the testbench column is the RTL on random unbalanced beats.

======= ============ ============ =================== ============
``D``   Peak steady  Random beats Random keys, pass 0 Testbench,
                                                      random beats
======= ============ ============ =================== ============
2       16.00        8.30         7.36                6.87
3       16.00        11.01        7.46                8.9
4       16.00        12.42        7.54                10.1
======= ============ ============ =================== ============

The testbench figure at ``D`` = 2 is the ``random_beats`` run on the RTL as
built, which retires an entry one cycle after its share masks empty. The
figures at ``D`` = 3 and 4 were measured on an earlier RTL round that retired
an entry in the cycle of its last take, and are higher by that too. ``D`` = 2
is kept because each further entry costs about 8,500 cells and the top level
has no room for it under the cluster's cell ceiling of 45,000. The rate on
unbalanced beats is therefore barely above that of a distributor that holds
whole beats, and the peak rate of 16 edges a cycle needs every beat to carry
two edges for each tile. Random beats are measured in the model on the
distributor alone, and random keys with the tiles in pass 0 (section 5.2).
With random keys every tile takes one edge a cycle at its root, so ``D``
changes that figure little. The testbench figure includes the tiles and is not
the same measurement as either model column.

``N`` = 2 is the smallest node depth at which a node emits every cycle with
registered occupancy. ``S`` = 8 keeps the last pass of two long runs near one
record a cycle. In the steady window the cycle model gives 1.00 records a
cycle over seeds 1 to 8, and the RTL gives 0.96 to 0.99 on the same eight key
sets at ``W`` = 2 (testbench run ``forecast``, 0.99 on the seed-1
keys). The testbench holds every tile to at least 0.95 records a cycle in
that window. The same run holds that floor on a last pass at ``W`` = 6 of two
runs of 64 records whose keys share their upper byte, where the RTL gives
0.97 in the worst tile. The other
alternatives below were run with the options of the same command, with seed
1.

====================== ============ =================== =========================
Options                Peak steady  Random keys, pass 0 Last pass of 2 runs,
                                                        steady
====================== ============ =================== =========================
(chosen sizes)         16.00        7.36                1.00
``--node-depth 1``     8.98         3.77                0.50
``--staging 4``        16.00        7.36                0.89
====================== ============ =================== =========================

The first two columns are edges a cycle and the last is records a cycle.

5.2 Rates
---------

The rates below were produced by ``python3 model/cycle_model.py`` with the
sizes of section 1, ``W`` = ``F`` = 6 and seed 1. A whole-pass figure counts
from the pass's first refill to its end-of-pass token, and a steady figure
divides the records after the 16th, up to and including the 16th-last, by the
cycles between the transfers of those two records.

=============================================================== ======= =======
Workload                                                        Whole   Steady
=============================================================== ======= =======
peak workload, steady window, edges a cycle                             16.00
peak workload, whole batch, edges a cycle                       2.05
peak workload, whole batch, ``FORECAST`` = 0, edges a cycle     1.47
peak workload, whole batch, ``DUAL`` = 0, edges a cycle         1.29
peak workload, consecutive SRAM write cycles in pass 0          126
random beats, distributor alone, edges a cycle                          8.30
random beats with random keys, pass 0, edges a cycle                    7.36
pass 0 of one tile, random keys, edges a cycle                          1.00
middle pass, 42 runs of 3, ``FORECAST`` = 1, records a cycle    0.50
middle pass, 42 runs of 3, ``FORECAST`` = 0, records a cycle    0.48
middle pass, 21 runs of 6, ``FORECAST`` = 1, records a cycle    0.50
middle pass, 21 runs of 6, ``FORECAST`` = 0, records a cycle    0.48
last pass, 6 runs of 21, ``FORECAST`` = 1, records a cycle      0.86    1.00
last pass, 6 runs of 21, ``FORECAST`` = 0, records a cycle      0.67    0.71
last pass, 2 runs of 64, ``FORECAST`` = 1, records a cycle      0.88    1.00
last pass, 2 runs of 64, ``FORECAST`` = 0, records a cycle      0.34    0.35
=============================================================== ======= =======

The peak workload is one batch at the record bound. Each of its 128 beats
carries two edges of one destination for every tile in random slots, the
destinations of a tile are distinct, and a FLUSH follows. Every tile writes
its SRAM in 126 consecutive cycles of pass 0. Its last group holds only two
pairs and is closed by the flush, so the last two records follow after one
idle cycle. Each tile then runs one middle pass (22 runs to 4) and its last
pass. Random beats carry 16 edges with the tile of each drawn uniformly from
the eight default ranges. The distributor alone is measured with tiles that
take a transfer every cycle, and random keys make pass 0 root-bound at one
edge a cycle per tile. Both random figures are taken from beat 16 to the
16th-last beat of the stream by the rule of section 5.3.

The whole-batch figure is set by the later passes. In the peak batch the last
passes of the eight tiles take four turns of about 148 cycles behind one middle
pass of 256 cycles, and the end beat leaves 1,001 cycles after the first beat.

5.3 Steady window
-----------------

``FIGURE edges_per_cycle`` is taken on the 128 edge beats of the peak
workload, counted from 0. It divides the edges of beats 17 to 112 by the
difference between the core cycles in which beats 16 and 112 were accepted.
Beat 16 only opens the window, so its edges are not counted, while the edges
of beat 112 and the cycle in which it is accepted are. At one beat a cycle the
window holds 96 beats of 16 edges in 96 cycles.

``FIGURE batch_edges_per_cycle`` divides the 2,048 edges of the batch by the
difference between the core cycle of its end beat's transfer and the core
cycle in which its first beat was accepted.

6. Reset
========

The Oriel-AGG interface datasheet, section 2, gives what each reset clears and
its minimum length. Each reset pin is registered once in the cluster, next to
the pin and on its own clock (``core_rst_n_q`` on ``core_clk``,
``fabric_rst_n_q`` on ``fabric_clk``), so that no reset path crosses the
cluster unregistered. That register drives the reset pins of all eight tiles
through a buffer tree without flops, and the core one also drives the
cluster's own pipeline. Each level then registers its reset in its own
two-flop pipeline, so the top level and all eight tiles assert their
pipelined reset on the same edge and release it on the same edge. Every valid
and ready output is ANDed with the inverted pipelined reset. At the top level
the pipeline's second flop is copied, each copy loaded from the same first
flop: one for the registers and clock gates of each unit (``decoder_reset``,
``distributor_reset``, ``collector_reset``, ``g_spill[t].spill_reset``) and one
for the handshake outputs of the distributor, the collector and each spill
controller (``distributor_port_reset``, ``collector_port_reset``,
``g_spill[t].port_reset``). No copy's buffer tree then spans the cluster. A
single flop for every unit would be timed to its farthest loads through the
deepest tree of the cluster, and a clock gate's enable has less than a cycle,
since the gate's clock pin comes earlier than its flops'. The copies hold the same value in every cycle, and synthesis keeps them
apart (``synth(keep_registers)``). Every clock gate is forced open while its
reset is asserted, so a flop behind a closed gate is cleared on the edge after
the pipelined reset asserts. Data flops guarded by a valid bit have no reset,
and every valid, state and counter flop has one, as have the spill
controllers' last-key registers, which the read-ahead ranking reads whether or
not they have been loaded.

A pin that is low at one rising edge is enough for the logic. The cluster's
reset register takes it on that edge, the pipelined reset asserts on the
third edge and clears the state on the fourth,
including the flops behind gates, whose clock gates open in the low phase
before it. The minimum of 16 cycles in the interface datasheet therefore leaves
a margin of 15 cycles. A core reset alone discards any batch in progress and
leaves the pass-through running. A fabric reset alone clears the pass-through
registers and leaves the aggregation running. The SRAMs are not cleared.

7. Floorplan
============

7.1 Outline and placement
-------------------------

The cluster is 450 x 360 um, five by four periods of the 90 um VDD and VSS
bump pattern (bumps at a 45 um pitch), so every cluster of the chip sees the
bumps in the same place. The tiles stand in
two columns of four at a row pitch of 90 um, two bump periods. The placement is
listed below. Tile ``t`` sits in row ``t mod 4`` (row 0 south). The y origins
lie on the 0.192 um grid common to the M4 and M6 tracks, so the channel between
rows is 2.028 um.

The spine's logic is placed at a target density of 0.45. At 0.55 the
distributor's block filled up to 66% of its 10 um bins, and the detailed router
took its nets round the block: 7% of the cluster's nets over 3 fF came out of extraction
with more than 1.5 times the wire RC of the global route's estimate, most of
them in that block, and the ECO round's reroute stopped there with 57
violations (run r32).

========== ======== =========== ============================ ===========
Tiles      Column   x origin    y origins (rows 0 to 3)      Orientation
========== ======== =========== ============================ ===========
0 to 3     left     0.240       0.960, 91.008, 181.056,      MY
                                271.104
4 to 7     right    336.432     0.960, 91.008, 181.056,      R0
                                271.104
========== ======== =========== ============================ ===========

7.2 Tile outline
----------------

The tile outline is 113.40 x 88.02 um, with the core 1.08 um inside the die.
The flop count at ``F`` = 6 was estimated as below before the first synthesis,
which gave 5,899 flops.

=============================== ======== ======== ========
Group                           Entries  Bits     Flops
=============================== ======== ======== ========
leaf buffers                    12       116      1,392
node output buffers             10       116      1,160
pair registers                  6        172      1,032
refill staging                  8        119      952
ingress, multiplier, sorter                       860
port registers                                    370
control                                           100
pass-through                    1        136      136
total                                             6,002
=============================== ======== ======== ========

The row pitch of 90 um allows a height of 88.02 um, so the tile grows in
width only. The 97.20 um tile of run r08 held 4,920 um2 of cells at its clock
tree (60.3%), and its global route did not converge. A 52% tile needs about
9,460 um2 of core, 110.2 um wide at that height, and the die is 113.40 um
wide. The tile holds 4,965 um2 of cells at its clock tree in that outline
(52.0%, run r10). Two such tiles left a 132.8 um spine in a 360 um cluster,
the next multiple of the bump period above 270 um (design review, case L9).
That spine did not route (case L13), and the cluster is one bump period
wider, with a 222.8 um spine.

The tile's aspect ratio of 1.29 departs from the near-square tile of the
requirements, because four rows in a 360 um height cap the tile at 88.02 um.
A near-square outline was tried before closure (run r24): a 96.552 x
103.41 um tile in four rows 112.32 um apart in a 360 x 450 um cluster. Its
global route had no overflow, but it placed at -50.9 ps against -2.3 ps and
reached -123.5 ps against -42.1 ps after the clock tree, since the writeback
ready input crosses a cluster 90 um taller to the distributor (review cases
T1 and T2). The tile keeps its aspect ratio of 1.29 until that crossing gets
a register stage.

7.3 Spine
---------

The spine runs between x = 113.640 and 336.432 um and is 222.8 um wide. From
west to east it holds the left spill controllers, the left SRAMs (R0, pins
west), the shared logic, the right SRAMs (MY, pins east) and the right spill
controllers. Each SRAM stands in its own tile's row, centred on the tile, with
a 2 um halo, so that the refill loop stays short. The distributor and the
configuration decoder sit in the south half of the shared logic, the collector
in the north half, and the clock trunks in the centre. The row registers of
the distributor sit at each tile's row.

7.4 Pins
--------

The cluster pins sit on the edges that the Oriel-AGG interface datasheet,
section 3, names. The edge stream, ``core_clk``, ``core_rst_n`` and the scan
pins are placed across the spine's south edge on M5. The writeback,
``fabric_clk`` and ``fabric_rst_n`` are placed across the spine's north edge,
also on M5.
``fbus_l_in`` and ``fbus_r_in`` sit on the north edge above their tile
column, and ``fbus_l_out`` and ``fbus_r_out`` on the south edge below it, each
bit at the x of its tile pins.

The tile's core ports sit on its spine edge (west in R0) on M4 and M6, with
records crossing the tile east to west on M6. ``fbn_data`` and ``fbs_data``
sit on the north and south edges on M5, bit ``k`` at the same x on both, so a
column connects with straight wires across the channels. The cluster flow
draws these wires itself ahead of detailed routing, since the router found no
access point on those pins under the full-area obstructions of the tile
abstract of run r17.
The tile's scan and reset pins sit on its spine edge between the ingress and
clock pins.

7.5 Routing layers
------------------

The tile routes on M1 to M6 and the top level on M1 to M7. The SRAMs block
M1 to M4, so the top level crosses them on M5 to M7, and the ingress and
result buses of every tile cross its SRAM column on M6 alone. The channels
between tiles are at most 10 um wide.

7.6 SRAM reach
--------------

The refill read leaves each SRAM without a register (section 3.3), so the
SRAM is held to a reach from its tile rather than to the width of the
channels between tiles. ``rfd_data`` must reach the tile pin within the
566 ps that the tile's constraints leave outside the tile (section 10). That
time is shared out as listed below.

=================================================== =========
Share of the 566 ps outside the tile                Delay
=================================================== =========
SRAM clock to ``rd_out`` (218 ps typical, times     239.8 ps
the 1.10 late SRAM derate)
SRAM clock later than the tile's registers          100.0 ps
Wire from ``rd_out`` to ``rfd_data``                226.2 ps
=================================================== =========

The tile drives the SRAM's write data straight from its port flops, and at
FF the data change about 45 ps after the tile's registers, inside the SRAM's
50 ps hold time. With the SRAM clock pins on register leaves the write data
missed hold by 47 ps at FF (run r26). Each SRAM clock pin is therefore taken
from its own row's tile clock trunk through delay buffers (section 8). Run
r29 set their number by the write data's hold slack on the tile's view. A view
carries one clock-to-output arc a pin, the latest, so it read the hold about
47 ps too good: the SRAM clocks arrived about 70 ps after the tile's registers
at SS and FF, and the write data missed hold by 38 ps at FF in flat timing.
The delay buffers are therefore set against the tile's registers, the tile
pin's arrival plus the mean register latency behind the pin that the tile's
view of the corner gives, and the SRAM clock stays at least 20 ps ahead of
them at SS and FF (design review T3). The 100 ps share above is thus kept as
an allowance that the clock does not use. A point-to-point buffered route took at most 1.01 ps/um at SS in run
r21, from the driving pin to the receiving pin, on the worst setup path to
each endpoint (143 routes of 171 to 405 um, median 0.56 ps/um). The wire's
226.2 ps therefore allow 224 um, measured as the Manhattan distance from
each ``rd_out`` pin to the ``rfd_data`` pin that it drives.

The distance is taken pin to pin because the pins are spread along the
facing edges of the SRAM and the tile. In run r21 they lie 86.8 to 104.6 um
apart, while the macro edges are 56.1 to 56.2 um apart. The ``rfd_data``
wires there are unbuffered and took 11.4 to 60.1 ps (0.13 to 0.69 ps/um),
set by their routed detours rather than by the distance, and the worst
``rfd_data`` setup slack was 261.8 ps at SS. The reach rests on the SRAM's
typical-only model and is an estimate. The floorplan figures check traces
every ``rfd_data`` pin of each tile to its SRAM on the cluster database and
fails above 224 um.

8. Clocking
===========

``core_clk`` enters the spine's south edge. The tree builder builds the
register tree from that pin, the gated branches included. A clock gate with
more than 32 flops is copied, each copy driving a group of nearby flops, so
that a gate's clock pin is not much earlier than its flops. A leaf net whose
loads span more than 45 um gets copies of its driver on the same input net,
one per 40 um of span, so that no leaf follows a column of flops along a tile
edge. Nets above the leaves keep the tree builder's buffers, because copies of
an upper buffer lengthen the net that feeds them. In run r33 that net spanned
247 um, and tile 7's spill controller was clocked about 90 ps after its
neighbours at FF. Each clock gate is then moved as a whole by the mean arrival of its
flops against the median of all flops at SS. A gate more than 15 ps late takes
its clock from higher up its branch, and a gate more than 15 ps early gets
delay buffers ahead of its clock pin, so that its enable check is not made
against an early clock. A register on a port path more than 35 ps after the mean
at SS takes its clock from higher up its branch in the same way, so that
the port budgets, which count from the mean, hold for it. Both moves pass
only buffers, never a clock gate. Free leaf nets whose flops arrive more than 15 ps
before the median get delay buffers ahead of their driver. A leaf whose flops
arrive more than 20 ps after the median on average then takes its driver's
clock from higher up its branch, or, where the driver hangs directly below a
clock gate, moves its gate, in two passes. The leaf's own driver still drives
its flops, so their clock pins keep its slew. Without this step leaves under
one level-3 buffer arrived 68 to 87 ps after the median at SS (run r34's
clock tree stage); they set the register spread of 110.0 ps at sign-off,
and spill controller 1's late leaves let tile 1's ``pop_report`` paths miss
hold in flat timing. A register whose
clock pin lies more than 80 um from its driver gets a buffer halfway between
them. In run r33, ``batch_done``'s register hung 130 um from an upper-level
buffer and read 123.0 ps of clock pin slew at TT. The SRAM clock pins
are left off the tree while it is built. Each then hangs on its own row's net
of the tile trunk described below, behind as many delay buffers as bring it
up to its tile's registers while leaving it at least 20 ps ahead of them at SS
and FF with placement parasitics (section 7.6). The addresses from the spill
controller lose the time that it is ahead from their cycle.

The tile clock pins have a trunk of their own. A buffer at the pin feeds one
at the spine centre, which splits into a north branch for rows 2 and 3 and a
south branch for rows 0 and 1, and one buffer a row at the spine centre feeds
that row's two tile pins. Every trunk wire longer than 60 um is split by
evenly spaced repeaters of the trunk's buffer, 12 on each trunk, so that no
wire's delay depends much on the layers that the router gives it. Without
them the tile pins arrived 346 ps after the port at the clock tree stage and
430 to 472 ps after it at global route, where the 178 um wire from the port
buffer had gone to M3 to M5 (run r31). The tile's flops sit behind its own tree, so the top
of the register tree gets delay buffers until the mean register latency at SS
equals the tile pins' arrival plus the tile's insertion delay (its mean
register latency at SS, within 12 ps, half a delay step). Spine flops that talk to a tile then see
little skew. Flat timing across both levels confirms the boundary at every
corner.

The rows stop at each SRAM's halo, so the M1 and M2 rails beside an SRAM reach
an M5 strap from one side only. Two large clock buffers at those rail ends
beside the right SRAM column read 13.3 mV of VSS drop against 3.5 mV 4 um
further out (run r32), so every buffer, inverter and gate of either clock
network within 5 um of an SRAM's side, halo included, is moved that far out
before legalization.

``fabric_clk`` enters the spine's north edge and reaches the eight fabric
clock pins over a trunk of the same shape, built of SLVT buffers, so the pins
arrive within a few picoseconds of each other. The fabric port budgets split
register-to-register paths across an abutment with a neighbor cluster, so
they count from the tiles' fabric registers (section 10). The cluster's only
fabric register is the fabric reset register (section 6). Its clock pin hangs
on the north row's trunk net with delay buffers until it arrives at the mean
latency of the tiles' fabric registers at SS (the tile pins' arrival plus the
tile's mean fabric latency), and the clock tree stage reports the same
comparison at FF. Routed, that chain left the register 72.7 ps late at SS and
34.9 ps late at FF (run r31), so the ECO round sets its length again on the
extracted parasitics, to the one whose worst error over SS and FF is least,
before it repairs. Sign-off counts the fabric budgets from that register, so
they count from the same point as the tiles' registers.

Inside the tile, the tree builder drives the leaf buffers and gates from four
H-tree buffers with 11 to 16 loads each over a 70 to 80 um box. Routed, these
nets ran 108 to 195 um, mostly on M4 and M5, and the registers spread over
64.1 ps at SS against 26.6 ps at the clock tree stage (run r22). Every tile
clock net above the leaves whose loads span more than 40 um therefore gets a
level of buffers, one per group of at most four nearby loads. The tree
builder's 40 um cluster diameter does not hold behind a clock gate, and a
pair stage's gated leaf drove nine flops over 81 um with 61.8 ps of clock pin
slew at TT (run r31). As at the cluster, a leaf net whose loads span more than
45 um gets copies of its driver on the same input net, one for each 40 um of
span.

9. Power grid and IR drop
=========================

The bumps are 45 um apart in a checkerboard. Bump (``i``, ``j``) is centred at
(22.5 + 45 ``i``, 22.5 + 45 ``j``) um from the cluster's lower-left corner and
is on VDD where ``i`` + ``j`` is even, which gives 40 VDD and 40 VSS bumps
over the 450 x 360 um cluster.
M8 and M9 carry only the grid. Their straps are 1.8 um wide in VDD and VSS
pairs, 1 um apart within a pair, with eight pairs in each 45 um bump pitch
(5.625 um). One pair is centred on each bump column (M9) and each bump row
(M8), so every 16 um bump lands on three straps of its own net. The width and
spacing are the deck's bounds for M8 and M9 (2 um at most, and 1 um between
wide straps). The bump's current spreads over these two layers, whose sheet
sets most of the cluster's drop. With 1.6 um pairs at a quarter of the bump
pitch, run r37 read 2.82% on VDD at the tiles over the peak window, and
with this grid run r38 read 1.52% (estimates). The platform gives M8 and M9
no resistance, so the flow sets it from the extraction rules.

M7 straps join the M8 grid to the tile M6 pins and to the spine's M6 straps.
The straps of each net are 9 um apart over the tiles, which keeps the tile's
M6 drop between two taps within its share below. The tile grid has M1 and M2
rails and M5 and M6 strap pairs, with its pins on the M6 straps. The M5 pairs
are 5.4 um apart. The M6 pairs are 5.6 um apart, from 0.6 um inside the
core's bottom edge to 0.6 um inside its top edge, so that no row is fed from
one side only. The SRAMs join the spine grid through a macro grid on M4 and
M5. The spine grid keeps no M5 strap within 0.76 um of a tile's spine edge,
where the tile's M4 and M6 pins are reached, and its M6 straps stop at that
distance. The grid script removes them there once pdngen has built the
grid. The strips between the die edge and the outer tile edges carry no
spine M6 strap, so the tiles join the grid only through their M6 pins.

9.1 Drop budget
---------------

The limit of 3% per rail at 1.25 times the peak power is 2.4% at the simulated
power, since a static drop is proportional to the current. The simulated power
of both levels is taken over the steady window of the peak workload (section
5.3), in which all eight tiles merge, so the reset, the drain and the last
passes do not dilute it. At every tile
instance the drops of the two levels add, and so does a third term that
neither level's analysis sees: the drop along the tile's M6 straps between two
of the cluster's M7 taps. The tile's sign-off feeds the tile at its M6 pins as
ideal sources, and the cluster's ties all the pins of a tile to one supply
node. The 2.4% at the simulated power is shared between the three terms as
listed below.

======================= ====== ============================== ==========================
Term                    Drop   Fed from                       Judged by
======================= ====== ============================== ==========================
``agg_tile``            0.55%  its M6 pins                    the tile's sign-off
``agg_cluster``         1.75%  M9 points under a 16 um square the cluster's sign-off
                               at each bump
tile M6 between M7 taps 0.10%  the cluster's M7 taps          ``checks/tile_m6_drop.py``
total                   2.40%                                 3% at 1.25 times the power
======================= ====== ============================== ==========================

The first split, 0.4% for the tile and 2.0% for the cluster, used the whole
2.4% and left nothing for the M6 term. The first routed runs then measured the
cluster grid at 1.24% on VDD against its 2.0% (run r21, an estimate) and the
tile at 0.445% on VDD against its 0.4% (run r22), with the tile's worst point
at a top-level clock buffer (``clkbuf_2_1_0_core_clk``). The M6 term came to
an estimated 0.064% on the layout of run r21. The tile's share was therefore
raised to 0.55% and the cluster's lowered to 1.75%, which leaves 0.10% for the
M6 term. The total stays 2.4%, so the requirement holds unchanged.

9.2 Tile M6 drop between M7 taps
--------------------------------

Each M6 strap of a rail carries the current of a band one strap pitch high,
with the tile's current spread evenly over its core. A span between two taps
drops ``i r L^2 / 8`` at its middle. A strap end beyond the last tap is fed
from one side and drops ``i r E^2 / 2``, four times a span of the same length,
so the tap offset from the strap ends sets the term. Mirroring moves that
offset, and the worse of the two column orientations sets the term on each
rail. The M5 straps and the M1 and M2 rails in parallel are left out, so the
figure is an upper bound. The tile power is the tile's own sign-off power
over the steady window, which the cluster's sign-off also puts on each tile
instance.

The taps of run r21 are listed below. The term is an estimate.

=========== =========== ======= ========= ========= =======
Tiles       Orientation Rail    Span (um) End (um)  Drop
=========== =========== ======= ========= ========= =======
0 to 3      MY          VDD     9.00      6.81      0.064%
0 to 3      MY          VSS     9.00      2.31      0.028%
4 to 7      R0          VDD     9.00      2.24      0.028%
4 to 7      R0          VSS     9.00      6.74      0.063%
=========== =========== ======= ========= ========= =======

9.3 Checks
----------

Three checks of the project read the sign-off results of both levels and fail
when an input is missing or cannot be read. ``checks/tile_m6_drop.py``
measures the M7 taps over each tile instance in the cluster's layout. It fails
when the cluster's worst drop, the tile's own worst drop and the worse M6 term
of the two column orientations exceed 2.4% on either rail, and when the M6
term exceeds the 0.10% that the levels' limits leave. ``checks/ir_total.py``
adds, at each of the eight tile instances and on each rail, the cluster's
drop at that instance, the M6 term at its own taps and the tile's own worst
drop, and fails when the sum exceeds 3% at 1.25 times the power.
``checks/ir_map.py`` draws the map of each rail at the cluster with the tiles'
outlines and lists the 20 worst instances of each rail.

The worst tile instance of each rail is listed below, from the cluster of run
r21 and the tile of run r22, which are not the final runs. The cluster's drops,
and so the totals, are estimates.

======= =========== ======= ======= ======= ======= ==============
Rail    Instance    Cluster M6 term Tile    Total   At 1.25 times
======= =========== ======= ======= ======= ======= ==============
VDD     ``u_tile0`` 1.238%  0.064%  0.445%  1.747%  2.184%
VSS     ``u_tile4`` 1.187%  0.063%  0.423%  1.673%  2.091%
======= =========== ======= ======= ======= ======= ==============

9.4 Power
---------

Each SRAM counts 3.5 mW, above its Liberty clock-pin energy of about 2.9 mW
at 1.06 GHz, which is a typical-only figure. The cluster's power was estimated
at 120 to 140 mW (about 200 mA at 0.7 V) before the first routed run. The
peak workload on the netlist of run r21 gave 147.4 mW at the typical corner,
with each tile counted at the 9.593 mW of its own run (r17). Both figures
average the whole peak run. Sign-off takes power over the steady window of
section 5.3 at both levels, and ``make activity`` hands over the activity of
that window: run r38 gave 21.93 mW for the tile and 268.4 mW for the
cluster, with each tile counted at its own window power. The SRAM figures
and every IR result that includes them are estimates.

10. Timing budgets
==================

The cluster port budgets are listed below. They apply in ``func`` only, in
both directions.

============= ================ ============= =====================================
Ports         Clock period     Outside       Inside after 28 ps uncertainty
============= ================ ============= =====================================
``edge_*``    943 ps           425 ps        490 ps
``wb_*``      943 ps           470 ps        445 ps
``fbus_*``    833 ps           330 ps        475 ps
============= ================ ============= =====================================

The core budgets count from the mean clock arrival at the cluster's core
registers, which the clock tree makes equal to the tiles' (section 8).
Sign-off takes that point from the register nearest the mean at every
corner, chosen when the constraints are read, so the flow reads them only
once its wire estimates or extraction are loaded. Read on bare wires, the
choice fell on a register about 7 ps before the mean at FF, and the
flow repaired hold on the edge stream inputs against that early arrival
(run r29's clock tree stage; chosen on the wires, their hold buffers there
fell from 2,198 to 1,771 in run r30). The
fabric budgets split a register-to-register path across the abutment with a
neighbor cluster, so they count from the tiles' fabric registers: the cluster
adds no register to the pass-through bus, which would change its latency, and
its fabric reset register is clocked at the tiles' mean fabric register
latency, so sign-off counts the fabric budgets from that point. Each reset is
registered once next to its pin, on its own clock, and reaches every tile's
reset pipeline within the next cycle. The scan ports carry nothing in
``func`` and get 50 ps outside the cluster there, since the shift mode times
them at 10 ns with 2 ns outside. Every other cluster port is registered next
to its pin, except the pass-through bus, which runs straight to the tile pins
(review case L12).

The tile's own constraints give each core port 60% of the period outside the
tile (566 ps), which leaves 349 ps after uncertainty for the flop next to the
pin. ``core_rst_n`` gets 720 ps outside the tile, since it runs from the
cluster's reset register near the south edge to the far tile rows (298 ps from
the port to the farthest tile pin in run r21, unregistered then), and the
tile's reset pipeline takes it at the pin. The pass-through ports get 60% of
the fabric period (500 ps).

The tile's timing views carry one arc a pin, the longest, so the cluster's
sign-off cannot see hold at the tile's outputs. The tile's constraints hold
them instead with a negative minimum output delay, counted like the budgets
from the tile's mean register arrival. A core output must stay stable for
60 ps, half the cluster's register spread (99.2 ps at SS in run r21) plus the
8 ps step of the clock tree's balancing, so that a cluster register clocked
that late still holds. A fabric output must stay stable for 25 ps, which
covers half the tile's fabric register spread (16.8 ps in run r22) and the
fabric trunk's difference between tile pins. Flat timing across both levels
holds the split at SS and FF.

Two more limits keep the cluster within what the views can model. The
cluster's constraints count the tiles' early arcs at 0.70 of the view,
under the smallest ratio of earliest flat arc to view arc found (0.73, tile
1's ``rfq_pop[1]`` at FF in run r34: about 218 ps on its earliest path
against 300 ps in the view), so that the cluster's hold repair and sign-off
see the paths from the tiles' outputs as flat timing does. The view's input
checks are scalars found with a sharp edge at the pin, so each data input of
the view carries a transition limit of 150 ps, which the cluster's repair
meets and its sign-off checks. Without it the cluster drove tile pins with
edges of up to 597 ps at SS, and a 298 ps edge on tile 7's ``core_rst_n`` made the
first cell inside the tile take 210.7 ps, where flat timing missed setup by
10.0 ps and the view's check had 166.1 ps to spare (run r34).

Flat timing counts the core budgets from a later point than the cluster's
flow and sign-off do. With the tiles as views, the mean clock arrival is
taken over the cluster's own registers; read flat, the tiles' registers
count too, each behind its tile's tree, and the reference register arrived
at 606.0 ps at SS against a mean of 541.7 ps for the cluster's own registers
(run r39). The worst input path, ``wb_ready`` into a skid buffer's clock
gate copy, read +14.5 ps in the flow and -13.2 ps flat. The views' hold
checks on the tile pins read up to 8.2 ps more than flat timing
(``ing_data[77]`` into tile 0 at FF: +7.4 ps against -0.8 ps). The cluster's
last layout stage therefore gives both boundaries a margin by threshold
swaps alone, which change no wire: every input path with less than 80 ps
of setup slack has its data cells at SLVT, and every path into a tile input
pin with less than 15 ps of hold slack gets cells one threshold slower on
the cluster's side, none with less than 25 ps of setup slack. The stage
before it buffers each net that the ECO round's reroute left within 10% of
the 320 ps slew limit, with one buffer midway between the driver and the
far loads, and routes only the changed nets again (run r39: a scan enable
net to eight distributor clock gates read 335.9 ps).

Three loops bound the period. The merge node compares, combines and pops in
one cycle and is built and placed first. The refill loop spans the tile
boundary, a channel and the SRAM read in the six cycles of section 3.3. In
the distributor, each tile's pointer selects the next two edges of its share,
from up to two beat buffer entries, in one cycle.

Two paths between the spill controller and its tile have no register on the
controller's side. ``rfd_data`` leaves the SRAM output unregistered, so the
566 ps outside the tile cover the macro's clock to output and the wire to the
tile pin. ``spl_data`` reaches the SRAM write data pins from the tile's port
flops, so the same budget covers the wire and the macro's setup time.

11. Size
========

The tile is planned at about 25,000 placed instances, including the scan,
clock tree, hold and repair cells. ``F`` was set at the first synthesis to
bring the placed tile nearest 25,000. The mapped cell counts of the tile
without scan, clock tree, hold and repair cells are listed below, with the
placed estimate that adds about 2,900 such cells a tile.

========= ============== ==================
``F``     Mapped cells   Placed estimate
========= ============== ==================
6         23,229         26,100
7         25,761         28,700
8         28,529         31,400
========= ============== ==================

``F`` = 6 gives the placed tile nearest 25,000, and section 7.2 derives the
outline from it.

The cluster's hold repair uses the kit's HB delay cells first, which the
flow's dont-use list bars for every other use: an HB4xp67 gives about 34 ps
at FF against 13 ps for a BUFx2, for 1.4 times the area. On r29's placement
the clock tree stage's hold buffers fell from 4,732 to 2,203, and those on
the edge stream inputs from 1,771 to 530 (run r30). A second pass with the
ordinary buffers takes the endpoints where a delay cell's 70 ps at SS would
break setup. The tile keeps the ordinary buffers: with the delay cells its
hold buffers fell from 2,756 to 1,366, but its trial in run r30 missed hold
by 8.9 ps at ``core_rst_n`` and slew on two scan inputs behind the weak
cells, where run r28 passed.

The top level's own logic, without the tiles and SRAMs, mapped to 61,216
cells at the first synthesis and to 39,286 cells (ASAP7 RVT SS map, commit
f9b85ad) after two rounds, under the cluster's ceiling of 45,000 cells but
well above the early estimate of 15,000 to 20,000 cells. Three parts account
for most of the excess. The decode stage compares each of the 16 slots with
the eight range bounds and registers the share masks. The edge selection of
the distributor picks, for each of the eight tiles, two edges with their
feature slices from every slot of up to two beat buffer entries. The eight
spill controllers each hold a run table of 48 entries with its read ports,
the credit counters and the forecast compare.

12. Models
==========

``model/agg_model.py`` is the functional reference at the writeback port. It
takes the edge stream in order and gives, for each batch, every tile's records
in ascending destination order with the overflow flag per section 4.9. It also
encodes and decodes the edge, record and writeback formats.

``model/cycle_model.py`` models the distributor, the tiles in every pass, the
spill controllers and the collector cycle by cycle, with the stages of section
3 and the rules of section 4. The beat buffer depth is its option ``--beats``
(default 2). Its records match the functional reference on random batches
within the bound. It stops with an error when a tile opens more runs than the
run table holds or a write would land on a word still to be read.
``python3 -m pytest model`` runs both models' checks.

13. RTL freeze
==============

The RTL is frozen at commit f9b85ad, the RTL of every implementation run from
r10 on. Line and branch coverage were 100% at both levels with no exclusion
in the sign-off runs on it, and CI runs the coverage check from the freeze on.
A later RTL change needs a reason from a report, a review case or a failing
test, given in its commit. The setup misses of run r17 inside the tile (the
refill stage's valid flags to the leaf heads, 19 logic levels) are such a
reason if no ECO closes them. Six RTL changes since the freeze are such
changes. Commit efa90f5 registers each reset once in the cluster (review cases
C1 and C2, run r21). A later commit names the spill controller's ranking
block (``rank_tree``), which changes no logic: synthesis had named each
controller's ``g_leaf[n].key`` registers after that block's unnamed local
array (``$104.key``), and the sign-off's RTL check found no partner for 258 of
them (run r25). The third copies the core reset's second flop for the units'
handshake gates (section 6), which changes no cycle of any output: in run
r27 the merged flop's tree left ``spl_ready`` 36 ps short of setup. The
fourth registers the end beat's transfer in the collector (section 4.10). In
run r30 the path from ``wb_ready`` through the decoder's batch state into the
distributor's ``ready_q`` and ``ready_entry`` flops missed setup by 24.0 ps at
SS (review case T1). ``edge_ready`` now stays 0 one cycle longer after an end
beat, so a batch that waits behind a FLUSH starts one cycle later. The fifth
ranks the read-ahead on the whole 16-bit key and clears the last-key registers
in reset (section 4.4). Ranked on the upper byte alone, two runs that share it
held every tile's last pass near 0.6 records a cycle, and a key register read
before its first load left the outputs unknown in four-state simulation. The
sixth copies the core reset's second flop for each unit's registers and clock
gates (section 6), which again changes no cycle of any output: the one flop
left for them began the cluster's worst setup path at SS in runs r31
(-10.1 ps) to r38 (+5.2 ps, into the decoder).

Four mutants of the sign-off's draw survive the benches, and none shows at a
port. The draw follows the RTL, so the cluster's numbers move with each RTL
change. They are listed below with the reason.

========== ===================================================================
Mutant     Reason it survives
========== ===================================================================
tile 94    A one-record pair for leaf 5 waits until the leaf's head empties.
           The condition occurs only while the merge tree is full, so the
           delay is hidden: spill writes and cycle counts were identical to
           the design in all twelve runs and nine further streams built to
           provoke it.
tile 109   Order bit [1][6] of the refill staging never decides anything,
           because the lowest-numbered eligible entry always moves first and
           whatever blocks entry 1 also blocks entry 6. The mutant is
           equivalent.
cluster 9  One clock gate in tile 0's node 1 is held open, so its register
           reloads every cycle. A full head reloads its own value and an
           empty head's value is never marked valid, so only power changes.
           The specification states gating only for reset, which the mutant
           keeps.
cluster 27 Bit 3 is lost when spill controller 0 updates its count of
           entries outstanding for leaf 2, so a count of 8 or more is taken
           as 8 less and the leaf gets demand reads early. The count is right
           again once the true count falls below 8. Only the middle_pass run
           reaches 8 on that leaf (batch 7, the long run in leaf 2 of tile 0).
           There the count was short for 56 cycles, in which the true count
           reached 12 and the controller's entries beyond two a leaf reached
           10. The last two refill reads of the leaf went 37 and 20 cycles
           earlier and the pass end 2 cycles earlier. At tile 0's refill pins
           the entries sent and not yet popped stayed within the credit rule
           of the interface datasheet, section 4.2, at most 8 beyond two a
           leaf as in the design, and the staging held at most 8 entries.
           Every edge and writeback transfer fell in the same cycle with the
           same data in all twelve runs. The refill pins are out of the
           bench's reach, because the sign-off builds it on a flattened
           netlist. No other input stream was tried, so whether one can
           push the leaf past the credit rule is not settled. The mutant
           entered the draw with the naming of the ranking block.
========== ===================================================================

Cluster mutant 30 no longer survives. It makes spill controller 4's write
guard ignore bit 8 of its count of unread words, so ``spl_ready`` rises again
one cycle after the count reaches 256 and the controller can take the end
token of a middle pass at the record bound a cycle early. The third batch of
the ``order`` run shows this at the writeback port. Tiles 4 and 5 take the
same 128 destinations and no other tile has edges, so both hold a grant slot
during their middle passes and must send in step (section 4.8). With
``FORECAST`` = 0 the middle pass ends on a demand read of leaf 0, and the end
token reaches the controller two cycles after the last record rather than one
as in the peak workload. The testbench checks that every beat of that batch
carries the same record number of both tiles. With the mutation in spill
controller 4 alone, on a copy of the RTL, tile 4's first record left in a beat
of its own and the ``order`` run failed, while the other eleven runs passed.
The sign-off's mutant check on commit 18ac228 caught it in the same run and
left cluster mutants 9 and 27 as the only survivors of the cluster's draw.

.. ======================================================================
.. interface.rst      Oriel-AGG ports, formats, registers and resets
.. ======================================================================

==============================
Oriel-AGG interface datasheet
==============================

1. Overview
===========

Oriel-AGG is the neighbor aggregation cluster of a graph neural network
inference accelerator. Edge beats enter on a 512-bit valid/ready stream, each
edge is steered to one of eight tiles by its destination index, and every tile
multiplies the edge weight into the source vertex's four INT8 features and
sums the products per destination in a merge tree. Each tile writes sorted runs
into its own spill SRAM and merges them back in later passes. The results leave
on a 256-bit valid/ready writeback port as records of a destination index and
four 24-bit sums.

The design is hardened at two levels. ``agg_tile`` is placed eight times.
``agg_cluster`` is the top level and holds the tiles, eight ``fakeram_256x128``
macros and the shared logic. The merge-tree fan-in ``F`` is the parameter
``LEAVES`` of ``agg_tile`` and is 6.

All handshakes are valid/ready. A transfer takes place on a rising clock edge
at which both valid and ready are 1. Valid must not depend combinationally on
ready. Once valid is 1 the sender holds valid and data until the transfer.

2. Clocks and resets
====================

The clocks are listed below.

======== ============ ============ ============ =============================
Clock    Port         Functional   Scan shift   Clocks
======== ============ ============ ============ =============================
core     core_clk     0.943 ns     10 ns        all logic except pass-through
fabric   fabric_clk   0.833 ns     10 ns        pass-through flops only
======== ============ ============ ============ =============================

The two clocks are asynchronous, and no signal crosses between them. Once its
reset has been released, either clock may stop and restart without affecting
the other domain.

Both resets are active low and synchronous to their own clock. The cluster
registers each reset pin once, and then each tile and the top level take that
register through two flops of their own. At the cluster's pins, the pipelined
reset is asserted on the third rising edge after the pin falls, and from that
edge on every valid and ready output of the cluster and of each tile is 0. The
end-of-pass outputs ``spl_end`` and ``res_end`` are 0 whenever their valid is
0. The state is cleared on the fourth edge, and a transfer on the first three
edges is lost with the state it reached. After the pin rises the pipelined
reset is released on the third rising edge. At a tile's own reset pin each of
these comes one edge earlier. A pin that is low at one rising edge is enough,
so the minimum lengths in the table below leave a margin of 15 cycles. The
table states what each reset clears and its minimum length.

============== ============================================ ====================
Reset          Clears                                       Minimum low time
============== ============================================ ====================
core_rst_n     all core-clock state: queues, tiles, spill   16 core_clk cycles
               controllers, run tables, collector,
               configuration registers to their reset
               values
fabric_rst_n   the pass-through registers of every tile     16 fabric_clk cycles
============== ============================================ ====================

A core reset leaves the pass-through running, and a fabric reset leaves the
aggregation running. Transfers accepted before the core reset takes hold are
discarded, with any batch that was in progress. The SRAM contents are not
cleared and are never read before they are written in a new batch.

``edge_ready`` is 1 on the third rising edge after the core reset pin rises,
so an edge beat is accepted in the first cycle after the reset ends. While a
core reset holds ``edge_ready`` at 0, the sender may withdraw ``edge_valid``.
``wb_valid`` is 0 from the third rising edge after the pin falls until the
next batch produces a result.

3. Cluster ports
================

The ports of ``agg_cluster`` are listed below. The edge on which each sits is
for the floorplan.

================ ===== ======= ======= ==============================================
Port             Dir   Width   Clock   Function
================ ===== ======= ======= ==============================================
core_clk         in    1               core clock, south edge
fabric_clk       in    1               fabric clock, north edge
core_rst_n       in    1       core    core reset, south edge
fabric_rst_n     in    1       fabric  fabric reset, north edge
edge_valid       in    1       core    edge stream valid, south edge
edge_ready       out   1       core    edge stream ready, south edge
edge_data        in    512     core    edge stream beat (section 5), south edge
wb_valid         out   1       core    writeback valid, north edge
wb_ready         in    1       core    writeback ready, north edge
wb_data          out   256     core    writeback beat (section 7), north edge
fbus_l_in        in    136     fabric  left column pass-through in, north edge
fbus_r_in        in    136     fabric  right column pass-through in, north edge
fbus_l_out       out   136     fabric  left column pass-through out, south edge
fbus_r_out       out   136     fabric  right column pass-through out, south edge
scan_en          in    1               scan shift enable, south edge
scan_in          in    44              scan chain inputs, south edge
scan_out         out   44              scan chain outputs, south edge
================ ===== ======= ======= ==============================================

Scan chain ``5t + c`` is chain ``c`` of tile ``t`` (chains 0 to 3 on core_clk,
chain 4 on fabric_clk). Chains 40 to 43 are the top level's own core_clk chains.
The top level's fabric reset register ends chain 4, behind tile 0's fabric
chain.

Each pass-through input is registered once in each of the four tiles of its
column, from the north row to the south row, so ``fbus_l_out`` is
``fbus_l_in`` delayed by four fabric_clk cycles. Tiles 0 to 3 form the left
column and tiles 4 to 7 the right column, with tiles 0 and 4 in the south row.

4. Tile ports
=============

The ports of ``agg_tile`` are listed below. ``F`` is ``LEAVES``. Every output is
driven by a flop next to its pin, and every input is registered next to its pin.

=================== ===== ======= ======= ==========================================
Port                Dir   Width   Clock   Function
=================== ===== ======= ======= ==========================================
core_clk            in    1               core clock
fabric_clk          in    1               fabric clock
core_rst_n          in    1       core    core reset
fabric_rst_n        in    1       fabric  fabric reset
ing_valid           in    1       core    ingress valid
ing_ready           out   1       core    ingress ready
ing_count           in    2       core    number of edges in the transfer (0 to 2)
ing_flush           in    1       core    batch end marker (ing_count is then 0)
ing_data            in    112     core    edge 1 in [111:56], edge 0 in [55:0]
spl_valid           out   1       core    spill valid
spl_ready           in    1       core    spill ready
spl_end             out   1       core    end-of-pass token, spl_data unused
spl_data            out   114     core    spilled record word [113:0] (section 6)
res_valid           out   1       core    result valid
res_ready           in    1       core    result ready
res_end             out   1       core    end-of-pass token, res_data unused
res_data            out   113     core    result record word [112:0] (section 6)
rfq_pop             out   F       core    bit i: leaf i removed one entry
rfd_valid           in    1       core    refill transfer valid (no ready)
rfd_kind            in    2       core    0 record, 1 empty run, 2 pass end
rfd_leaf            in    4       core    target leaf for kinds 0 and 1
rfd_data            in    114     core    record word for kind 0 (section 6)
rfd_final           in    1       core    the current later pass is the last one
cfg_width           in    4       core    merge fan-in W for pass 0 groups
fbn_data            in    136     fabric  pass-through in, north edge
fbs_data            out   136     fabric  pass-through out, south edge
scan_en             in    1               scan shift enable
scan_in             in    5               scan chain inputs
scan_out            out   5               scan chain outputs
=================== ===== ======= ======= ==========================================

All core ports except the pass-through and scan ports sit on the spine edge.
``fbn_data[k]`` and ``fbs_data[k]`` share one x position.

4.1 Ingress
-----------

An ingress edge is 56 bits. Edge 0 is the earlier of the two in stream order.

========= ========================
Bits      Field
========= ========================
[55:40]   destination index
[39:32]   weight (signed INT8)
[31:24]   feature 3 (signed INT8)
[23:16]   feature 2
[15:8]    feature 1
[7:0]     feature 0
========= ========================

A transfer carries two edges, one edge, or a flush marker. A single edge is
sent only when the next item for the tile is the flush marker. Consecutive edges
of one tile therefore form the same pairs whatever the beat boundaries are.

4.2 Refill and pop
------------------

The spill controller sends refill transfers into the tile's refill staging
buffer of ``S`` = 8 entries, from where each record or empty-run token moves
into its leaf when the leaf has a free entry. ``rfd_valid`` has no ready. The
spill controller must keep, for every leaf ``i``, the number of entries sent
for leaf ``i`` and not yet reported on ``rfq_pop[i]`` at most 2 plus the
staging entries that it may still use, and the sum over all leaves of the
entries beyond 2 at most ``S``. A transfer of kind 2 (pass end) takes no entry;
it follows the last refill transfer of the pass.

Leaves also report their pops in pass 0, when they are loaded from the pair
sorter. The spill controller counts ``rfq_pop`` as refill credit only in later
passes. In a later pass every leaf that has no run in the current group, leaves
``W`` to ``F-1`` included, gets an empty-run transfer (kind 1) for that group.

``rfd_final`` is held constant from the first refill transfer of a pass to the
end-of-pass token that closes it.

5. Edge stream beat
===================

Bits [511:508] of ``edge_data`` give the packet type.

======= ======== ===============================================================
Type    Name     Action
======= ======== ===============================================================
0x1     EDGE     up to 16 edges of one source column
0x2     FLUSH    ends the open batch
0x3     CONFIG   one configuration register write
other   none     accepted and ignored
======= ======== ===============================================================

An EDGE packet has the fields below. Slot ``i`` is present when mask bit ``i``
is 1.

============================ ==================================================
Bits                         Field
============================ ==================================================
[24i+23:24i+8], i = 0..15    destination index of slot i
[24i+7:24i]                  weight of slot i (signed INT8)
[391:384]                    feature 0 of the source column (signed INT8)
[399:392]                    feature 1
[407:400]                    feature 2
[415:408]                    feature 3
[431:416]                    slot mask
============================ ==================================================

A CONFIG packet carries the register address in [7:0] and the write data in
[63:32]. Other bits of EDGE, FLUSH and CONFIG packets are ignored.

A slot goes to the lowest tile ``t`` whose bound ``BOUNDt`` is at least its
destination index. A slot above ``BOUND7`` belongs to no range and is dropped.
Edges of one tile keep stream order, slots in ascending order within a beat.

6. Records
==========

A record is 112 bits.

========= ==============================
Bits      Field
========= ==============================
[111:96]  destination index
[95:72]   lane 3 sum (two's complement)
[71:48]   lane 2 sum
[47:24]   lane 1 sum
[23:0]    lane 0 sum
========= ==============================

Lane ``k`` of one edge is weight times feature ``k``, sign-extended to 24 bits.
Sums wrap modulo 2^24. The record word adds two flags.

========= ===============================================================
Bits      Field
========= ===============================================================
[111:0]   record
[112]     overflow: set when any addition that formed the record wrapped
[113]     run end: the last record of its run
[127:114] zero (SRAM word only)
========= ===============================================================

The SRAM word is the 128-bit record word. ``res_data`` is bits [112:0].

7. Writeback beat
=================

A writeback beat holds two slots, slot 0 in [127:0] and slot 1 in [255:128].

=========== ===============================================================
Slot bits   Field
=========== ===============================================================
[111:0]     record
[112]       overflow
[115:113]   tile index
[125:116]   zero
[126]       batch end (slot 0 of the end beat only)
[127]       slot valid
=========== ===============================================================

A beat carries one or two records, or it is the end beat. A beat with one
record carries it in slot 0. The end beat has both slot valid bits at 0, bit
126 of slot 0 set and every other bit 0, and follows the last record of a
batch. Unused fields and invalid slots are 0.
Every FLUSH packet produces exactly one end beat, including a batch with no
edges.

Every destination that received at least one edge in a batch appears in exactly
one record of that batch. Records of one tile leave in ascending destination
order, slot 0 before slot 1 within a beat. Records of different tiles may
interleave in any order. At most two tiles (one when ``DUAL`` is 0) are in their
last pass at once, granted in tile order.

8. Configuration registers
==========================

The registers are written by CONFIG packets and have no read path.

======= ============ ============ ============================================================
Address Name         Reset        Field
======= ============ ============ ============================================================
0x00+t  BOUNDt       8192t+8191   [15:0] inclusive upper destination bound of tile t
0x08    PASS_CTRL    0x36         [3:0] WIDTH, merge fan-in; a value below 2 or above F acts as F.
                                  [4] FORECAST, spill controllers read ahead for the staging buffer.
                                  [5] DUAL, two tiles may be in their last pass at once.
======= ============ ============ ============================================================

Writes to other addresses are ignored, as are write data bits outside a
register's fields. A CONFIG packet writes a pending copy of
the register. The pending copy takes effect only while the cluster is idle: no
batch open (no EDGE since the last FLUSH) and every batch finished (its end beat
sent). A CONFIG packet inside an open batch therefore applies from the next
batch on, and an EDGE packet that follows a CONFIG packet in an idle cluster is
steered by the new values. In an idle cluster ``edge_ready`` can be 0 for up to
nine cycles after a CONFIG packet is accepted, while the live registers load.
A batch is always processed with the configuration
that held when its first EDGE packet arrived.

A FLUSH closes the stream. From the cycle after a FLUSH is accepted,
``edge_ready`` stays 0 until the batch's end beat has been sent, whatever the
type of the next packet. It is also 0 in the cycle after the end beat's
transfer, and 1 in the cycle after that.

9. Shared resources
===================

The cases in which requests meet on one resource are listed below with their
outcome.

=========================================== ====================================================
Requests                                    Outcome
=========================================== ====================================================
spill write and refill read on one SRAM     the order is free; neither starves, and a write
                                            never lands on a word that is still to be read
several leaves of one tile need refill      demand before forecast; the order among them is free
several tiles ready for their last pass     granted in tile order, at most two (DUAL) at once
two tiles' records at the collector         either order; each tile's own order is kept
CONFIG during an open batch                 held in the pending copy until the cluster is idle
any packet after FLUSH                      held (edge_ready 0) until the batch's end beat is sent
several edges of one beat for one tile      kept in slot order
=========================================== ====================================================

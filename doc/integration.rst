.. ======================================================================
.. integration.rst    Oriel-AGG integration notes
.. ======================================================================

=============================
Oriel-AGG integration notes
=============================

1. Design
=========

``agg_cluster`` is handed over as one hard macro, placed 16 times on the
chip. It holds eight ``agg_tile`` hard macros in two columns of four, a spine
with the shared logic and eight ``fakeram_256x128`` spill SRAMs. Edge beats
enter on the south edge, results leave on the north edge, and the
accelerator's 256-bit feature-fetch bus with its control crosses the cluster
from north to south on a 136-bit pass-through for each tile column. The
ports, formats, registers and resets are specified in the Oriel-AGG
interface datasheet and are not repeated here.

These notes give what the chip needs to place, supply, clock, reset, test
and configure the cluster. Figures that are measured on the layout are
taken from run r38 at both levels, the run of record (its run record and
the IR and timing report give the rest). The hand-off views of record were
built by ``make handoff`` from run r38's cluster and its tile, which is
run r37's, and the manifest names both runs.

2. Hand-off views
=================

``make handoff RUN_agg_tile=rNN RUN_agg_cluster=rNN`` writes the views below
into ``build/handoff`` from the final databases of both levels. Each LEF,
GDS and Liberty view is read back before the manifest is written, and
``MANIFEST.txt`` names every file with its size, hash, run and commit.

=========================== ==================================================
File                        Content
=========================== ==================================================
``gds/agg_cluster.gds``     cluster layout with the tile layout and the SRAM
                            cells merged in
``gds/agg_tile.gds``        tile layout
``lef/LEVEL.lef``           abstract of each level, obstructions following
                            its shapes
``lib/LEVEL_CORNER.lib``    timing view at SS, TT and FF, each written with
                            only its own corner loaded (the tile's are the
                            views that the cluster was built and signed
                            off on)
``netlist/LEVEL.v``         final netlist, and ``LEVEL_pg.v`` with supplies
``spef/LEVEL_CORNER.spef``  parasitics of each level at each corner
``sdc/LEVEL.MODE.sdc``      constraints of the ``func`` and ``shift`` modes
``activity/``               peak-workload activity (SAIF) from
                            ``make activity``, when it has been run
=========================== ==================================================

Times in the views are in ps and capacitances in fF. ASAP7 has one
extraction model, so the three SPEF files of a level hold the same
extraction. The SDC files are the project's constraints as OpenSTA holds
them on the final database at SS, with every port budget tied to a named
register clock pin, so they need none of the project's Tcl.

The views carry one clock-to-output arc a pin, the latest. A tile output
with paths of different lengths therefore reads later than its earliest
path: ``rfq_pop[1]`` reads 300 ps at FF against about 218 ps on its earliest
flat path (run r34), so hold at the level above is optimistic on such
outputs. The cluster's constraints count the tiles' early arcs at 0.70 of
the view for that reason (specification, section 10); a level that reads
the cluster's own views needs the same care. Flat timing across both
levels (the project's flat timing check) is the reference for hold at the
tile pins. The tile's views carry a 150 ps transition limit on every data
input, since their input checks were found with an ideal edge.

``make activity`` runs the testbench's peak workload on the final netlists of
both levels with ``core_clk`` at 943 ps and ``fabric_clk`` at 833 ps, and
writes the toggle counts of every cell's pins over the run's steady window to
a SAIF file whose scope for the cluster is ``handoff_dump/bench/dut``. The
window runs from ``FIGURE steady_start_ns`` to ``FIGURE steady_end_ns`` as the
run prints them, and the record beside the file names it. The run must pass
the testbench's own checks and print the window, and every cell of both
netlists must be in the file.

3. Outline and orientation
==========================

The cluster is 450 x 360 um with its origin at the lower-left corner of the
die. Both sides are whole periods of the 90 um VDD and VSS bump pattern
(five by four), so every cluster sees the bumps in the same place. The
cluster must be placed in R0 with its origin on a multiple of 90 um from the
origin of the chip's bump array. A mirror about either axis maps an even
bump onto an odd one and puts the VDD straps under VSS bumps, and R180
would move the edge stream to the north edge.

The tiles and SRAMs inside are placed as listed below. Tile ``t`` sits in
row ``t mod 4``, counted from the south.

========== ============== ============================== ===========
Macros     x origin (um)  y origins (um)                 Orientation
========== ============== ============================== ===========
tiles 0-3  0.240          0.960, 91.008, 181.056,        MY
                          271.104
tiles 4-7  336.432        0.960, 91.008, 181.056,        R0
                          271.104
SRAMs      in the spine   centred on their tile's row    R0 left, MY
                                                         right
========== ============== ============================== ===========

The spine runs from x = 113.640 to 336.432 um. The cluster routes signals on
M1 to M7 and carries its power grid on M8 and M9, so the chip routes no
signal across the cluster.

4. Pins
=======

Every signal pin is on M5 and stands on the north or south edge. The pins of
each edge are listed below.

====== ================================================ =========================================
Edge   Ports                                            Position
====== ================================================ =========================================
south  ``core_clk``                                     centre of the spine
south  ``edge_valid``, ``edge_ready``, ``edge_data``,   across the spine, 2 um clear of its ends
       ``core_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
south  ``fbus_l_out``, ``fbus_r_out``                   below the left and right tile columns
north  ``fabric_clk``                                   centre of the spine
north  ``wb_valid``, ``wb_ready``, ``wb_data``,         across the spine, 2 um clear of its ends
       ``fabric_rst_n``
north  ``fbus_l_in``, ``fbus_r_in``                     above the left and right tile columns
====== ================================================ =========================================

The x position of every pin is given in ``lef/agg_cluster.lef``. VDD and VSS
are pins on the M9 straps, with M8 and M6 shapes, and are reached only from
the bumps (section 6).

5. Abutment and pass-through
============================

Clusters of one column abut north to south without a channel, at a pitch of
360 um, four bump periods. Bit ``k`` of ``fbus_l_out`` of a cluster sits at
the same x as bit ``k`` of ``fbus_l_in`` of the cluster below it, and the
same holds for ``fbus_r``. Each pass-through pin is as wide as the tile pin
that it faces and 0.3 um deep, centred on the die edge, so the pins of two
abutting clusters overlap and connect without a wire. Each bit is registered
once in every tile of its column, so ``fbus_l_out`` is ``fbus_l_in``
delayed by four ``fabric_clk`` cycles.

The pass-through pins of each column lie within the middle 90% of the tile
width, at the x of the tiles' ``fbn_data`` and ``fbs_data`` pins. The
cluster has no register and no buffer on these nets, so each runs as one M5
wire from the cluster pin to the tile pin.

6. Power and bumps
==================

Bump (``i``, ``j``) is centred at (22.5 + 45 ``i``, 22.5 + 45 ``j``) um from the
cluster's origin and carries VDD where ``i`` + ``j`` is even, which gives 40
VDD and 40 VSS bumps over the cluster. The M9 straps run in VDD and VSS
pairs 5.625 um apart, one pair centred on each bump column, and the M8 straps
likewise on the bump rows, so every bump lands on three M9 straps of its own
net. The chip connects each bump to the M9 straps of its net under the bump.

The supply is 0.63 V at SS (100 C), 0.70 V at TT (25 C) and 0.77 V at FF
(0 C). The peak workload runs all eight tiles merging, with every SRAM
accessed in every cycle and the fabric bus fully busy. The IR limit is 3% per
rail in every tile instance at 1.25 times the peak power, which is 2.4% at
the simulated power. It is shared between the tile (0.55%, fed at its M6
pins), the cluster (1.75%, fed at points on the M9 straps under a 16 um
square at each bump) and the tile's M6 straps between the cluster's M7 taps
(0.10%). These terms cover the drop from the bump feed points to the cells,
so the drop in the package and the bumps is the chip's. Power and drop are
taken over the steady window of the peak run (``steady_start_ns`` to
``steady_end_ns``, 96 cycles), not over the whole run with its reset, drain
and last passes. The power and drop of the run of record are listed below.

============================================= ========== ===============
Figure                                        Value      Run
============================================= ========== ===============
peak-window power at TT                       268.4 mW   r38
IR drop at 1.25 times the power, VDD, worst   2.512%     r38
tile instance, all three terms
IR drop at 1.25 times the power, VSS, worst   2.503%     r38
tile instance, all three terms
============================================= ========== ===============

Each SRAM is counted at 3.5 mW, so the power and every drop that includes
it are estimates (section 11).

7. Clocks and port budgets
==========================

The clocks are listed below. They are asynchronous and no signal crosses
between them.

============== ============ ============ ========================================
Clock          Functional   Scan shift   Reaches
============== ============ ============ ========================================
``core_clk``   943 ps       10 ns        the spine, the SRAMs and each tile's core
                                         registers
``fabric_clk`` 833 ps       10 ns        the tiles' pass-through registers and the
                                         cluster's fabric reset register
============== ============ ============ ========================================

Both clocks are timed with 28 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation. ``core_clk`` feeds the spine's register tree and a
trunk of its own to the eight tile clock pins, balanced so that the spine
registers and the tiles' registers see the edge together. ``fabric_clk``
reaches the eight tiles' fabric clock pins over a trunk of the same shape.
The latencies from the cluster pins are listed below, as the cluster's
sign-off measured them at each corner. The cluster's fabric register is
balanced to the tiles' pass-through registers.

============================================== ========= ========= ========= =============
Latency from the cluster pin                   SS        TT        FF        Run
============================================== ========= ========= ========= =============
``core_clk``, mean of the cluster's registers  569.5 ps  427.9 ps  346.9 ps  r38
``fabric_clk``, the cluster's fabric register  376.3 ps  301.0 ps  260.8 ps  r38
============================================== ========= ========= ========= =============

Each port budget is the time outside the cluster in the functional mode,
counted from the clock edge at the registers behind the port rather than at
the clock pin. The core budgets count from the mean latency of the cluster's
core registers. The fabric budgets count from the tiles' pass-through
registers, which launch and capture the bus. The chip's clock must therefore
bring the edge to the register at the other end of each path at the matching
latency. The budgets are listed below.

============================= ========= ============= ====================================
Ports                         Clock     Outside (ps)  Counted from
============================= ========= ============= ====================================
``edge_*``, ``core_rst_n``    core      425           mean of the cluster's core registers
``wb_*``                      core      470           mean of the cluster's core registers
``fbus_*``, ``fabric_rst_n``  fabric    330           the tiles' pass-through registers
``scan_in``, ``scan_out``     per chain 50            the chain's registers
============================= ========= ============= ====================================

The minimum input and output delay is 0 ps on every port. The scan ports
carry nothing in the functional mode. In the shift mode every port gets 2 ns
of the 10 ns period outside the cluster. ``scan_en`` is held at 0 in the
functional mode and timed in the shift mode alone, with those 2 ns counted
from each clock's registers, to every scan flop and clock gate of the cluster
and its tiles.

Between two abutting clusters the pass-through path runs from a south-row
tile register of one cluster to a north-row tile register of the next, with
only wire between them. The output budget of one side and the input budget of
the other each leave 475 ps inside, 950 ps together, against the 805 ps that
the period leaves after uncertainty, so the budgets alone do not close this
path. The chip must deliver ``fabric_clk`` to the tile registers of abutting
clusters with little skew, and its flat timing across the abutment must show
setup at SS and hold at FF.

8. Reset
========

``core_rst_n`` and ``fabric_rst_n`` are active low and synchronous to their
own clocks. Each is registered once in the spine and then in a two-flop
pipeline in the spine and in every tile, so the cluster and the tiles assert
and release the reset on the same edge. At the cluster's pins the reset takes
hold on the third rising edge after the pin falls and is released on the
third rising edge after it rises, so an edge beat is accepted in the first
cycle after the reset ends. The interface datasheet, section 2, gives
what each reset clears.

At power-up both clocks must run before either reset is released. Each reset
is then held low for at least 16 cycles of its own clock, and the two may be
released in either order. A core reset alone discards the batch in progress
and leaves the pass-through running. A fabric reset alone clears the
pass-through registers and leaves the aggregation running. From the fourth
``fabric_clk`` edge after a cluster's fabric reset pin falls until the reset is
released, its ``fbus_*_out`` carry zeros, and the clusters below
it pass those zeros on, so the chip resets the fabric domain of a whole
column of clusters together. The SRAMs are not cleared, and no SRAM word is
read before it is written in a batch.

9. Scan
=======

The cluster has 44 scan chains, which shift at 100 MHz (10 ns) on both
clocks with ``scan_en`` at 1. Chain ``5t + c`` is chain ``c`` of tile ``t``.
Chains 0 to 3 of each tile run on ``core_clk`` and chain 4 on ``fabric_clk``,
and chains 40 to 43 are the spine's own ``core_clk`` chains. The fabric reset
register of the spine ends tile 0's fabric chain (chain 4), between
``u_tile0/scan_out[4]`` and the port ``scan_out[4]``. Every clock gate
is open while ``scan_en`` is 1.

The ASAP7 scan flop has only an inverted output, so a chain with an odd
number of flops inverts the pattern. The lengths of the run of record are
listed below.

==================================== ============= ===============
Chains                               Flops         Run
==================================== ============= ===============
each tile, chains 0 to 4             5,899         r38
spine, chains 40 to 43               8,894         r38
all 44 chains                        56,087        r38
==================================== ============= ===============

The cluster's fabric reset register lengthens tile 0's fabric chain by one
flop, to 139 at ``scan_out[4]``, so the 44 chains hold one flop more than
eight tiles and the spine.

Only the functional and shift modes are timed. A capture cycle runs under
the functional constraints, with ``scan_en`` at 0.

10. Configuration
=================

The cluster is configured by CONFIG packets (type 0x3) on the edge stream,
which write ``BOUND0`` to ``BOUND7`` and ``PASS_CTRL`` (interface datasheet,
section 8). A CONFIG packet writes a pending copy, which takes effect only
while the cluster is idle, so the chip sends the configuration ahead of a
batch's first EDGE packet. A CONFIG packet inside an open batch applies from
the next batch. The registers have no read path.

After reset the bounds split the 16-bit destination index into eight equal
ranges of 8,192, and ``PASS_CTRL`` selects a merge fan-in of 6 with the
forecast and two tiles in their last pass at once. The cluster reaches its
peak of 16 edges a cycle only when every beat carries two edges for each
tile, so the chip sets the bounds to share the destinations of its graph
evenly between the tiles.

11. SRAM model
==============

``fakeram_256x128`` is the ASAP7 platform's SRAM model. It has a LEF abstract
and a typical-only Liberty view, and no layout. Its timing is derated by 10%
at every corner, and each macro is counted at 3.5 mW, above its Liberty
clock-pin energy of about 2.9 mW at 1.06 GHz. Every timing, power and IR
figure that rests on the SRAM is therefore an estimate. The refill read data
leaves the SRAM unregistered into the tile, so the macro's clock to output
(218 ps typical) sits inside the tile's 566 ps input budget.

The SRAM cells in ``gds/agg_cluster.gds`` hold the LEF's pins and outline
only, and the LEF's obstructions are not drawn, since on M4 they also cover
the pins. A real SRAM that replaces the model must keep its 16.72 x 84 um
outline and pins, and the cluster must be timed and signed off again with its
views.

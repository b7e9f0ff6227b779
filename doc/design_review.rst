.. ======================================================================
.. design_review.rst  Oriel-AGG design review findings and fixes
.. ======================================================================

===========================
Oriel-AGG design review
===========================

1. Findings
===========

The design was reviewed against its requirements before design work, for
ordinary operation, limits, errors, mode changes and budgets (cases O, R and
B). Cases L1 to L14 came up in later changes to the architecture, cases C1 to
C3 in a review of the first routed runs ahead of closure, cases C4 to C35 in
the closure runs, and cases T1 to T6 in a review of the near-square outline
trial (run r24) against the requirements and this specification, and are kept
in the same form. Each finding is listed below with its failing case, its
severity, the fix in the Oriel-AGG design specification and the run that
covers it. Bench runs carry the testbench's run names, and model checks are
the checks of the reference and cycle models.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A beat of 16 edges spread at random over eight ranges holds exactly two
       edges for every tile in about 0.03% of beats. If the distributor holds
       a beat until its largest share leaves at two edges a cycle, a beat takes
       2.33 cycles on average and the cluster takes 6.9 edges a cycle.
     - high
     - A shared buffer of ``D`` beats with a pointer per tile, each edge with
       its own feature slice, pairs formed across beats, and the rate stated
       for unbalanced beats at each ``D`` (specification, sections 3.1 and
       5.1).
     - ``random_beats``, ``peak``, cycle model
   * - O2
     - The next group needs leaf 0 ``F`` cycles after the current group
       started, before any of its records leaves the root. Without run-end
       flags a node waits for an empty leaf and the tile hangs, and with them
       alone the tile took about 1.1 edges a cycle at ``F`` = 8.
     - high
     - Run-end flags, a pair register in front of each leaf and node depths
       from the cycle model (specification, sections 4.2 and 4.3).
     - ``peak``, ``random_beats``, cycle model
   * - O3
     - In a north-row tile a flush on the configuration path arrives about six
       cycles before the tile's last edges reach a leaf, so a partly loaded
       last group never drains.
     - high
     - In-band flush marker behind each tile's edges, and END loaded into the
       unloaded leaves of the last group (specification, section 4.5).
     - ``corner_beats``
   * - O4
     - A last pass from two-entry leaves reaches 0.46 record a cycle when every
       leaf must hold a head, against about 1.0 with four records per leaf.
     - medium
     - Forecast reads into a shared refill staging of eight entries, leaves
       kept at two entries (specification, sections 4.4 and 5.2).
     - ``order``, ``middle_pass``
   * - O5
     - One flush starts all later passes together, so balanced tiles reach
       their last pass together and share the writeback at 0.25 record a
       cycle each.
     - medium
     - At most two tiles in their last pass, granted in tile order, with the
       other tiles in middle passes meanwhile (specification, section 4.8).
     - ``order``
   * - R1
     - With ``wb_ready`` held low in the last pass every buffer is full and its
       clock gate is closed, so a synchronous reset never reaches those flops
       and stale records enter the next batch.
     - high
     - Every clock gate is forced open while its reset is asserted
       (specification, section 6).
     - ``backpressure``, ``both_resets``
   * - R2
     - The last beat holds 16 edges for one tile and the flush follows. An
       out-of-band flush switches the tile to refill before its last edges
       arrive, and a bound write steers held edges by the new bounds.
     - high
     - In-band flush marker, an end-of-pass token behind the last record, and
       configuration loaded only while the cluster is idle (specification,
       sections 4.5 and 4.10).
     - ``corner_beats``, ``config``
   * - R3
     - A middle pass runs at 0.5 record a cycle at most and eight tiles in
       their last pass share two records a cycle, which a pass-0 figure alone
       hides.
     - high
     - Batch bound and pass rates stated, a held write never overwrites an
       unread word, and the whole-batch rate reported beside the pass-0 rate
       (specification, sections 4.6, 4.7 and 5.2).
     - ``peak``, ``middle_pass``
   * - R4
     - With the reset pipelined through two flops, a registered ready still
       reads 1 in the cycle the state is cleared, so a beat accepted then is
       lost.
     - medium
     - Every valid and ready output is forced low by the pipelined reset
       (specification, section 6).
     - ``core_reset``, ``fabric_reset``, ``both_resets``
   * - R5
     - 512 products of -128 x -128 into one destination wrap a 24-bit lane
       without notice.
     - medium
     - A sticky overflow flag in the SRAM word and the writeback slot. Up to
       511 edges into one destination never wrap, and the 512-edge case lies
       within the batch bound of ``RUNS`` = ``8F`` runs and sets the flag
       (specification, sections 4.6 and 4.9).
     - ``overflow``, model checks
   * - B1
     - One M8 and M9 pair per bump pitch gives 1.5 to 3.1% at the cluster for
       about 200 mA against a 1.6% share, while the tile drops under 0.1% of
       its 0.8%. The tile's M6 drop between M7 taps is counted at neither
       level.
     - high
     - Split of 0.4% for the tile and 2.0% for the cluster, further M8 and M9
       pairs between the bump rows and columns, M7 taps at most 10 um apart,
       M8 and M9 resistance set in the flow (specification, section 9).
     - the cluster IR run, with the estimate of the M6 drop
   * - B2
     - At ``F`` = 8 an 80 x 80 um tile ends at 52 to 66% utilization once
       scan, the clock tree and repair are added.
     - medium
     - Tile outline sized from the routed estimate (specification, section
       7.2).
     - the placed and routed tile runs, with the utilization check
   * - B3
     - Hold, clock tree and repair cells add about 2,900 instances a tile, so
       tuning ``F`` at synthesis ends near 250,000 placed instances.
     - medium
     - ``F`` set to 6 at the first synthesis, where the placed tile comes
       nearest 25,000, and the top level's mapped size stated (specification,
       section 11).
     - the first placed tile and cluster runs
   * - B4
     - The tile's flops sit 150 to 200 ps behind its clock pin, so inputs from
       the spine need hold buffers and outputs to the spine lose setup.
     - medium
     - Tile clock pins fed early by the tile's insertion delay, SRAM clock
       pins on the register tree (specification, section 8).
     - flat timing of the routed cluster at the slow and fast corners
   * - B5
     - A two-entry leaf on a 7-cycle loop takes at most two records in eight
       cycles, so a merge of random runs reaches about 0.5 record a cycle.
     - medium
     - Forecast into the shared staging, as for O4, a refill loop of six
       cycles with the SRAM read data sent to the tile without a register,
       and each later pass's rate stated (specification, sections 3.3 and
       5.2).
     - ``middle_pass``, ``order``, cycle model
   * - B6
     - Two equal destinations in one pair never meet at a node, and a wrapping
       run tag compared as a number sorts the next group ahead of the one
       still draining.
     - medium
     - The pair sorter adds equal destinations, and run-end flags with done
       bits replace the tag (specification, sections 4.1 to 4.3).
     - ``corner_beats`` (repeated destination in a column), ``random_beats``
       (many more groups than a tag period)
   * - L1
     - A flush that finds the tile already drained has no record to mark as
       the end of the pass.
     - high
     - The end-of-pass token is valid without a record, and a tile with no
       records completes its turn at the collector (specification, sections
       4.5 and 4.8).
     - ``corner_beats`` (flush 100 cycles after a tile drained, a tile with
       no edges)
   * - L2
     - A cluster outline that is not a multiple of the 90 um bump period puts
       the bumps in a different place over each cluster of the chip.
     - medium
     - Outline of 360 x 360 um (specification, section 7.1).
     - the cluster floorplan run, with the floorplan check
   * - L3
     - Two tiles in their last pass cannot give a writeback stream in global
       destination order.
     - medium
     - The order is ascending within each tile's range only, and tiles
       interleave freely (specification, section 4.8).
     - ``order``
   * - L4
     - New configuration taking effect while tiles still merge the previous
       batch changes the bounds or the fan-in under that batch.
     - high
     - The pending copy is loaded only while the cluster is idle
       (specification, section 4.10).
     - ``config`` (CONFIG while a batch drains), model checks
   * - L5
     - In the shared beat buffer a tile's last edge of a beat waits in its
       entry for the first edge of the tile's next share. A beat that leaves
       tile 0 with an unpaired edge, followed by ``D`` - 1 beats without an
       edge for tile 0, fills the buffer with entries that are never freed,
       and the edge stream stops. The first batch of ``random_beats`` contains this
       pattern for every ``D`` from 2 to 4.
     - high
     - The unpaired edge moves into the tile's row register and waits there
       for its partner, so the tile is done with the beat (specification,
       section 3.1).
     - ``random_beats``, model checks
   * - L6
     - With the run table at ``4F`` entries, ``F`` = 6 gives 24 runs, while
       512 edges into one destination form 43 runs at ``W`` = 6. The overflow
       case of R5 then lies beyond the batch bound and cannot be run.
     - high
     - ``RUNS`` = ``8F``, which is at least ``256/F`` for every ``F`` of 6 or
       more (specification, sections 4.4 and 4.6).
     - ``overflow``, model checks
   * - L7
     - The top level's own logic maps to 61,216 cells at the first synthesis,
       about three times the early estimate of 15,000 to 20,000, and the spine
       must hold it beside eight SRAMs.
     - medium
     - Spill controllers without data registers, a collector skid buffer per
       grant slot instead of per tile, and ``D`` = 2 from area and rate. The
       second synthesis maps the top's own logic to 38,920 cells, under the
       cluster's ceiling of 45,000 but above the estimate. In a 75.2 um
       spine it did not place (run r09). The cluster is 360 um wide with a
       132.8 um spine (specification, sections 3.2 to 3.4, 5.1, 7 and 11).
     - runs r03, r09 and r12
   * - L8
     - The distributor with ``D`` = 2 takes 6.87 edges a cycle on random
       unbalanced beats in ``random_beats``, no better than the 6.9 of a
       distributor that holds whole beats (O1). A third entry gives 8.9 and
       costs about 8,500 cells, which the cluster's cell ceiling does not
       allow.
     - high
     - Open. The rate is stated for unbalanced beats, and 16 edges a cycle
       needs every beat to carry two edges for each tile (specification,
       section 5.1).
     - ``random_beats``
   * - L9
     - At ``F`` = 6 the tile holds 5,899 flops and reaches 4,906 um2 of cells
       at its clock tree, against about 4,900 flops at ``F`` = 8 in the early
       estimate. A 52% routed tile then needs about 9,400 um2 of core, 110 um
       wide at the 88 um row height, which leaves the spine too narrow for the
       SRAMs and the top logic in a 270 um cluster. The 97.2 um tile held 60%
       and its global route did not converge (runs r07, r08).
     - medium
     - The tile is 113.40 x 88.02 um (52.0% at its clock tree) and the
       cluster 360 um wide (specification, section 7.2). The routed figure
       stays on the pending list until a routed tile gives it.
     - runs r10 and r12, the floorplan figures check
   * - L10
     - ``spl_end`` and ``res_end`` come from an unreset data flop and are
       unknown on the second and third edge of a core reset, so a four-state
       simulation from an unknown start shows an unknown control output.
     - medium
     - Both end outputs are qualified by their valid (interface datasheet,
       section 2).
     - the reset X check on the tile and cluster netlists
   * - L11
     - The ``rfd_valid`` pin enabled the clock gate of the tile's refill input
       register. With 60% of the period outside the tile and the gate clocked
       about 100 ps before its flops, the enable misses its check after the
       clock tree.
     - medium
     - The refill input register captures every cycle without a gate.
     - the tile's clock tree run
   * - L12
     - The cluster has no fabric register, so its fabric port budgets count
       from the clock pin. The fabric inputs run from their pins straight to
       the north tiles' pins, which the fabric trunk reaches 168 ps late at
       FF, and the minimum input delay of 0 ps then misses hold by 187 ps.
       No row lies between those pins for a delay cell.
     - high
     - None yet. A fix needs either a register or delay cells at the
       cluster's north edge, or a tile input window that counts the trunk's
       latency.
     - the cluster clock tree run (r15)

   * - L13
     - In the 360 um cluster the ingress and result buses of all eight tiles,
       about 1,860 wires, cross the SRAM columns, where only M6 runs across,
       and the distributor fills the 38 um between the columns from the
       south edge up. The cluster's global route overflowed by 39,488 after
       five extra rounds (run r18), and by 46,451 with the spine logic spread
       to a density of 0.42.
     - high
     - The cluster is 450 um wide, with a 222.8 um spine (specification,
       section 7.2). Its placement routed globally with no overflow at 27%
       usage.
     - the cluster global route run (r19)

   * - L14
     - The cluster's core grid leaves an M5 VDD strap 0.19 um from the left
       tiles' spine edge, with the M6 VDD straps ending on it, beside the
       tiles' M4 and M6 pins. The strap reaches no standard cell row. The
       detailed route kept 81 violations in that strip after 20 iterations
       (run r21, route A).
     - high
     - The cluster route stage removes the M5 straps and their vias within
       0.76 um of a tile's spine-facing edge and cuts the M6 straps back
       before detailed routing. The route then ended with 2 violations
       (route B), both at one pin inside the tile abstract's obstruction.
       The grid script now does the same once pdngen has built the grid
       (specification, section 9).
     - the routed cluster run (r21)
   * - C1
     - With no fabric register at the cluster, sign-off counts the 330 ps
       fabric budgets from the clock port, about 300 ps ahead of the tiles'
       fabric registers (run r21). The pass-through outputs then missed
       setup by 82.4 ps and the inputs hold by 229.6 ps at FF, although
       the paths across an abutment met their register-to-register budget.
       Padding the inputs would time them against a reference that no
       register sees.
     - high
     - The fabric reset is registered at the cluster, and that register is
       clocked at the tiles' mean fabric register latency, so sign-off
       counts the fabric budgets from the same point as the tiles'
       registers. No fabric item is waived and no fabric input is padded
       (specification, sections 8 and 10).
     - cluster sign-off slack and port items in ``func`` and ``shift``, flat
       timing at SS and FF
   * - C2
     - ``fabric_rst_n`` and ``core_rst_n`` crossed the cluster unregistered
       to the tiles (about 298 ps to the far row in run r21), so 330 ps
       outside the cluster and 298 ps inside exceeded the tile's 500 ps
       fabric window while both levels passed on their own. It was flat
       timing's worst path (-297.2 ps).
     - medium
     - Each reset is registered once in the cluster on its own clock, and
       the reset lengths follow the added stage (specification, section
       6).
     - flat timing, bench runs ``core_reset``, ``fabric_reset`` and
       ``both_resets``
   * - C3
     - The IR split of 0.4% for the tile and 2.0% for the cluster used the
       whole 2.4% and left nothing for the tile's M6 drop between the
       cluster's M7 taps, which neither level counts (0.064% in run r21).
       Both levels could pass with 2.464% at the simulated power, 3.08% at
       1.25 times.
     - medium
     - Tile 0.55%, cluster 1.75% and 0.10% for the M6 term. The M6 check
       fails above 2.4% in all, at the worse tap offset of the two column
       orientations (specification, section 9).
     - sign-off IR at both levels, ``checks/tile_m6_drop.py``,
       ``checks/ir_total.py``
   * - C4
     - The routed tile's registers spread over 64.1 ps at SS against
       26.6 ps at its clock tree stage (run r22). Four H-tree nets of 11 to
       16 loads over a 70 to 80 um box were routed 108 to 195 um, mostly on
       M4 and M5, and reached the far gates up to 48 ps later than the
       estimate. The spread set the tile's worst setup paths and most of
       its 8,453 hold buffers.
     - high
     - Every tile clock net above the leaves whose loads span more than
       40 um gets a level of buffers, one per group of four loads
       (specification, section 8). Run r23: spread 40.3 ps routed, setup
       -5.9 ps on 15 endpoints, 3,667 hold buffers, IR 0.298%.
     - ``checks/clock_trees.tcl`` and the tile's sign-off (r23),
       ``checks/cell_account.tcl``
   * - C5
     - The tile's timing views carry one arc a pin, the longest, so the
       cluster's sign-off reads hold at the tile outputs with the longest
       clock-to-output: 66 ps to spare where flat timing read -59.3 ps on
       ``pop_report`` to the spill controllers (run r21).
     - high
     - The tile holds its core outputs 60 ps and its fabric outputs 25 ps
       past its mean register arrival (specification, section 10).
     - flat timing at SS and FF
   * - C6
     - The tree builder leaves gated branches off the free one both ways.
       A copy of ``head_write``'s gate launched 95 ps late (-132.9 ps), and
       early gates had their leaves padded below the gate, which left the
       gate's clock pin early, so ``wb_ready`` into a collector gate missed
       by 89.6 ps (run r21).
     - high
     - Each clock gate is moved as a whole by the mean of its registers:
       lifted up its branch when late, delayed ahead of its clock pin when
       early (specification, section 8).
     - cluster sign-off slack
   * - C7
     - One distributor leaf net ran 136 um along a tile's pins from one
       buffer, and its flops' clock pins reached 160.9 ps of slew at TT
       against 60 ps (run r21).
     - medium
     - A clock net whose loads span more than 45 um gets copies of its
       driver on the same input net, one per 40 um of span (specification,
       section 8).
     - cluster sign-off clocks
   * - C8
     - The cluster balanced its registers to the tile's latency estimated at
       the tile's clock tree stage with the flow's port drivers (224.9 ps at
       SS in run r23), while the routed tile's view reads 204.1 ps, so the
       cluster's registers would have run about 20 ps late against the
       tiles'.
     - medium
     - The abstract stage writes the mean register latency that each view
       sees, and the cluster balances to it (specification, section 8).
     - cluster sign-off port skew, flat timing
   * - C9
     - The floorplan check held the gap between each tile and its SRAM to
       the 10 um of the channels between tiles, and judged the tile's
       utilization on the routed tile, where hold and repair cells count.
     - low
     - The check judges utilization at the clock tree stage and reports the
       routed figure, holds channels between tiles to 10 um, and holds each
       SRAM to a 224 um reach derived from the refill read's budget
       (specification, section 7.6).
     - ``tests/test_floorplan_figures.py``
   * - C10
     - Specification section 5.1 stated one record a cycle for the last pass
       of two long runs from the cycle model's seed 1 alone. Over seeds 1 to
       8 the model gives 0.95 to 1.00 and the RTL 0.96 to 1.00.
     - low
     - The section states the range and its cause, and the testbench holds
       every tile to 0.95 in the steady window.
     - ``forecast``
   * - C11
     - The cluster's fabric reset register headed tile 0's fabric chain, so
       the stitch drove ``u_tile0/scan_in[4]`` from the register rather than
       from the port. The sign-off's equivalence check accepts inserted scan
       logic at ports only, and failed on the tile pin (run r25).
     - medium
     - The register ends the chain instead, between ``u_tile0/scan_out[4]``
       and the port ``scan_out[4]``, so the tile's pins keep their
       synthesized nets.
     - cluster sign-off equivalence, ``checks/scan_shift.py``
   * - C12
     - Synthesis named each spill controller's ``g_leaf[n].key`` registers
       after the unnamed ranking block's local array (``$104.key``), and the
       sign-off's RTL check found no partner for 258 of them (run r25).
     - low
     - The ranking block is named (``rank_tree``), which changes no logic.
       The synthesized cluster then holds all 384 key flops under their RTL
       names.
     - cluster sign-off RTL check
   * - C13
     - Each ECO round repairs on the routed database and then reroutes the
       whole block, which moved the worst path by 6 to 20 ps a round. The
       tile's third round repaired to +0.8 ps and read -5.7 ps after its
       reroute (run r26), so a margin alone does not converge.
     - medium
     - The ECO stage ends with swaps of the failing paths' data cells to
       their SLVT twins, which share footprint and pins, so no wire changes.
       The SPEF for it is written in a session of its own, since extraction
       drops the router's patches from the database in memory.
     - run r28 (tile SIGNOFF PASS), run r27
   * - C14
     - The units gate their handshake outputs with the core reset, and
       synthesis merged every copy of the reset pipeline's second flop into
       one, whose tree reaches every unit. The tiles' ``spl_ready`` sat
       behind seven buffer levels of it and missed setup by 36 ps with every
       cell already SLVT (run r27). The one flop left for the units'
       registers and clock gate enables still led the cluster's worst setup
       paths at SS (-10.1 ps in run r31, +5.2 ps into the decoder in run
       r38), so another layout of the same design could miss.
     - medium
     - The second flop is copied in the RTL for the registers and clock
       gates of each unit, and for the handshake gates of the distributor,
       the collector and each spill controller; synthesis keeps the 21
       flops apart. The copies load the same first flop, so no output
       changes in any cycle (specification, sections 6 and 13).
     - ``core_reset``, ``both_resets``, run r29
   * - C15
     - The cluster's clock trunk ran unrepeated wires of 178 um from the port
       buffer to the spine centre and 111 um from each row buffer to its tile
       pins, and the global router chose their layers by congestion. The tile
       pins arrived 346 ps after the port at the clock tree stage and 430 to
       472 ps after it at the stage's global route (run r31), so setup read
       -103.6 ps there and the ECO round chased the difference.
     - high
     - Every trunk wire longer than 60 um is split by evenly spaced repeaters
       of the trunk's buffer, the same number on every path to a tile pin
       (specification, section 7.6).
     - cluster global route of run r32 (tile pins within a few ps of the
       clock tree stage, setup -21.0 ps)
   * - C16
     - The fabric port budgets count from the fabric reset register, whose
       delay chain the clock tree stage sets on placement estimates at SS.
       Routed, the register clocked 72.7 ps after the tiles' fabric registers
       at SS and 34.9 ps at FF (run r31), so the cluster judged its fabric
       inputs from a late point, and only flat timing saw the hold miss at
       ``fabric_rst_n`` (-27.4 ps at FF).
     - medium
     - The ECO round sets the chain again on the extracted parasitics before
       it repairs, to the length whose worst error over SS and FF is least
       (specification, section 7.6).
     - the step on run r31's routed database (8 to 5 cells, +10.1 ps at SS
       and -5.3 ps at FF); not yet in a full run
   * - C17
     - The outer tiles stand 0.24 um inside the die and their M6 pins stop
       1.08 um short of the outer edge. pdngen took that strip for a channel
       and filled it with M6 straps reaching over the tiles' edges, and on the
       tile of run r32, whose M6 wiring near the edge differed, it could not
       fill it and the cluster floorplan stopped (PDN-0179).
     - medium
     - The strips are blocked on M6 while the grid is built, so the tiles join
       the grid only through their M6 pins under the M7 straps (specification,
       section 9).
     - cluster floorplan of run r32, with r31's and r32's tile abstracts
   * - C18
     - At a placement target of 0.55 the distributor's block south of the
       spine centre filled 44 to 66% of its 10 um bins, and the detailed
       router took its nets round the block: 7% of the cluster's nets over
       3 fF came out of extraction with more than 1.5 times the global
       route's wire RC, 85% of them in that block. The ECO round's reroute
       stopped there with 57 violations, 13 of them shorts (run r32).
     - high
     - The spine is placed at a target of 0.45, which leaves the block at
       36 to 57% (specification, section 7.1).
     - run r33 (the first route and the ECO round's reroute clean by their
       9th iteration)
   * - C19
     - The rows stop at each SRAM's halo, so the rails beside an SRAM reach
       an M5 strap from one side only. Two large clock buffers at those rail
       ends read 13.3 mV of VSS drop, 1.90% against the cluster's 1.75%
       (run r32).
     - medium
     - Clock buffers, inverters and gates within 5 um of an SRAM's side are
       moved that far out before legalization (specification, section 8).
     - run r33
   * - C20
     - A scan input 70 um from the SLVT hold buffer that drives it ended
       0.07 ps over the 320 ps slew limit; the threshold swaps could not
       make its driver faster (run r33's first ECO round).
     - low
     - After the swaps, the loads of such a net move to RVT, the flavour
       with the smallest input capacitance, where they keep 25 ps of setup
       slack (the cluster's ECO stage, flow/agg_cluster/slew_loads.tcl).
     - run r33
   * - C21
     - Copies of upper-level clock buffers, made for long nets, hung on the
       level-2 net above them and stretched it to 247 um. One copy clocked
       tile 7's spill controller 110.6 ps after the level-2 buffer at FF,
       about 90 ps after its neighbours, and flat timing missed hold by
       48.5 ps from tile 7's ``pop_report`` registers into it. The
       ``batch_done`` register hung 130 um from its clock driver and read
       123.0 ps of clock pin slew at TT (run r33).
     - high
     - Driver copies are made on leaf nets only, and a register clock pin
       more than 80 um from its driver gets a buffer halfway (specification,
       section 8).
     - run r34
   * - C22
     - The 544 pass-through ports run straight to the tile pins, and no row
       lies between those pins and the die edge for a buffer. Sign-off's
       port buffer item judges the cluster with the tiles as abstracts and
       fails each of them, although each tile pin meets exactly one buffer
       inside the tile.
     - low
     - None in the layout. The item stays open under a pending row, and
       checks/pass_through_buffers.py shows on both levels' DEFs that each
       such port meets one tile pin over at most 1.49 um of wire and that
       pin one buffer.
     - the pass-through buffer check (r33, r34)
   * - C23
     - With upper levels left uncopied, the late port register rule lifted
       five registers onto an upper net whose routed wire reached them
       about 80 um from its driver, and they read 73.1 to 82.4 ps of clock
       pin slew at TT (run r34).
     - medium
     - A buffer at the five registers on their own net, put in by the ECO
       round (run r35), took the worst pin to 45.3 ps, but it put them
       51.2 ps after the mean arrival at SS against 47.15 ps, and it was
       taken out of the flow. The cause was then found (case C25); with it
       fixed no port register is lifted, and the worst register clock pin
       reads 40.8 ps at TT.
     - runs r35 and r36
   * - C24
     - With that buffer in place, a scan hop from one register's QN
       straight into the next one's SI read -0.09 ps of hold at FF after
       the threshold swaps, with no data cell to slow (run r35).
     - low
     - The capturing register moved to its slower twin (+2.07 ps) in run
       r35. The step left the flow with the buffer of case C23.
     - run r35
   * - C25
     - Registers that the tree builder hangs on an upper clock net were
       balanced as if that net were a leaf: two delay buffers ahead of the
       level-3 buffer ``clkbuf_3_2_0`` put its eleven leaves 68 to 87 ps
       after the median at SS. The port registers on those leaves were
       lifted onto the upper net itself, which broke the clock pin slew
       limit (case C23); the register spread reached 110.0 ps at sign-off,
       and spill controller 1's leaves, 46 to 50 ps late, made flat timing
       miss hold by 39.5 ps from tile 1's ``pop_report`` registers (run r34).
     - high
     - On a net that drives clock buffers the delay buffers go ahead of its
       early registers alone, and a leaf more than 20 ps late takes its
       driver's clock from higher up its branch, one leaf onto a net a pass
       (specification, section 8).
     - run r36
   * - C26
     - The tile's views carry no input transition limit and their input
       checks are scalars found with an ideal edge. The cluster drove tile
       pins with edges of up to 597 ps at SS, and a 298 ps edge on tile 7's
       ``core_rst_n`` made the first cell inside the tile take 210.7 ps
       where the tile's own timing has 24.4 ps: flat timing missed setup by
       10.0 ps where the view's check had 166.1 ps to spare (run r34).
     - medium
     - Each data input of the tile's views carries a 150 ps transition
       limit, which the cluster's repair meets and its sign-off checks
       (specification, section 10). On run r34's placement, repair met it
       on every tile pin with 585 buffers. In run r36 the ECO round's
       repair left two pins over it (162.6 and 154.8 ps). The ECO round
       buffers tile pins over 120 ps ahead of its repair, and once the
       repair is done it buffers any pin over 120 ps or whose net got a new
       driver over 40 um away, since the estimate of such a net read 135.5 ps
       where r37's extraction read 174.8 ps. In run r38 the first pass
       buffered 20 pins, the second none, and no tile pin was over (worst
       146.6 ps at ``u_tile0/scan_en``).
     - runs r36 to r38 (flat setup +5.2 ps at SS; no pin over in r38)
   * - C27
     - The views carry the latest clock-to-output arc of each pin, 300 ps
       at FF for tile 1's ``rfq_pop[1]``, whose earliest flat path takes
       about 218 ps, so neither the cluster's hold repair nor its sign-off
       saw the paths into spill controller 1 (run r34).
     - high
     - The cluster's constraints count the tiles' early arcs at 0.70 of
       the view (specification, section 10). On run r34's routed cluster
       that showed 51 hold misses at FF, worst -41.9 ps, against flat
       timing's -39.5 ps, all into spill controller 1.
     - run r36 (flat hold on those paths met)
   * - C28
     - The clock tree stage buffers a register clock pin more than 80 um
       from its driver after the late port register rule has judged the
       register, so the rule never sees the buffer's delay. In run r36
       ``batch_done``'s register ended 48.05 ps after the mean at SS
       against the 47.15 ps port window.
     - low
     - The clock tree stage buffers remote pins before that rule, and a
       late register moves up with its remote buffer.
     - run r37 (core port skew 20.8 ps at SS)
   * - C29
     - Flat timing counts a fabric input's delay from a tile fabric
       register's early clock arrival and the capturing register's clock
       late over the same trunk, with no reconvergence credit between the
       two, so ``fbus_l_in[131]`` into tile 3 read -3.1 ps of hold at FF
       in run r36 (+1.5 ps in run r34) with 41.6 ps of data cells.
     - low
     - The tile's fabric inputs keep 10 ps of hold margin (minimum input
       delay -10 ps).
     - run r37 (flat hold +1.6 ps at FF)
   * - C30
     - The read-ahead ranked leaves on the upper 8 bits of their last
       keys with ties to the lowest leaf, so two runs that share their
       upper byte tied at every compare and the staging filled with leaf
       0's records: the last pass of two runs of 64 gave 0.56 to 0.61
       records a cycle against the floor of 0.95.
     - high
     - The ranking compares the whole 16-bit key (section 4.4).
     - bench run ``forecast`` (worst tile 0.970; 0.591 before the fix)
   * - C31
     - The last-key registers had no reset and the ranking read a leaf's
       key before its first load, so in four-state simulation of the
       netlist ``edge_ready`` and ``wb_valid`` went unknown once a later
       pass began; the reset check idled after reset and never got there.
     - medium
     - The last-key registers are cleared in reset (section 6). The reset
       check runs batches through middle and last passes with a fabric and
       a core reset in the traffic.
     - the reset X check (fails before the fix)
   * - C32
     - Both modes held ``scan_en`` by case analysis at both levels, so no
       path from it to a scan flop or clock gate was timed in a signed-off
       mode while the integration notes gave it a budget.
     - medium
     - The shift mode leaves it free at both levels and the tile's views
       carry its checks; the flow repairs its hold (integration notes,
       section 7).
     - run r37 (shift setup +1,734 ps at the tile, +4,721 ps at the
       cluster)
   * - C33
     - Power and IR were averaged over the whole peak run, reset, drain
       and two-tile last passes included, rather than over the peak
       window that the IR limit is set on.
     - high
     - Power, IR and the handed-over activity are taken over the peak
       run's steady window at both levels. The cluster's drop then read
       2.818% against its 1.75% (run r37), most of it in the sheet of the
       M8 and M9 straps between the bumps. Their straps are now 1.8 um
       pairs at an eighth of the bump pitch (specification, section 9).
     - run r38 (1.523% VDD, 1.528% VSS; 2.512% at 1.25 times the power at
       the worst tile instance)
   * - C34
     - The ECO round repairs slew before its reroute, and the reroute
       lengthened a scan enable net from one BUFx16f (SLVT) to eight
       distributor clock gates, 157 um across: two SE pins read 335.9 ps
       against 320 ps at sign-off, with no driver left to swap (run r39).
     - medium
     - After the swaps, each net with a load over 288 ps gets one buffer
       midway to its far loads, and only the changed nets are routed again
       (specification, section 10).
     - run r40 (12 buffers; no slew pin over at sign-off)
   * - C35
     - Flat timing counts the core port budgets from a register 64.3 ps
       later at SS than the cluster's own mean, since it counts the tiles'
       registers too, and the tiles' views read hold on their data pins up
       to 8.2 ps better than flat timing. Flat timing missed setup by
       13.2 ps from ``wb_ready`` and hold by 0.8 ps into tile 0's ingress,
       where the cluster's sign-off passed (run r39).
     - medium
     - A last stage swaps thresholds alone: input paths under 80 ps of
       setup slack to SLVT, paths into tile pins under 15 ps of hold slack
       one threshold slower (specification, section 10).
     - run r40 (flat +4.2 ps setup at SS, +3.2 ps hold at FF)
   * - T1
     - The edge stream enters the south edge and the writeback leaves the north
       edge (requirement 7), and the specification holds the edge stream and
       the configuration load until the end beat has left (section 4.10). In
       the trial of the near-square outline the path from the ``wb_ready``
       register in the north to the distributor in the south runs 375 um
       against 320 um on the current outline. Its slack falls from -2.3 ps to
       -50.9 ps at placement and from -42.1 ps to -123.5 ps after the clock
       tree, so the 450 um tall cluster misses 1.06 GHz at SS by three times
       the current miss. The loss from placement to the clock tree grows from
       39.8 ps to 72.6 ps, so skew between the two ends of the register tree
       is part of it.
     - high
     - The 450 um height cannot be taken with the frozen RTL. It needs a
       register stage on this crossing, an RTL change whose reason is the
       trial's timing report, and the interface datasheet must allow the cycle
       that it adds before the stream reopens. Without that change the 360 um
       height stays. The current outline still misses by 42.1 ps after the
       clock tree and needs its own fix in either case.
     - Flat timing at SS after routing on the chosen outline, worst path from
       the ``wb_ready`` register, and a testbench run with a batch directly
       behind a FLUSH. The end beat is registered in the collector (commit
       5b315cf) and the interface datasheet gives the added cycle; the bench
       checks that ``edge_ready`` stays 0 in the cycle after each end beat and
       rises in the next (90 end beats over the 12 runs, every run failing on
       the previous RTL), and run r31 (360 um outline) no longer has the path
       among its misses
   * - T2
     - Requirement 7 asks for a near-square tile at 52% utilization. Four rows
       in 360 um give a 90 um row pitch and cap the tile at 88.02 um, and the
       9,551 um2 core that 52% needs (run r10) then makes it 113.40 um wide,
       an aspect ratio of 1.29. A tile within 1.1 of square needs a height of
       about 95 um, and four such rows do not fit in 360 um, so the next
       height on the 90 um bump period is 450 um. The current outline
       therefore cannot be near square at ``F`` = 6, and section 7.2 describes
       the width-only growth without saying that it departs from the
       requirement.
     - medium
     - A decision for the architects between a 450 um tall cluster with the
       fix of T1 and the current 360 um cluster with a tile of 1.29. If the
       current outline stays, section 7.2 states the aspect ratio as a
       departure from requirement 7, with the row pitch that a 360 um height
       allows as its reason.
     - Floorplan check in CI (outline, utilization, pin sides) against the
       outline that the specification records
   * - T3
     - ``spl_data`` drives the SRAM write data pins straight from the tile's
       port flops (section 10), and the tile holds its core outputs stable for
       only 60 ps after its mean register arrival. Section 7.6 lets the SRAM
       clock arrive up to 100 ps after the tile's registers (88 ps at SS in
       run r21), and no rule bounds it for hold. A write data bit can then
       change inside the SRAM's hold window. The trial read -82 ps of hold at
       FF from tile 0 to SRAM 0's write data after global route.
     - high
     - Give the SRAM clock pins a window against the tile's mean register
       latency at SS and FF, late by no more than the tile's 60 ps less the
       SRAM's hold time and the 8 ps uncertainty, and rebalance the shares of
       section 7.6 with the smaller late figure. Otherwise the cluster flow
       repairs hold on the eight ``spl_data`` buses, with the added delay
       counted in the 566 ps outside the tile.
       The first way was taken: each SRAM clock pin hangs on its row's tile
       trunk behind delay buffers (sections 7.6 and 8). In run r29 their
       number was set by the write data's hold on the tile's view, which
       carries only the latest clock-to-output, and flat timing read
       -38.0 ps of hold at FF. Since run r30 the SRAM clock is set at least
       20 ps ahead of the tile's mean register arrival at SS and FF (31.3 and
       53.2 ps ahead at the clock tree stage), and the write data are no
       longer among the worst hold paths of r30's flat timing, whose report
       does not give their slack.
     - Cluster hold at FF after routing with extracted parasitics, flat
       timing at FF, and the clock tree stage report of SRAM clock arrival
       against the tile registers at SS and FF
   * - T4
     - The tile keeps its area but changes shape under the 45 um bumps. Each
       tile covers 4 bumps (2 VDD, 2 VSS) instead of 6, so the eight tiles sit
       under 32 of the 80 bumps instead of 48 at unchanged power. The 112.32 um
       row pitch is not a multiple of the 90 um bump period, so the four rows
       lie at 4.80, 27.12, 49.44 and 71.76 um against it and one row's worst
       tile no longer stands for the others. If the cluster's drop at a tile
       followed the bumps above it, the 1.238% at ``u_tile0`` (run r21, an
       estimate) would become about 1.86%, over the cluster's 1.75% share. The
       trial reports no IR result.
     - medium
     - Run the cluster's static IR on the proposed outline before it is
       chosen, and keep the split of section 9.1 only if every tile instance
       meets it. Otherwise add M8 and M9 pairs over the tiles.
     - Cluster static IR at 1.25 times the peak power, ``checks/ir_total.py``
       on all eight tile instances, ``checks/ir_map.py``
   * - T5
     - The M6 term of section 9.2 grows with the square of the distance from
       a tile's M6 strap end to its last M7 tap. At 9 um tap spacing its
       0.10% share allows about 8.5 um, against 6.81 um and 0.064% in run r21.
       The draft starts the M7 straps at 3.338 um to clear the spine edges and
       does not bound that distance. A strap of that series falls at
       264.338 um, 0.022 um west of the right tiles' core at 264.360 um. If
       the tile's straps end at its core and no via lands there, the next tap
       is 8.98 um in and the term is about 0.11% on that rail. The table of
       section 9.2 is still that of run r21.
     - medium
     - Choose the M7 start from the tap distance on both rails and both column
       orientations, keeping it under 8.5 um (under 6.81 um keeps the present
       figure), and redo the table of section 9.2 on the new positions.
     - ``checks/tile_m6_drop.py`` on the cluster layout of the new outline
   * - T6
     - The cluster turns from 450 x 360 um to 360 x 450 um, so the chip places
       its 16 clusters, the fabric bus abutments and the graph fetch unit
       differently, and ``fbus_l_*`` and ``fbus_r_*`` move to x of 0.24 to
       96.79 um and 263.28 to 359.83 um. The draft leaves section 7.4
       unchanged, although the ingress and result buses now cross the SRAM
       column between SRAMs, which face only the outer 9.7 um of each tile's
       spine edge. It cites a tile limit of 10,000 um2 that neither document
       gives, and it says the tile rows meet the 0.27 um cell rows, while the
       4.800 um origin lies on the 0.192 um track grid only. Section 9 still
       counts the bumps over a 450 x 360 um cluster. The trial stops at global
       route, while the 132.8 um spine of case L13 did not route.
     - low
     - Integration accepts the new footprint and fabric pin positions before
       the outline changes. Sections 7.4 and 9 are rewritten for it, the
       10,000 um2 figure is sourced or dropped, and the row claim is limited
       to the pitch.
     - Detailed route and DRC of the cluster on the new outline, and a
       comparison of the cluster abstract's pins against the integration
       notes

2. Findings by run
==================

The bench runs and flow runs that cover the findings are listed below by run.

========================================== ==========================================
Run                                        Findings
========================================== ==========================================
``peak``                                   O1, O2, R3
``random_beats``                           O1, O2, B6, L5, L8
``middle_pass``                            O4, R3, B5
``order``                                  O4, O5, B5, L3
``corner_beats``                           O3, R2, B6, L1
``config``                                 R2, L4
``backpressure``                           R1
``core_reset``, ``fabric_reset``           R4, C2
``both_resets``                            R1, R4, C2
``overflow``                               R5, L6
``forecast``                               C10
the cluster IR run                         B1, C3
the placed and routed tile runs            B2, B3, L9, L11, C4
the first placed cluster run               B3, L7
the cluster clock tree run                 L12
the cluster global route run               L13
the routed cluster run                     L14, C1, C6, C7, C8
flat timing of the routed cluster          B4, C1, C2, C5, C8
the cluster floorplan run                  L2
the reset X check                          L10
the floorplan figures test                 C9
the IR checks' tests                       C3
the outline trial (r24)                    T1, T2, T4, T5, T6
cluster hold at FF after routing           T3, runs r29 and r30
the cluster's equivalence and RTL checks   C11, C12
the tile of run r28                        C13
the reset bench runs and run r29           C14
run r32                                    C15, C17
run r33                                    C18, C19, C20
run r34                                    C21, C23
run r35                                    C23, C24
run r36                                    C23, C25 to C29
run r37                                    C28, C29, C32
run r38                                    C26, C33
run r40                                    C34, C35
bench run forecast, the reset X check      C30, C31
the pass-through buffer check              C22
the fabric register step on r31            C16
========================================== ==========================================

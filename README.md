# Oriel-AGG

Oriel-AGG is the sparse neighbor aggregation cluster of a graph neural network
inference accelerator, in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). Edge
beats of 16 edges enter on a 512-bit valid/ready stream, a distributor steers
each edge by destination range to one of eight tiles, and each tile multiplies
two edges a cycle into four INT8 features, sorts and sums the partial products
by destination in a six-leaf merge tree, and spills sorted runs into its own
256x128 SRAM. Later passes merge the runs back, and the results leave as 112-bit
records on a 256-bit writeback port. The design is hardened at two levels:
`agg_tile`, placed eight times, and the top level `agg_cluster`, which holds the
tiles, eight `fakeram_256x128` macros and the shared logic.

![Routed cluster: tiles in two columns, SRAMs and shared logic in the spine](runs/pictures/agg_cluster_finish_r34.png)

The picture is the routed cluster of run r34 (450 x 360 um), cells and macros
without wiring, drawn by flow/lib/picture.tcl and reduced by
flow/lib/shrink_png.py. The distributor fills the spine between the SRAM
columns of row 0, and each spill controller sits between its tile and its
SRAM.

## Status

The tile is **signed off**; the cluster is **open** on two items, and so the
design as a whole is not signed off. The run of record is run r34, `make
signoff`'s recipe on both levels with the flow of commit 2e13194, resumed at
the cluster's clock tree stage on r33's build (the tile's files are r33's).
The RTL is frozen at commit f9b85ad with four changes since: each reset is
registered once in the cluster (commit efa90f5), the spill controller's
ranking block is named so that synthesis keeps its key registers' names
(commit 43e474e, no logic change), the core reset's second flop is copied
for the units' handshake gates (commit b40e024, no change of any output in
any cycle), and the collector registers the end beat's transfer (commit
5b315cf), so that `wb_ready` no longer crosses the die to the distributor in
one cycle and the stream reopens one cycle later after an end beat (review
case T1; specification sections 4.10 and 13). The tile is 113.40 x 88.02 um
and the cluster 450 x 360 um.

The tile's sign-off in r34 is SIGNOFF PASS with 27 checks passed: setup
+5.2 ps at SS, hold +8.9 ps at FF, no slew pin over, clock pin slew 47.8 ps
at TT, IR drop 0.299% VDD and 0.225% VSS against 0.55%, power 9.40 mW at
TT.

The cluster's sign-off in r34 is SIGNOFF OPEN with 27 checks passed: setup
+5.1 ps at SS, hold +0.2 ps at FF, no slew pin over, port skew 43.2 ps
against 47.15 ps, routing, LVS and DRC clean, IR drop 1.215% VDD and 1.163%
VSS against 1.75% (estimates). Two items stay open. Five port registers
that the clock tree stage lifted onto an upper net read 73.1 to 82.4 ps of
clock pin slew at TT against 60 ps (r33: `batch_done`'s at 123.0 ps, now
buffered). A buffer at those registers by ECO (run r35) took the worst pin
to 45.3 ps but put them 51.2 ps after the mean arrival against the 47.15 ps
port window, so it left the flow. The 544 pass-through ports run straight
to the tile pins, and sign-off's port buffer item, which reads the tiles as
abstracts, fails each of them. That row is a `tool:` row: each such port
meets one tile pin over at most 1.49 um of wire, and that pin meets exactly
one buffer inside the tile, which the project's own check
checks/pass_through_buffers.py shows on both levels' layouts (review case
C22).

Of the project's own checks on r34, scan shift (44 chains, 55,703 flops),
reset X, the clock tree check, the floorplan and layout figures, the cell
account, the pass-through buffer check, the tile M6 drop and the IR check at
1.25 times the power pass. Flat timing fails. Hold misses by 39.5 ps at FF
and 1.2 ps at SS from tile 1's `pop_report` registers into its spill
controller, which the cluster's sign-off passes on the tile's view. The
view carries one clock-to-output arc a pin, the latest, about 77 ps after
the earliest flat path at `rfq_pop[1]` at FF (measured on r33). Setup misses by 10.0 ps at SS from
the cluster's core reset register into tile 7. r33's -48.5 ps into tile 7's
spill controller, whose clock an upper-level copy delayed by about 90 ps, is
gone. `make activity` and `make handoff` ran on r34 (section 2 of
doc/integration.rst).

signoff/pending lists every open sign-off item with its figure.

The targets against the measured results are listed below. Each figure names
the run that made it (runs/runs.rst): r28 at commit 9d480f5, r34 at commit
2e13194.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 943 ps | tile +5.2 ps (signed off); cluster +5.1 ps; flat -10.0 ps on the core reset into tile 7 (open) | r34 |
| Fabric clock | 833 ps | met at both levels | r34 |
| Hold | 8 ps uncertainty, SS and FF | tile +8.9 ps at FF; cluster +0.2 ps at FF; flat -39.5 ps at FF on tile 1's `pop_report` paths (open) | r34 |
| Clock pin slew, port skew | 60 ps at TT, 5% of the period | tile 47.8 ps, 19.2 ps; cluster 82.4 ps on 5 pins (open), 43.2 ps | r34 |
| Routing | no violation, LVS and DRC clean | clean at both levels | r34 |
| Cluster throughput | 16 edges a cycle | 16.000 in the steady window (bench `peak`) | bench |
| Tile utilization | 52% | 52.0% at the clock tree, 53.8% routed | r34 |
| Tile aspect | near square | 1.29 (open; near-square trial placed 48.6 ps worse) | r23, r24 |
| Placed instances | about 215,000 | tile 32,345, cluster 66,876, 325,636 in all (open) | r34 |
| Top-level cells (synthesis) | at most 45,000 | 42,151 logic cells (sign-off size check) | r34 |
| SLVT share | at most 32% | tile 8.1%, cluster 13.7%, flat 9.2% (flow count) | r34 |
| Line and branch coverage | 90% | 100% and 100% at both levels | bench |
| Mutants | 85% of 30, 70% of 20 control | tile 30 of 30 and 18 of 20; cluster 28 of 30 (1 proved equivalent) and 20 of 20 | r34 |
| Static IR drop, per rail | 0.55% tile, 1.75% cluster, 0.10% M6, 3% at 1.25 times | tile 0.299% VDD, 0.225% VSS; cluster 1.215% VDD, 1.163% VSS; worst tile instance 1.972% at 1.25 times (u_tile0 VDD, checks/ir_total.py); estimates | r34 |
| Power at TT | | tile 9.40 mW; cluster 145.5 mW (estimate) | r34 |

## Build and test

The tools below are required, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, OpenSTA and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Python 3 with pytest and docutils runs the models and the
document check.

| Command | What it does |
|---|---|
| `make test` | the landing checks: reference model tests, document check, bench, mutants and coverage at both levels, the tile through global placement, the floorplan check and early sign-off at both levels; ends with a pass/fail count |
| `make place LEVEL=agg_tile` | one stage of the flow (`synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `abstract`) for one level; the ECO stage runs three rounds at the tile, each rerouting the block inside its guides, one at the cluster (its reroute converged in runs r30, r31 and r33; `ECO=0` skips it), and then threshold swaps on the routed database, which change no wire, at levels that ask for them swaps for slew and hold, and at the cluster load swaps for slew misses whose driver is already SLVT |
| `make checks` | the project's own checks: scan shift, reset X, flat timing, clock trees per corner, floorplan and layout figures, IR map with its worst instances, tile M6 drop, IR of each tile instance at 1.25 times the power, cells by kind at each stage, and the tile buffers behind the pass-through ports (the stand-in for sign-off's port buffer item, see Status) |
| `make activity` | the bench's peak workload on the final netlists of both levels, writing the SAIF activity for power and IR (not committed) |
| `make handoff RUN_agg_tile=rNN RUN_agg_cluster=rNN` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, activity), each LEF, GDS and Liberty view read back, and a manifest naming run and commit |
| `python3 flow/lib/signoff_report.py --run ... --commit ...` | writes doc/signoff_report.rst from both levels' sign-off results and the project's checks |
| `make signoff` | both levels from a clean checkout to GDS, the tile's sign-off on 2 threads beside the cluster's flow, then the cluster's `signoff run` and `make checks`; its run time goes to build/signoff_runtime.txt (5 h 0 min at 13 threads in run r31, 3 h 54 min of it to GDS; runs r32 to r34 were restarted, see their records) |

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface datasheet, integration notes, design review table, IR and timing report |
| rtl/ | SystemVerilog: rtl/tile, rtl/top, wrappers in rtl/common |
| tb/, tests/cases/ | cluster and tile testbenches, and the generated stimulus and expected results |
| model/ | bit-exact reference model and cycle model |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | Tcl flow library and per-level setup, floorplan, power grid, clock and ECO files |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration per level and the pending list |
| runs/ | run table, run records and layout pictures |

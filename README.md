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

![Routed cluster: tiles in two columns, SRAMs and shared logic in the spine](runs/pictures/agg_cluster_finish_r36.png)

The picture is the routed cluster of run r36 (450 x 360 um), cells and macros
without wiring, drawn by flow/lib/picture.tcl and reduced by
flow/lib/shrink_png.py. The distributor fills the spine between the SRAM
columns of row 0, and each spill controller sits between its tile and its
SRAM.

## Status

The tile is **signed off**; the cluster is **not**. The run of record is run
r36, `make signoff` at 11 threads with the flow of commit c380ffd, on r34's
tile build (the same tile files, which a rebuild from an empty build folder
reproduced byte for byte apart from time stamps), so make wrote the tile's
views again and built the cluster from synthesis. The RTL is frozen at
commit f9b85ad with four changes since: each reset is registered once in the
cluster (commit efa90f5), the spill controller's ranking block is named so
that synthesis keeps its key registers' names (commit 43e474e, no logic
change), the core reset's second flop is copied for the units' handshake
gates (commit b40e024, no change of any output in any cycle), and the
collector registers the end beat's transfer (commit 5b315cf), so that
`wb_ready` no longer crosses the die to the distributor in one cycle and the
stream reopens one cycle later after an end beat (review case T1;
specification sections 4.10 and 13). The tile is 113.40 x 88.02 um and the
cluster 450 x 360 um.

The tile's sign-off in r36 is SIGNOFF PASS with 27 checks passed, and its
`signoff run --release` is SIGNOFF PASS with 28: setup +5.2 ps at SS, hold
+8.9 ps at FF, no slew pin over, clock pin slew 47.8 ps at TT, IR drop
0.299% VDD and 0.225% VSS against 0.55%, power 9.40 mW at TT.

The cluster's sign-off in r36 is SIGNOFF FAIL with 27 checks passed: setup
+5.0 ps at SS, hold +1.1 ps at FF, clock pin slew 40.8 ps at TT, register
skew 108.3 ps at SS, routing, LVS and DRC clean, IR drop 1.215% VDD and
1.163% VSS against 1.75%, 145.6 mW at TT (estimates). Two items failed that
were not on the pending list when it ran, each by a few picoseconds, and a
third is the open `tool:` row; signoff/pending now names each with its
cause:

- Two tile input pins are over the 150 ps input transition limit that the
  tile's views carry since r36, `u_tile7/scan_in[2]` at 162.6 ps and
  `u_tile3/ing_data[111]` at 154.8 ps at SS. The ECO round's repair left
  these two nets (167.7 and 154.8 ps before it); why was not traced.
- `batch_done`'s register is 48.05 ps after the mean register arrival at SS
  against the 47.15 ps port window: its clock pin hangs behind the buffer
  that the clock tree stage puts halfway to a remote clock pin, after the
  late port register rule has judged it.

The cluster's `signoff run --release` was not run: an open item fails it.
- The 544 pass-through ports run straight to the tile pins, and sign-off's
  port buffer item, which reads the tiles as abstracts, fails each of them.
  That row is a `tool:` row (tried again with signoff 1.6d, the same 544
  ports): each such port meets one tile pin over at most 1.49 um of wire,
  and that pin meets exactly one buffer inside the tile, which the
  project's own check checks/pass_through_buffers.py shows on both levels'
  layouts (review case C22).

r36 closed r34's open items at their causes (run record
runs/r36-clean-signoff.rst; review cases C25 to C27). The clock tree
stage's leaf balancing had put two delay buffers ahead of an upper-level
clock buffer for one register hung on its net, so eleven leaves arrived 68
to 87 ps late, and five port registers lifted onto that net failed the
clock pin slew limit; the worst register clock pin now reads 40.8 ps at TT. The tile's views now carry a 150 ps input
transition limit, since their input checks were found with an ideal edge
(the core reset into tile 7 had missed setup in flat timing by 10.0 ps), and
the cluster's constraints count the tiles' early arcs at 0.70 of the view,
since a view carries only the latest clock-to-output arc (tile 1's
`pop_report` paths had missed hold in flat timing by 39.5 ps).

Of the project's own checks on r36, scan shift (44 chains, 55,703 flops),
reset X, the clock tree check, the floorplan and layout figures, the cell
account, the pass-through buffer check, the tile M6 drop and the IR check at
1.25 times the power pass. Flat timing fails by 3.1 ps of
hold at FF on one fabric input, `fbus_l_in[131]` into tile 3's
`fbs_data[131]`: the input delay counts from a tile fabric register's early
clock arrival while the capturing register's clock is late-derated over the
same 200 ps trunk, and no reconvergence credit applies between them (r34:
+1.5 ps on the same path). Setup passes at +2.8 ps at SS and the other hold
paths at +0.5 ps at FF. `make activity` ran on r36 (the peak workload on
both final netlists, bench checks passed). `make handoff RUN_agg_tile=r36
RUN_agg_cluster=r36` stopped at one read-back: the cluster's TT view times
`wb_ready` into `batch_done`'s register with 14.4 ps less slack than the
sign-off, where the check allows 5 ps (not traced; the same register misses
the port window). The hand-off of record therefore stays r34's (section 2
of doc/integration.rst).

Release 1.0 is not made: it needs SIGNOFF PASS at both levels under the
release bars (doc/release_notes.rst lists each step's verdict).

signoff/pending lists every open sign-off item with its figure.

The targets against the measured results are listed below. Each figure names
the run that made it (runs/runs.rst): r36 at commit c380ffd.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 943 ps | tile +5.2 ps (signed off); cluster +5.0 ps; flat +2.8 ps | r36 |
| Fabric clock | 833 ps | met at both levels | r36 |
| Hold | 8 ps uncertainty, SS and FF | tile +8.9 ps at FF; cluster +1.1 ps at FF; flat -3.1 ps at FF on `fbus_l_in[131]` into tile 3 (open) | r36 |
| Clock pin slew, port skew | 60 ps at TT, 5% of the period | tile 47.8 ps, 19.2 ps; cluster 40.8 ps, 48.05 ps on `batch_done` (open) | r36 |
| Data slew | library limits; 150 ps at the tile's data inputs (its views) | tile met; cluster 2 tile pins at 162.6 and 154.8 ps (open) | r36 |
| Routing | no violation, LVS and DRC clean | clean at both levels | r36 |
| Cluster throughput | 16 edges a cycle | 16.000 in the steady window (bench `peak`) | bench |
| Tile utilization | 52% | 52.0% at the clock tree, 53.8% routed | r36 |
| Tile aspect | near square | 1.29 (open; near-square trial placed 48.6 ps worse) | r23, r24 |
| Placed instances | about 215,000 | tile 32,345, cluster 67,323, 326,083 in all (open) | r36 |
| Top-level cells (synthesis) | at most 45,000 | 42,151 logic cells (sign-off size check) | r36 |
| SLVT share | at most 32% | tile 8.1%, cluster 12.9%, flat 9.1% (flow count) | r36 |
| Line and branch coverage | 90% | 100% and 100% at both levels | bench |
| Mutants | 85% of 30, 70% of 20 control | tile 30 of 30 and 18 of 20; cluster 28 of 30 (1 proved equivalent) and 20 of 20 | r36 |
| Static IR drop, per rail | 0.55% tile, 1.75% cluster, 0.10% M6, 3% at 1.25 times | tile 0.299% VDD, 0.225% VSS; cluster 1.215% VDD, 1.163% VSS; worst tile instance 1.972% at 1.25 times (u_tile0 VDD, checks/ir_total.py); estimates | r36 |
| Power at TT | | tile 9.40 mW; cluster 145.6 mW (estimate) | r36 |

Power and static IR drop are taken over the peak run's steady window
(`steady_start_ns` to `steady_end_ns`, 96 cycles with all eight tiles
merging) at both levels, and the handed-over activity covers the same
window. Run r36 averaged the whole peak run, reset, drain and last passes
included, so its power and IR figures above are of that basis.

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
| `make checks` | the project's own checks: scan shift, reset X (from an unknown start, then on the cluster random batches through middle and last passes with a fabric and a core reset in the traffic), flat timing, clock trees per corner, floorplan and layout figures, IR map with its worst instances, tile M6 drop, IR of each tile instance at 1.25 times the power, cells by kind at each stage, and the tile buffers behind the pass-through ports (the stand-in for sign-off's port buffer item, see Status) |
| `make activity` | the bench's peak workload on the final netlists of both levels, writing the SAIF activity of its steady window for power and IR, with the window in the record beside it (not committed) |
| `make handoff RUN_agg_tile=rNN RUN_agg_cluster=rNN` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, activity), each LEF, GDS and Liberty view read back, and a manifest naming run and commit |
| `python3 flow/lib/signoff_report.py --run ... --commit ...` | writes doc/signoff_report.rst from both levels' sign-off results and the project's checks |
| `make signoff` | both levels from a clean checkout to GDS, the tile's sign-off on 2 threads beside the cluster's flow, then the cluster's `signoff run` and `make checks`; its run time goes to build/signoff_runtime.txt (5 h 0 min at 13 threads in run r31, 3 h 54 min of it to GDS; runs r32 to r34 were restarted, and run r36 began on r34's tile build, see their records) |

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface datasheet, integration notes, design review table, IR and timing report, release notes |
| rtl/ | SystemVerilog: rtl/tile, rtl/top, wrappers in rtl/common |
| tb/, tests/cases/ | cluster and tile testbenches, and the generated stimulus and expected results |
| model/ | bit-exact reference model and cycle model |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | Tcl flow library and per-level setup, floorplan, power grid, clock and ECO files |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration per level and the pending list |
| runs/ | run table, run records and layout pictures |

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

![Routed cluster: tiles in two columns, SRAMs and shared logic in the spine](runs/pictures/agg_cluster_finish_r40.png)

The picture is the routed cluster of run r40 (450 x 360 um), cells and macros
without wiring, drawn by flow/lib/picture.tcl and reduced by
flow/lib/shrink_png.py. The distributor fills the spine between the SRAM
columns of row 0, and each spill controller sits between its tile and its
SRAM.

## Status

The tile is **signed off**. The cluster's sign-off is **SIGNOFF OPEN** on
one `tool:` row and it is not signed off. The latest run is run r40, `make
signoff` at commit bbe15ae (run record runs/r40-boundary-swaps.rst), on r39's
build: r39 was `make signoff` at commit 03fa950 from an empty build folder,
and r40 ran only the cluster's two new closing stages on r39's routed
database, a slew buffer stage and a boundary swap stage (specification,
section 10), then the finish and the sign-off. The flow always runs at 13
threads. In r40 the cluster meets setup (+5.65 ps at SS), hold (+3.5 ps at
FF) and every slew limit, and every one of the project's own checks passes,
flat timing included (+4.2 ps setup at SS, +3.2 ps hold at FF). The RTL
is frozen at commit f9b85ad with six changes since: each reset is registered
once in the cluster (commit efa90f5), the spill controller's ranking block is
named so that synthesis keeps its key registers' names (commit 43e474e, no
logic change), the core reset's second flop is copied for the units'
handshake gates (commit b40e024) and for each unit's registers and clock
gates (commit 03fa950), neither changing any output in any cycle, the
collector registers the end beat's transfer (commit 5b315cf; review case
T1), and the spill controller ranks its read-ahead on the whole 16-bit key
and clears the last-key registers in reset (commit aab7ddb; review cases
C30 and C31; specification sections 4.4, 6 and 13). The tile is
113.40 x 88.02 um and the cluster 450 x 360 um.

Power and IR drop are taken over the peak run's steady window
(`steady_start_ns` to `steady_end_ns`, 96 cycles with all eight tiles
merging) at both levels, and `make activity` writes the activity of the same
window. `scan_en` is timed in the shift mode at both levels.

The tile's sign-off in r40 is SIGNOFF PASS with 27 checks passed (its
`signoff run --release` passed with 28 on the same tile in r37): setup
+11.7 ps at SS, hold +3.2 ps at FF, no slew pin over, clock pin slew 40.3 ps
at TT, IR drop 0.406% on VDD against 0.55%, power 21.93 mW at TT over the
peak window.

The cluster's sign-off in r40 is SIGNOFF OPEN with 28 checks passed: setup
+5.65 ps at SS, hold +3.5 ps at FF, shift setup +5,092 ps at SS, clock pin
slew 49.3 ps at TT against 60 ps, core port skew 35.6 ps against 47.2 ps, no
slew pin over (worst 120.7 ps at `u_tile7/scan_in[4]` against the views'
150 ps), routing, LVS and DRC clean, IR drop 1.523% on VDD and 1.528% on VSS
against 1.75% at 268.8 mW over the peak window (estimates), and 28 of 30
mutants caught. The one open item is a `tool:` row: the 544 pass-through
ports, which run straight to the tile pins, fail sign-off's port buffer item,
which reads the tiles as abstracts. Each such port meets one tile pin over at
most 1.49 um of wire, and that pin meets exactly one buffer inside the tile,
which the project's own check checks/pass_through_buffers.py shows on both
levels' layouts (review case L12). The row was tried again with signoff 1.6d
in r38, r39 and r40, with the same 544 ports.

The cluster's `signoff run --release` was not run, since the open `tool:` row
fails it.

Every one of the project's own checks passes on r40: scan shift (44 chains,
56,097 flops), the reset X check (with batches through middle and last
passes and a fabric and a core reset in the traffic), flat timing (setup
+4.2 ps at SS, hold +3.2 ps at FF), the clock tree check, the IR check at
1.25 times the power (worst 2.512% at `u_tile0` VDD against 3%), the tile M6
check (2.009% in all against 2.4%, M6 term 0.080%) and the pass-through
buffer check. `make activity` and `make handoff` were not run on r39 or r40:
the hand-off of record is that of r37's tile and r38's cluster, listed in
r38's run record.

Release 1.0 is not made: it needs SIGNOFF PASS at both levels under the
release bars (doc/release_notes.rst lists each step's verdict).

signoff/pending lists every open sign-off item with its figure.

The targets against the measured results are listed below. Each figure names
the run that made it (runs/runs.rst): r40 at commit bbe15ae, on the build of
r39 (commit 03fa950), whose tile came out as r37's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 943 ps | tile +11.7 ps (signed off); cluster +5.65 ps; flat +4.2 ps | r40 |
| Fabric clock | 833 ps | met at both levels | r40 |
| Hold | 8 ps uncertainty, SS and FF | tile +3.2 ps at FF; cluster +3.5 ps at FF; flat +3.2 ps at FF | r40 |
| Scan enable, shift mode | 10 ns, 2 ns outside the cluster | tile +1,734 ps, cluster +5,092 ps of setup at SS; hold met | r40 |
| Clock pin slew, port skew | 60 ps at TT, 5% of the period | tile 40.3 ps, 26.9 ps; cluster 49.3 ps, 35.6 ps | r40 |
| Data slew | library limits; 150 ps at the tile's data inputs (its views) | met at both levels; worst tile pin 120.7 ps at SS (`u_tile7/scan_in[4]`) | r40 |
| Routing | no violation, LVS and DRC clean | clean at both levels | r40 |
| Cluster throughput | 16 edges a cycle | 16.000 in the steady window (bench `peak`) | bench |
| Last pass, two runs sharing the upper key byte | 0.95 records a cycle | worst tile 0.970 (bench `forecast`) | bench |
| Tile utilization | 52% | 52.0% at the clock tree, 53.8% routed | r40 |
| Tile aspect | near square | 1.29 (open; near-square trial placed 48.6 ps worse) | r23, r24 |
| Placed instances | about 215,000 | tile 32,363, cluster 71,449, 330,353 in all (open) | r40 |
| Top-level cells (synthesis) | at most 45,000 | 44,188 logic cells (sign-off size check) | r40 |
| SLVT share | at most 32% | tile 6.7%, cluster 14.1%, flat 8.3% (layout figures check) | r40 |
| Line and branch coverage | 90% | 100% and 100% at both levels | bench |
| Mutants | 85% of 30, 70% of 20 control | tile 29 of 30 (1 proved equivalent) and 18 of 20; cluster 28 of 30 (1 proved equivalent) and 20 of 20 | r40 |
| Static IR drop, per rail | 0.55% tile, 1.75% cluster, 0.10% M6, 3% at 1.25 times | tile 0.406% VDD, 0.396% VSS; cluster 1.523% VDD, 1.528% VSS; M6 0.080%; worst tile instance 2.512% at 1.25 times (u_tile0 VDD, checks/ir_total.py); estimates | r40 |
| Power at TT, peak window | | tile 21.93 mW; cluster 268.8 mW (estimate) | r40 |

## Build and test

The tools below are required, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, OpenSTA and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Python 3 with pytest and docutils runs the models and the
document check.

| Command | What it does |
|---|---|
| `make test` | the landing checks: reference model tests, document check, bench, mutants and coverage at both levels, the tile through global placement, the floorplan check and early sign-off at both levels; ends with a pass/fail count |
| `make place LEVEL=agg_tile` | one stage of the flow (`synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `abstract`) for one level, at 13 threads unless `THREADS` gives another count, which then counts among the stage's inputs; the ECO stage runs three rounds at the tile, each rerouting the block inside its guides, one at the cluster (its reroute converged in runs r30, r31 and r33; `ECO=0` skips it), and then threshold swaps on the routed database, which change no wire, at levels that ask for them swaps for slew and hold, and at the cluster load swaps for slew misses whose driver is already SLVT |
| `make checks` | the project's own checks: scan shift, reset X (from an unknown start, then on the cluster random batches through middle and last passes with a fabric and a core reset in the traffic), flat timing, clock trees per corner, floorplan and layout figures, IR map with its worst instances, tile M6 drop, IR of each tile instance at 1.25 times the power, cells by kind at each stage, and the tile buffers behind the pass-through ports (the stand-in for sign-off's port buffer item, see Status) |
| `make activity` | the bench's peak workload on the final netlists of both levels, writing the SAIF activity of its steady window for power and IR, with the window in the record beside it (not committed) |
| `make handoff RUN_agg_tile=rNN RUN_agg_cluster=rNN` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, activity), each LEF, GDS and Liberty view read back, and a manifest naming run and commit |
| `python3 flow/lib/signoff_report.py --run ... --commit ...` | writes doc/signoff_report.rst from both levels' sign-off results and the project's checks |
| `make signoff` | both levels from a clean checkout to GDS at 13 threads whatever `THREADS` says (`FLOW_THREADS`: the placer and the router repeat a layout exactly only at the same thread count), the tile's sign-off on 2 threads beside the cluster's flow, then the cluster's `signoff run` and `make checks`; its run time goes to build/signoff_runtime.txt (5 h 0 min at 13 threads in run r31, 3 h 54 min of it to GDS; in run r37 the cluster reached its GDS 2 h 40 min and its sign-off 3 h 28 min after the start, on a tile built just before; in run r38 its flow took 3 h 7 min, see the records) |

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

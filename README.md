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

![Routed cluster: tiles in two columns, SRAMs and shared logic in the spine](runs/pictures/agg_cluster_finish_r39.png)

The picture is the routed cluster of run r39 (450 x 360 um), cells and macros
without wiring, drawn by flow/lib/picture.tcl and reduced by
flow/lib/shrink_png.py. The distributor fills the spine between the SRAM
columns of row 0, and each spill controller sits between its tile and its
SRAM.

## Status

The tile is **signed off**. The cluster's sign-off is **SIGNOFF FAIL** and
it is not signed off. The latest run is run r39, `make signoff` at commit
03fa950 from an empty build folder (run record runs/r39-reset-copies.rst);
the flow now always runs at 13 threads. In r39 the cluster meets setup
(+5.7 ps at SS) and hold (+3.5 ps at FF), but fails sign-off's slew item on
two clock gates' scan enable pins (335.9 ps against 320 ps, one net), and
the project's flat timing check fails (setup -13.2 ps at SS into
`u_collector.g_skid[1].u_skid.u_main_gate.u_icg_copy8`, hold -0.8 ps at FF
into tile 0); both are listed misses. Run r38 (commit ef8a82f, the RTL
before the reset copies) was SIGNOFF OPEN on the `tool:` row alone. The RTL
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

The tile's sign-off in r38 is SIGNOFF PASS with 27 checks passed (its
`signoff run --release` passed with 28 on the same tile in r37): setup
+11.7 ps at SS, hold +3.2 ps at FF, no slew pin over, clock pin slew 40.3 ps
at TT, IR drop 0.406% on VDD against 0.55%, power 21.93 mW at TT over the
peak window.

The cluster's sign-off in r38 is SIGNOFF OPEN with 28 checks passed: setup
+5.2 ps at SS, hold +4.5 ps at FF, shift setup +4,715 ps at SS, clock pin slew
57.0 ps at TT against 60 ps, core port skew 21.2 ps, no slew pin over (worst
146.6 ps at `u_tile0/scan_en` against the views' 150 ps), routing, LVS and
DRC clean, IR drop 1.523% on VDD and 1.528% on VSS against 1.75% at 268.4 mW
over the peak window (estimates), and 28 of 30 mutants caught. The one open
item is a `tool:` row: the 544 pass-through ports, which run straight to the
tile pins, fail sign-off's port buffer item, which reads the tiles as
abstracts. Each such port meets one tile pin over at most 1.49 um of wire,
and that pin meets exactly one buffer inside the tile, which the project's
own check checks/pass_through_buffers.py shows on both levels' layouts
(review case L12). The row was tried again in r38 with signoff 1.6d, with the
same 544 ports.

The cluster's `signoff run --release` was not run, since the open `tool:` row
fails it.

Every one of the project's own checks passes on r38: scan shift (44 chains,
56,087 flops), the reset X check (with batches through middle and last
passes and a fabric and a core reset in the traffic), flat timing (setup
+5.2 ps at SS, hold +0.1 ps at FF), the clock tree check, the IR check at
1.25 times the power (worst 2.512% at `u_tile0` VDD against 3%), the tile M6
check (2.009% in all against 2.4%, M6 term 0.080%) and the pass-through
buffer check. Flat hold at FF is met by 0.1 ps only, on a fabric input into a
tile, where r37 read +1.6 ps. The hand-off and the activity of r38 are listed
in its run record.

Release 1.0 is not made: it needs SIGNOFF PASS at both levels under the
release bars (doc/release_notes.rst lists each step's verdict).

signoff/pending lists every open sign-off item with its figure.

The targets against the measured results are listed below. Each figure names
the run that made it (runs/runs.rst): r38 at commit ef8a82f, whose tile is
r37's (commit d6c19e8). They are r38's, the last run without an unlisted miss; r39's
figures on the current RTL are in its run record and in Status above.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 943 ps | tile +11.7 ps (signed off); cluster +5.2 ps; flat +5.2 ps | r38 |
| Fabric clock | 833 ps | met at both levels | r38 |
| Hold | 8 ps uncertainty, SS and FF | tile +3.2 ps at FF; cluster +4.5 ps at FF; flat +0.1 ps at FF | r38 |
| Scan enable, shift mode | 10 ns, 2 ns outside the cluster | tile +1,734 ps, cluster +4,715 ps of setup at SS; hold met | r38 |
| Clock pin slew, port skew | 60 ps at TT, 5% of the period | tile 40.3 ps, 26.9 ps; cluster 57.0 ps, 21.2 ps | r38 |
| Data slew | library limits; 150 ps at the tile's data inputs (its views) | met at both levels; worst tile pin 146.6 ps at SS (`u_tile0/scan_en`) | r38 |
| Routing | no violation, LVS and DRC clean | clean at both levels | r38 |
| Cluster throughput | 16 edges a cycle | 16.000 in the steady window (bench `peak`) | bench |
| Last pass, two runs sharing the upper key byte | 0.95 records a cycle | worst tile 0.970 (bench `forecast`) | bench |
| Tile utilization | 52% | 52.0% at the clock tree, 53.8% routed | r38 |
| Tile aspect | near square | 1.29 (open; near-square trial placed 48.6 ps worse) | r23, r24 |
| Placed instances | about 215,000 | tile 32,363, cluster 71,654, 330,558 in all (open) | r38 |
| Top-level cells (synthesis) | at most 45,000 | 44,073 logic cells (sign-off size check) | r38 |
| SLVT share | at most 32% | tile 6.7%, cluster 14.7%, flat 8.4% (layout figures check) | r38 |
| Line and branch coverage | 90% | 100% and 100% at both levels | bench |
| Mutants | 85% of 30, 70% of 20 control | tile 29 of 30 (1 proved equivalent) and 18 of 20; cluster 28 of 30 (1 proved equivalent) and 20 of 20 | r38 |
| Static IR drop, per rail | 0.55% tile, 1.75% cluster, 0.10% M6, 3% at 1.25 times | tile 0.406% VDD, 0.396% VSS; cluster 1.523% VDD, 1.528% VSS; M6 0.080%; worst tile instance 2.512% at 1.25 times (u_tile0 VDD, checks/ir_total.py); estimates | r38 |
| Power at TT, peak window | | tile 21.93 mW; cluster 268.4 mW (estimate) | r38 |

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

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

![Routed cluster: tiles in two columns, SRAMs and shared logic in the spine](runs/pictures/agg_cluster_finish_r29.png)

The picture is the routed cluster of run r29 (450 x 360 um), cells and macros
without wiring, drawn by flow/lib/picture.tcl and reduced by
flow/lib/shrink_png.py. The distributor fills the spine between the SRAM
columns of row 0, and each spill controller sits between its tile and its
SRAM.

## Status

The design is **not signed off** as a whole. The tile of record is run r28
(**SIGNOFF PASS**) and the cluster of record run r29, built at commit
b40e024 on r28's views. The RTL is frozen at commit f9b85ad with three
changes since: each reset is registered once in the cluster (commit
efa90f5), the spill controller's ranking block is named so that synthesis
keeps its key registers' names (commit 43e474e, no logic change), and the
core reset's second flop is copied for the units' handshake gates (commit
b40e024, no change of any output in any cycle; specification sections 6 and
13). The tile is 113.40 x 88.02 um and the cluster 450 x 360 um.

Run r28 rebuilt the tile from a clean checkout with the current tile flow
(three ECO rounds, then threshold swaps). Its sign-off passes all 27 checks:
setup +5.9 ps at SS, hold +6.0 ps at FF, no slew pin over, clock pin slew
42.5 ps, IR drop 0.298% VDD and 0.243% VSS against 0.55%, power 9.36 mW at
TT. Its sign-off ran again at commit b40e024, with the cluster's RTL change, and
still passes all 27 checks.

Run r29 is the cluster on the views of r28, with the reset copies and with
each SRAM clocked from its row's tile trunk rather than a register leaf
(review cases C14 and T3). The SRAMs still arrive about 70 ps after the
tiles' registers at SS and 15 ps after them at FF. The hold repair at global route found 5 endpoints
instead of r26's 1,622, and the threshold swaps took the routed cluster from
-132.1 ps to -4.0 ps at SS. Its ECO round repaired slew, setup and hold but
its reroute stalled at about 290 violations in the south spine and was
stopped, so the database of record has the swaps alone. Its sign-off is
SIGNOFF FAIL with 20 checks passed: setup -4.0 ps at SS on 1 endpoint, hold
-14.2 ps at FF on 44 scan inputs in the distributor, 353 slew pins at SS,
the core port skew (49.9 ps against 47.15 ps, one register), 33 router
violations and 7 LVS shorts and 2 DRC markers in the south spine, where the
edge stream's pins meet about 1,200 cells in each 14 x 12 um box, mostly
hold buffers for the `head_data` flops, whose gated branch arrives 27 to
57 ps after the mean register arrival. The equivalence and RTL checks
pass. The level check failed on the tile's sign-off
folder, written before the RTL change. The tile's sign-off then ran again at
this RTL on r28's database (SIGNOFF PASS, 27 checks), and the cluster's level
check passes with it.

The first and only clean `make signoff` is run r26 (commit 72166a5, 4 h 33
min at 13 threads): tile SIGNOFF OPEN at -5.7 ps, cluster SIGNOFF FAIL at
-249.1 ps. A clean `make signoff` of the current flow has not run.

Of the project's own checks on r28 and r29, the scan shift simulation (44
chains, 55,702 flops), the reset X check, the clock tree check and the
floorplan and layout figures pass. Flat timing fails: setup -48.1 ps at SS
from the collector's reset copy into the tiles' output gate enables, hold
-38.0 ps at FF from the tiles' res_data flops to their SRAM's write data and
-44.1 ps at FF at the fabric_rst_n port. The tile M6 drop (1.657% of the
three terms against 2.4%) and the IR check at 1.25 times the power (worst
1.927% at `u_tile0` VDD against 3%, an estimate) pass, and the IR maps of the
cluster are in runs/pictures. `make activity` ran on r29's and r28's netlists
(BENCH PASS in 15 minutes at 3 threads, SAIF not committed).
`make handoff RUN_agg_tile=r28 RUN_agg_cluster=r29` built every view of
both levels with the activity and its manifest (26 files), and each LEF, GDS
and Liberty read-back passes (10 of 10). It ran in r29's scratch checkout, so
its manifest names commit b40e024 with uncommitted changes.

signoff/pending lists every open sign-off item with its figure.

The targets against the measured results are listed below. Each figure names
the run that made it (runs/runs.rst): r28 at commit 9d480f5, r29 at commit
b40e024.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 943 ps | tile +5.9 ps (signed off); cluster -4.0 ps on 1 endpoint, TT and FF pass; flat -48.1 ps (open) | r28, r29 |
| Fabric clock | 833 ps | met at both levels | r28, r29 |
| Hold | 8 ps uncertainty, SS and FF | tile +6.0 ps at FF; cluster -14.2 ps at FF on 44 scan inputs; flat -44.1 ps at FF (open) | r28, r29 |
| Clock pin slew, port skew | 60 ps at TT, 5% of the period | tile 42.5 ps, 15.0 ps; cluster 42.0 ps, port skew 49.9 ps against 47.15 ps (open) | r28, r29 |
| Cluster throughput | 16 edges a cycle | 16.000 in the steady window (bench `peak`) | bench |
| Tile utilization | 52% | 51.9% at the clock tree, 53.7% routed | r28 |
| Tile aspect | near square | 1.29 (open; near-square trial placed 48.6 ps worse) | r23, r24 |
| Placed instances | about 215,000 | tile 32,179, cluster 69,109, about 327,000 in all (open) | r28, r29 |
| Top-level cells (synthesis) | at most 45,000 | 42,091 logic cells (sign-off size check) | r29 |
| SLVT share | at most 32% | tile 6.9%, cluster 12.7%, flat 8.1% (flow count) | r28, r29 |
| Line and branch coverage | 90% | 100% and 100% at both levels | bench |
| Mutants | 85% of 30, 70% of 20 control | tile 30 of 30 and 18 of 20; cluster 28 of 30 (1 proved equivalent) and 20 of 20 | r28, r29 |
| Static IR drop, per rail | 0.55% tile, 1.75% cluster, 0.10% M6, 3% at 1.25 times | tile 0.298% VDD, 0.243% VSS; cluster 1.296% VDD, 1.159% VSS; worst tile instance 1.927% at 1.25 times (u_tile0 VDD, checks/ir_total.py); estimates | r28, r29 |
| Power at TT | | tile 9.36 mW; cluster 146.3 mW (estimate) | r28, r29 |

## Build and test

The tools below are required, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, OpenSTA and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Python 3 with pytest and docutils runs the models and the
document check.

| Command | What it does |
|---|---|
| `make test` | the landing checks: reference model tests, document check, bench, mutants and coverage at both levels, the tile through global placement, the floorplan check and early sign-off at both levels; ends with a pass/fail count |
| `make place LEVEL=agg_tile` | one stage of the flow (`synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `abstract`) for one level; the ECO stage runs three rounds at the tile, each rerouting the block inside its guides, none at the cluster by default (`ECO=1` runs one there; its reroute stalled in run r29), and then threshold swaps on the routed database, which change no wire |
| `make checks` | the project's own checks: scan shift, reset X, flat timing, clock trees per corner, floorplan and layout figures, IR map with its worst instances, tile M6 drop, IR of each tile instance at 1.25 times the power, cells by kind at each stage |
| `make activity` | the bench's peak workload on the final netlists of both levels, writing the SAIF activity for power and IR (not committed) |
| `make handoff RUN_agg_tile=rNN RUN_agg_cluster=rNN` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, activity), each LEF, GDS and Liberty view read back, and a manifest naming run and commit |
| `python3 flow/lib/signoff_report.py --run ... --commit ...` | writes doc/signoff_report.rst from both levels' sign-off results and the project's checks |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and `make checks`; its run time goes to build/signoff_runtime.txt (4 h 33 min at 13 threads in run r26) |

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

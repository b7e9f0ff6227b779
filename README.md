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

![Routed cluster: tiles in two columns, SRAMs and shared logic in the spine](runs/pictures/agg_cluster_finish_r25.png)

The picture is the routed cluster of run r25 (450 x 360 um), cells and macros
without wiring, drawn by flow/lib/picture.tcl and reduced by
flow/lib/shrink_png.py. The distributor fills the spine between the SRAM
columns of row 0, and each spill controller sits between its tile and its
SRAM.

## Status

The design is **not signed off**. The RTL is frozen at commit f9b85ad with one
change since, which registers each reset once in the cluster (commit efa90f5,
specification section 13). The tile is 113.40 x 88.02 um and the cluster
450 x 360 um.

The tile of record is run r23, rebuilt from synthesis with a level of buffers
on its upper clock nets (review case C4), which brought its routed register
spread from 64.1 ps (run r22) to 40.3 ps at SS and its hold buffers from 8,453
to 3,667. Its sign-off on the layout, logic and timing checks leaves setup
-5.9 ps at SS on 15 of 11,999 endpoints and 12 pins up to 354.8 ps against the
320 ps slew limit. Hold (+9.0 ps at FF), clock pins and port skew, IR drop
(0.298% VDD, 0.244% VSS against 0.55%), LVS and DRC pass. A third ECO round on
its routed database, tried in a scratch folder, left setup at -1.6 ps on 3
endpoints and the same slew pins, which the flow's extraction reads under its
limit; it was not adopted, since the cluster is built on r23's abstract.

The cluster of record is run r25, rebuilt from synthesis on r23's views with
each reset registered once (review cases C1 and C2) and the new clock stage:
clock gates moved as a whole to the median (C6), driver copies on long clock
nets (C7), and the fabric reset register clocked at the tiles' fabric
register latency, so that sign-off counts the fabric budgets from the same
point as the tiles' registers. It was routed without an ECO round. Its full
sign-off is SIGNOFF FAIL with 20 checks passed. The pass-through outputs and
the fabric inputs' hold now pass with no delay cell on them, and the clock pin
slew (46.3 ps at TT) and port skew (35.2 ps) pass. Setup misses by 92.1 ps at
SS on 377 endpoints (TT and FF pass), from a gated branch into the
distributor that routing left about 80 ps late, and hold by 25.9 ps at FF on
30 scan-in endpoints. 394 pins are over the slew limit at SS, and 28 router
violations with 4 shorts remain in the south spine beside the distributor.
The equivalence check fails on one tile scan pin that the fabric chain now
reaches through the cluster's reset flop, and the RTL check leaves 320
registers unproved whose synthesized names find no partner, while the
gate-level bench passes. IR drop passes (1.238% VDD, 1.125% VSS against 1.75%,
estimates) and power is 145.8 mW at TT (an estimate). The one-round ECO that
rerouted only the touched nets stopped at 2,032,771 violations, so the flow
reroutes every net again and the cluster's round is off by default.

A near-square outline (a 96.552 x 103.41 um tile in a 360 x 450 um cluster)
routed globally with no overflow but placed at -50.9 ps against -2.3 ps,
since `wb_ready` crosses the taller cluster to the distributor (run r24,
review cases T1 to T6). The current outline stays, with the tile's aspect
ratio of 1.29 listed as pending.

Of the project's own checks on r23 and r25, the scan shift simulation
passes at the cluster (44 chains, 55,692 flops), the reset X check at both
levels, and the clock tree check at both levels (tile register spread
40.3 ps at SS, cluster 107.7 ps). Flat timing across both levels fails on
hold only: -65.6 ps at FF from the tiles' port registers to their SRAM's write
data, since the SRAM clock arrives 88 ps after the tile's registers (review
case T3); its setup equals the cluster's -92.1 ps, and r21's fabric reset
path is gone. The IR check at 1.25 times passes on every tile instance, worst
1.923% at `u_tile0` on VDD against 3% (tile M6 term 0.064%, an estimate).
The layout and floorplan figures and the hand-off views were not run on these
databases before this landing; the floorplan figures cannot judge r23's
utilization, whose clock tree stage database was overwritten.

signoff/pending lists every open sign-off item with its figure.

The targets against the measured results are listed below. Each figure names
the run that made it (runs/runs.rst), at commit 42d568c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 943 ps | tile -5.9 ps on 15 endpoints; cluster -92.1 ps on 377 endpoints (TT and FF pass) | r23, r25 |
| Fabric clock | 833 ps | met at both levels, pass-through outputs +56.5 ps | r23, r25 |
| Hold | 8 ps uncertainty, SS and FF | tile +9.0 ps at FF; cluster -25.9 ps at FF on 30 scan-in endpoints | r23, r25 |
| Clock pin slew, port skew | 60 ps at TT, 5% of the period | pass at both levels (cluster 46.3 ps, 35.2 ps) | r23, r25 |
| Cluster throughput | 16 edges a cycle | 16.000 in the steady window (bench `peak`) | bench |
| Tile utilization | 52% | 51.9% at the clock tree, 53.6% routed | r23 |
| Tile aspect | near square | 1.29 (open; near-square trial placed 48.6 ps worse) | r23, r24 |
| Placed instances | about 215,000 | tile 33,370, cluster 68,304, about 335,000 in all (open) | r23, r25 |
| Top-level cells (synthesis) | at most 45,000 | 42,266 logic cells (sign-off size check) | r25 |
| SLVT share | at most 32% | tile 6.0%, cluster 9.8% (flow count) | r23, r25 |
| Line and branch coverage | 90% | 100% and 100% at both levels | bench |
| Mutants | 85% of 30, 70% of 20 control | tile 30 of 30, cluster 29 of 30 and 20 of 20 | bench |
| Static IR drop, per rail | 0.55% tile, 1.75% cluster, 0.10% M6, 3% at 1.25 times | tile 0.298% VDD; cluster 1.238% VDD, 1.125% VSS; worst tile instance 1.923% at 1.25 times (u_tile0 VDD, checks/ir_total.py); estimates | r23, r25 |
| Power at TT | | cluster 145.8 mW (estimate) | r25 |

## Build and test

The tools below are required, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, OpenSTA and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Python 3 with pytest and docutils runs the models and the
document check.

| Command | What it does |
|---|---|
| `make test` | the landing checks: reference model tests, document check, bench, mutants and coverage at both levels, the tile through global placement, the floorplan check and early sign-off at both levels; ends with a pass/fail count |
| `make place LEVEL=agg_tile` | one stage of the flow (`synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `abstract`) for one level; the ECO stage runs two rounds on the routed database ahead of fill and extraction, each rerouting the block inside its guides; it is off by default at the cluster (`ECO=1` runs one round there) |
| `make checks` | the project's own checks: scan shift, reset X, flat timing, clock trees per corner, floorplan and layout figures, IR map with its worst instances, tile M6 drop, IR of each tile instance at 1.25 times the power, cells by kind at each stage |
| `make activity` | the bench's peak workload on the final netlists of both levels, writing the SAIF activity for power and IR (not committed) |
| `make handoff RUN_agg_tile=rNN RUN_agg_cluster=rNN` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, activity), each LEF, GDS and Liberty view read back, and a manifest naming run and commit |
| `python3 flow/lib/signoff_report.py --run ... --commit ...` | writes doc/signoff_report.rst from both levels' sign-off results and the project's checks |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and `make checks`; its run time goes to build/signoff_runtime.txt (not yet run end to end; the recorded stage times add up to about 5.5 hours at 8 threads) |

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

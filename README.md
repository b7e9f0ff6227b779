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

![Placed cluster: tiles in two columns, SRAMs and shared logic in the spine](runs/pictures/agg_cluster_place_r12.png)

The picture is the placed cluster of run r12 (commit ea2bb2b), drawn by
`make pictures` (flow/lib/picture.tcl) and reduced by flow/lib/shrink_png.py.
The distributor fills the south half of the spine centre, and each spill
controller sits between its tile and its SRAM.

## Status

The design is **not signed off**. The RTL is frozen at commit f9b85ad
(specification, section 13). Both levels were placed at full size within 5%
of the period at the slow corner: the tile at -3.1 ps (run r10) and the
cluster at -7.0 ps (run r12). The tile is 113.40 x 88.02 um and the cluster
360 x 360 um.

The tile is routed with no routing violation, through an ECO round, and
streamed to GDS (run r17). Its full sign-off run is SIGNOFF FAIL with 22
checks passed: setup -68.4 ps at SS and hold -18.0 ps at FF after extraction,
165 slew misses on scan-in pins, clock pin slew 63.7 ps at TT on 9 pins
(limit 60), and static IR drop 0.42% against its 0.4% share (from 0.98% in
run r13, after the M5 and M6 straps were made twice as dense). LVS (the kit
has no LVS deck, so sign-off traces metal and vias to the cells' pins) and
DRC pass. The cluster is placed and has its clock trees (run r18), but its
global route overflows in the SRAM columns of rows 0 and 1, where the
distributor's ingress buses cross the SRAMs, so the spine floorplan must change
before the cluster can be routed. The cluster's routing, GDS and sign-off are
open. signoff/pending lists every open sign-off item with its figure.

Of the project's own checks, the scan shift simulation passes at the tile
(five chains, 5,899 flops, run r17's netlist) and at the cluster's placed
database (44 chains, 55,690 flops with the tiles'), and fails at the cluster's
clock tree database (chain 41 reads every bit wrong, and the chains hold 8,497
of 8,498 scan flops), The scan-in connections of every cluster flop, traced through buffers, are the
same in both databases, so the failure may be a race in the check's
zero-delay simulation behind the new leaf delay buffers. That was not
confirmed. The reset X check passes at both levels. Flat timing, the
cluster IR map and the layout figures of a routed cluster were not run.

The targets against the measured results are listed below. Each figure names
the run that made it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 943 ps | tile routed and extracted -68.4 ps in sign-off (r17); cluster -72.6 ps after its clock tree (r18) | r17, r18 |
| Fabric clock | 833 ps | met in the routed tile's sign-off; cluster fabric inputs miss hold by 229.4 ps at FF (review case L12) | r17, r18 |
| Setup / hold uncertainty | 28 / 8 ps | applied in every flow and sign-off SDC | |
| Cluster throughput | 16 edges a cycle | 16.000 in the steady window (bench `peak`) | bench |
| Tile utilization, routed | 52% | 57.6% (open) | r17 |
| Placed instances | about 215,000 | tile 37,371 routed, cluster 76,164 after its clock tree, about 375,000 in all (open) | r17, r18 |
| Top-level cells (synthesis) | at most 45,000 | 38,920 mapped (r03) | r03 |
| SLVT share | at most 32% | tile 6.1% routed, cluster 8.9% after its clock tree | r17, r18 |
| Line and branch coverage | 90% | 100% and 100% at both levels (signoff coverage) | bench |
| Static IR drop, per rail | 2.4% at simulated power (0.4% tile, 2.0% cluster) | tile 0.42% VDD (open), VSS passes; cluster not run | r17 |
| Port budgets | edge 425, writeback 470, fabric 330 ps | cluster after its clock tree: `wb_ready` to the distributor -72.6 ps, fabric input hold -229.4 ps; fabric outputs met (+50.2 ps) in trial r15 | r18, r15 |

## Build and test

The tools below are required, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, OpenSTA and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Python 3 with pytest and docutils runs the models and the
document check.

| Command | What it does |
|---|---|
| `make test` | the landing checks: reference model tests, document check, bench, mutants and coverage at both levels, the tile through global placement, the floorplan check and early sign-off at both levels; ends with a pass/fail count |
| `make place LEVEL=agg_tile` | one stage of the flow (`synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `abstract`) for one level; the ECO round runs on the routed database ahead of fill and extraction |
| `make checks` | the project's own checks: scan shift, reset X, flat timing, clock trees per corner, floorplan and layout figures, IR map, tile M6 drop estimate |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and `make checks` |

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface datasheet, design review table |
| rtl/ | SystemVerilog: rtl/tile, rtl/top, wrappers in rtl/common |
| tb/, tests/cases/ | cluster testbench and its generated stimulus and expected results |
| model/ | bit-exact reference model and cycle model |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | Tcl flow library and per-level setup, floorplan, power grid, clock and ECO files |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration per level and the pending list |
| runs/ | run table, run records and layout pictures |

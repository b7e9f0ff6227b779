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

![Routed cluster: tiles in two columns, SRAMs and shared logic in the spine](runs/pictures/agg_cluster_finish_r21.png)

The picture is the routed cluster of run r21 (450 x 360 um), cells and macros
without wiring, drawn by flow/lib/picture.tcl and reduced by
flow/lib/shrink_png.py. The distributor fills the spine between the SRAM
columns of row 0, and each spill controller sits between its tile and its
SRAM.

## Status

The design is **not signed off**. The RTL is frozen at commit f9b85ad
(specification, section 13). Both levels were placed at full size within 5%
of the period at the slow corner: the tile at -3.1 ps (run r10) and the
cluster at -7.0 ps (run r12). The tile is 113.40 x 88.02 um and the cluster
450 x 360 um (360 x 360 um up to run r18).

The tile of record is routed with no routing violation and streamed to GDS
(run r17). Its full sign-off run is SIGNOFF FAIL with 22 checks passed (run
again on the same build: SIGNOFF OPEN, every failure on the pending list):
setup -68.4 ps at SS and hold -18.0 ps at FF after extraction, 165 slew misses
on scan-in pins, clock pin slew 63.7 ps at TT on 9 pins (limit 60), and static
IR drop 0.42% against its 0.4% share. LVS (the kit has no LVS deck, so
sign-off traces metal and vias to the cells' pins) and DRC pass. The ECO stage
now keeps the global route's guides and runs two rounds. On r17's routed
database that took sign-off to -14.2 ps of setup (73 endpoints), +6.6 ps of
hold, 28 slew misses, and a clock pin slew that passes (trial r20). The tile
has not been rebuilt with it, since the cluster of runs r19 and r21 uses r17's views.
A rebuild of the tile from synthesis with the committed flow (two ECO rounds,
720 ps outside the tile for ``core_rst_n``, and an abstract whose obstructions
follow the tile's shapes) reached sign-off setup -21.9 ps on 33 endpoints,
hold +3.2 ps at FF, one pin 2.5 ps over the slew limit and IR drop 0.45%
(trial r22); the cluster has not been rebuilt on it yet.

The cluster's 360 um spine did not route (review case L13). At 450 um its
global route has no overflow (run r19), and its pass-through nets are drawn as
straight M5 wires as wide as their pins, since the router found no access
point on those tile pins. With the grid's strap ends trimmed at the tiles' pin
edge (review case L14), its detailed route ended with 2 violations, one short
at a tile pin inside the tile abstract's obstruction, and it is streamed to GDS
(run r21). Its full sign-off is SIGNOFF FAIL with 23 checks passed, every
failure now on the pending list: setup -132.9 ps at SS (a gated head register
into the distributor, ``core_rst_n`` to the far tiles -116.7 ps, ``wb_ready``
-89.6 ps), pass-through outputs -82.4 ps, the pass-through inputs' hold
-229.6 ps at FF (review case L12), 329 slew misses, clock pin slew at TT and
port skew on 2 registers, and the one short in LVS. DRC passes on the windows
it draws, and static IR drop passes (1.24% VDD, 1.19% VSS, estimates).
signoff/pending lists every open sign-off item with its figure.

Of the project's own checks, the scan shift simulation passes at the tile
(five chains, 5,899 flops) and at the routed cluster (44 chains, 55,690 flops
with the tiles'), and the reset X check passes at both levels. Flat timing
across both levels fails. Its worst setup (-297.2 ps at SS) runs from
``fabric_rst_n`` to a tile's reset stage through about 25 delay buffers:
flat timing counts the fabric port budget from the tiles' fabric registers,
while the cluster's own view, which has no fabric register, counts it from the
clock port, and the cluster's hold repair padded that input. Its worst hold
(-72.7 ps at SS, -59.3 ps at FF) runs from the tiles' ``pop_report`` registers
to the spill controllers, an early tile register against a late spine register
(129 ps apart at FF). The cluster's sign-off times the tiles by their views,
which carry one arc a pin, the longest: the FF view gives ``rfq_pop[5]``
274 ps after the tile's clock pin where the flat path takes 167 ps, so the
cluster's sign-off reads that path with 66 ps of hold to spare. Hold at the
tile outputs is seen by flat timing alone (review case B4). The floorplan figures fail on
the tile utilization and on the 56 um gaps between each tile and its SRAM,
which the check holds to the 10 um of the channels between tiles (2.028 um).

The targets against the measured results are listed below. Each figure names
the run that made it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 943 ps | tile -68.4 ps in sign-off (r17), -21.9 ps rebuilt with the committed flow (trial r22); cluster -132.9 ps in sign-off, -297.2 ps in flat timing | r17, r22, r21 |
| Fabric clock | 833 ps | met in the tile's sign-off; cluster pass-through outputs -82.4 ps and inputs' hold -229.6 ps at FF (review case L12) | r17, r21 |
| Setup / hold uncertainty | 28 / 8 ps | applied in every flow and sign-off SDC | |
| Cluster throughput | 16 edges a cycle | 16.000 in the steady window (bench `peak`) | bench |
| Tile utilization, routed | 52% | 57.6% (open) | r17 |
| Placed instances | about 215,000 | tile 37,371 routed, cluster 78,990 routed, about 378,000 in all (open) | r17, r21 |
| Top-level cells (synthesis) | at most 45,000 | 38,920 mapped (r03) | r03 |
| SLVT share | at most 32% | tile 6.1%, cluster 8.0%, 6.4% flat | r17, r21 |
| Line and branch coverage | 90% | 100% and 100% at both levels (signoff coverage) | bench |
| Static IR drop, per rail | 2.4% at simulated power (0.4% tile, 2.0% cluster) | tile 0.42% VDD (open), VSS passes; cluster 1.24% VDD, 1.19% VSS (estimates) | r17, r21 |
| Port budgets | edge 425, writeback 470, fabric 330 ps | cluster sign-off: `core_rst_n` -116.7 ps, `wb_ready` -89.6 ps, pass-through outputs -82.4 ps, inputs' hold -229.6 ps at FF | r21 |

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

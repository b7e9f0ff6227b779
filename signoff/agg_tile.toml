# ----------------------------------------------------------------------
# agg_tile.toml          Tile sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/agg_tile.limits.toml"
design  = "designs/agg_tile.json"
patience = 4

[files]
synth = "build/agg_tile/1_synth.v"
odb   = "build/agg_tile/6_finish.odb"
gds   = "build/agg_tile/6_final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/agg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agg_tile.shift.sdc"]

# ======================================================================
# Port budgets, drivers and loads
# ======================================================================

# Tile core ports get 60% of the core period outside the tile, chains
# 0 to 3 included
[[timing.port]]
name      = ["ing_*", "spl_*", "res_*", "rfq_*", "rfd_*", "cfg_*",
             "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]",
             "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]

# The reset crosses the cluster unregistered to the far tiles
[[timing.port]]
name      = ["core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

# Pass-through ports get 60% of the fabric period outside the tile,
# chain 4 included
[[timing.port]]
name      = ["fbn_*", "fbs_*", "fabric_rst_n", "scan_in[4]", "scan_out[4]"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Shift runs at 10 ns and every port gets 60% of it outside the tile
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ======================================================================
# Power
# ======================================================================

# Power and IR are taken over the peak run's steady window, where all
# eight tiles merge at 16 edges a cycle. The cluster testbench prints the
# window, and this tile is its u_tile0.
[power]
workload = "test=peak"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops before placement and chains are stitched after global placement"

# ======================================================================
# Testbenches
# ======================================================================

# The cluster testbench tests every tile where it stands. This one drives
# the tile's own ports, with refill timing that the cluster's spill
# controllers never produce, such as a pass end right behind the final refill.
[[extra_bench]]
top       = "agg_tile_tb"
files     = ["tb/agg_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2"]

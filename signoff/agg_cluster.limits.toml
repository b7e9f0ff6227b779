# ----------------------------------------------------------------------
# agg_cluster.limits.toml     Cluster sign-off limits from the specification
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.5 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["fbus_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[goal]]
figure = "bench_edges_per_cycle"
min = 16.0

[[goal]]
figure = "die_area_um2"
max = 162000

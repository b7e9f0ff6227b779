# ======================================================================
# clock.tcl           agg_tile clock trees for core_clk and fabric_clk
# ======================================================================

# Gated flops sit a gate and a buffer level below their gate's clock pin,
# while the enables come from such flops, so every gate's enable check
# loses that depth. Gates are upsized to drive their clusters directly,
# which keeps the depth to one level (gate to flop: 150 ps with ICGx1,
# 55 to 130 ps with ICGx4).
foreach gate [get_cells -filter "ref_name =~ ICGx1_*"] {
    replace_cell $gate $cts(gate_cell)
}

repair_clock_inverters

# Every clock gate starts a tree of its own, so a root rule would cover
# about 1,100 nets. The global router then gives them up one at a time
# (GRT-0273) and reruns its overflow passes after each.
clock_tree_synthesis \
    -apply_ndr                    none \
    -root_buf                     $cts(root_buffer) \
    -buf_list                     $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size         30 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

set_propagated_clock [all_clocks]

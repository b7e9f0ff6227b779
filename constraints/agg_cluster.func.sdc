# ======================================================================
# agg_cluster.func.sdc   Cluster functional constraints
# ======================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk   -period 943 [get_ports core_clk]
create_clock -name fabric_clk -period 833 [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# No clock groups are set. The fabric clock reaches only the tiles'
# pass-through flops and no path crosses between the clocks, so an
# exception would match nothing.

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The spill SRAM has a typical view only, so it carries 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# The tile's timing views carry one clock-to-output arc a pin, the
# latest, and the level above times hold on it. Tile 1's rfq_pop[1]
# changed about 218 ps after the tile's clock pin at FF on its earliest
# path, against the view's 300 ps (run r34, flat timing), so the
# cluster's hold repair never saw the path from tile 1's pop_report
# registers into spill controller 1, which flat timing missed by 39.5 ps.
# Early arcs of the tiles count at 0.70 of the view, under the earliest
# flat ratio found (0.73); with the tiles' netlists read flat, their own
# cells' delays stand and this line does not apply.
if {[llength [get_lib_cells -quiet */agg_tile]]} {
    set_timing_derate -early 0.70 -cell_delay [get_cells u_tile*]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Scan shift is off in functional mode. The enable's paths are timed in
# the shift mode; its input delays below serve the flow, which reads
# this SDC with the enable free.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# chains 5t + 4 run on the fabric clock, the rest on the core clock
set fabric_chains {}
set core_chains   {}
for {set chain 0} {$chain < 44} {incr chain} {
    if {$chain < 40 && $chain % 5 == 4} {
        lappend fabric_chains $chain
    } else {
        lappend core_chains $chain
    }
}
set scan_in_core    [get_ports [lmap chain $core_chains   {string cat "scan_in\[$chain\]"}]]
set scan_out_core   [get_ports [lmap chain $core_chains   {string cat "scan_out\[$chain\]"}]]
set scan_in_fabric  [get_ports [lmap chain $fabric_chains {string cat "scan_in\[$chain\]"}]]
set scan_out_fabric [get_ports [lmap chain $fabric_chains {string cat "scan_out\[$chain\]"}]]

# core_clk: edge stream, south
set_input_delay  {*}$core   -max 425 [get_ports {edge_valid edge_data[*]}]
set_input_delay  {*}$core   -min 0   [get_ports {edge_valid edge_data[*]}]
set_output_delay {*}$core   -max 425 [get_ports edge_ready]
set_output_delay {*}$core   -min 0   [get_ports edge_ready]

# core_clk: writeback, north
set_input_delay  {*}$core   -max 470 [get_ports wb_ready]
set_input_delay  {*}$core   -min 0   [get_ports wb_ready]
set_output_delay {*}$core   -max 470 [get_ports {wb_valid wb_data[*]}]
set_output_delay {*}$core   -min 0   [get_ports {wb_valid wb_data[*]}]

# core_clk: reset and scan, south
set_input_delay  {*}$core   -max 425 [get_ports core_rst_n]
set_input_delay  {*}$core   -min 0   [get_ports core_rst_n]
# The scan ports carry nothing in this mode, and the shift mode times
# them at 10 ns. Here they get 50 ps outside the cluster: the fabric
# chains' outputs start in the north tiles and cross the whole cluster
# to the south edge, which took 756 ps at SS after the tree (run r15)
# where a fabric budget leaves 475.
set_input_delay  {*}$core   -max 50  $scan_in_core
set_input_delay  {*}$core   -min 0   $scan_in_core
set_output_delay {*}$core   -max 50  $scan_out_core
set_output_delay {*}$core   -min 0   $scan_out_core

# Scan enable reaches registers of both clocks, those in the tiles too.
set_input_delay  {*}$core   -max 425 [get_ports scan_en]
set_input_delay  {*}$core   -min 0   [get_ports scan_en]
set_input_delay  {*}$fabric -max 425 [get_ports scan_en] -add_delay
set_input_delay  {*}$fabric -min 0   [get_ports scan_en] -add_delay

# fabric_clk: pass-through, in north and out south
set_input_delay  {*}$fabric -max 330 [get_ports {fbus_l_in[*] fbus_r_in[*]}]
set_input_delay  {*}$fabric -min 0   [get_ports {fbus_l_in[*] fbus_r_in[*]}]
set_output_delay {*}$fabric -max 330 [get_ports {fbus_l_out[*] fbus_r_out[*]}]
set_output_delay {*}$fabric -min 0   [get_ports {fbus_l_out[*] fbus_r_out[*]}]

# fabric_clk: reset and scan
set_input_delay  {*}$fabric -max 330 [get_ports fabric_rst_n]
set_input_delay  {*}$fabric -min 0   [get_ports fabric_rst_n]
set_input_delay  {*}$fabric -max 50  $scan_in_fabric
set_input_delay  {*}$fabric -min 0   $scan_in_fabric
set_output_delay {*}$fabric -max 50  $scan_out_fabric
set_output_delay {*}$fabric -min 0   $scan_out_fabric

# ======================================================================
# agg_tile.shift.sdc  agg_tile scan shift mode, ps and fF
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# No clock groups are set. Only the pass-through flops and their own
# chain run on fabric_clk and no path crosses between the clocks, so an
# exception would match nothing.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Scan enable is left free, so that its paths to every scan flop's
# enable and every clock gate's test pin are timed here against the
# 10 ns clocks with its input delays below. The shift paths and the
# functional paths are both timed at this period.

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------
set core_inputs    [get_ports {core_rst_n ing_valid ing_count* ing_flush ing_data* spl_ready res_ready rfd_* cfg_width* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs   [get_ports {ing_ready spl_valid spl_end spl_data* res_valid res_end res_data* rfq_pop* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set fabric_inputs  [get_ports {fabric_rst_n fbn_data* scan_in[4]}]
set fabric_outputs [get_ports {fbs_data* scan_out[4]}]

# Timing views are written without drivers, since the cluster's own
# drivers then time the tile's input pins.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------
# 60% of each period lies outside the tile, counted from the mean clock
# arrival at the tile's registers.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 6000 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 6000 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs
set_input_delay  {*}$core_outside -max 6000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]

# ----------------------------------------------------------------------
# fabric_clk ports
# ----------------------------------------------------------------------
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay  {*}$fabric_outside -max 6000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0   $fabric_inputs
set_output_delay {*}$fabric_outside -max 6000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0   $fabric_outputs
set_input_delay  {*}$fabric_outside -max 6000 [get_ports scan_en] -add_delay
set_input_delay  {*}$fabric_outside -min 0   [get_ports scan_en] -add_delay

# ======================================================================
# agg_tile.func.sdc   agg_tile functional mode, ps and fF
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk   -period 943 [get_ports core_clk]
create_clock -name fabric_clk -period 833 [get_ports fabric_clk]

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
# Scan enable is held low, so the scan muxes and clock gate test pins
# stay in their functional state. Its paths are timed in the shift mode;
# its input delays below serve the flow, which reads this SDC with the
# enable free.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------
set core_inputs    [get_ports {ing_valid ing_count* ing_flush ing_data* spl_ready res_ready rfd_* cfg_width* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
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
set_input_delay  {*}$core_outside -max 566 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs

# The reset comes from one cluster register near the cluster's south
# edge and runs to the far tile rows, and the tile's reset pipeline takes
# it at the pin, so it gets 720 ps outside.
set_input_delay  {*}$core_outside -max 720 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0   [get_ports core_rst_n]

# The tile's timing views carry one arc a pin, the longest, so the
# cluster cannot see hold at the tile's outputs. The outputs are held
# here 60 ps past the mean register arrival instead, which covers a
# cluster register clocked up to half the cluster's register spread
# (99.2 ps at SS in run r21) plus the 8 ps balancing step late.
set_output_delay {*}$core_outside -max 566 $core_outputs
set_output_delay {*}$core_outside -min -60 $core_outputs
set_input_delay  {*}$core_outside -max 566 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]

# ----------------------------------------------------------------------
# fabric_clk ports
# ----------------------------------------------------------------------
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay  {*}$fabric_outside -max 500 $fabric_inputs
# An abutting tile's or the cluster's fabric register may launch up to
# 10 ps before the reference register: flat timing of run r36 found a
# fabric input into tile 3 3.1 ps short of hold at FF, launched from a
# register clocked early over the same trunk. The inputs therefore keep
# 10 ps of hold margin.
set_input_delay  {*}$fabric_outside -min -10 $fabric_inputs
# A neighbor tile's fabric register may be clocked up to 25 ps late:
# half the tile's fabric register spread (16.8 ps in run r22) and the
# trunk's difference between tile pins.
set_output_delay {*}$fabric_outside -max 500 $fabric_outputs
set_output_delay {*}$fabric_outside -min -25 $fabric_outputs
set_input_delay  {*}$fabric_outside -max 500 [get_ports scan_en] -add_delay
set_input_delay  {*}$fabric_outside -min 0   [get_ports scan_en] -add_delay

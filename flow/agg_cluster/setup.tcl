# ======================================================================
# setup.tcl           Cluster flow settings
# ======================================================================

set ram_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set design(top)        agg_cluster
set design(rtl)        {rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv}
set design(sdc)        constraints/agg_cluster.func.sdc
set design(sdc_shift)  constraints/agg_cluster.shift.sdc
set design(macro_lef)  [list $ram_dir/lef/fakeram_256x128.lef build/agg_tile/agg_tile.lef]

# The SRAM has only a typical view, so every corner reads it and the SDC derates it.
set design(macro_lib)  [dict create \
    SS [list $ram_dir/lib/NLDM/fakeram_256x128.lib build/agg_tile/agg_tile_SS.lib] \
    TT [list $ram_dir/lib/NLDM/fakeram_256x128.lib build/agg_tile/agg_tile_TT.lib] \
    FF [list $ram_dir/lib/NLDM/fakeram_256x128.lib build/agg_tile/agg_tile_FF.lib]]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The tile is hardened on its own, so only its ports are read here.
set synth(blackbox)    {agg_tile}
set synth(macro_lib)   [list $ram_dir/lib/NLDM/fakeram_256x128.lib]
set synth(keep_registers) {{decoder_reset distributor_reset collector_reset *spill_reset *port_reset} 21} ;# core reset copies

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Both sides are multiples of the 90 um VDD and VSS bump period. The
# width holds two 113.4 um tiles and a 222.8 um spine. The 132.8 um
# spine of a 360 um die overflowed at global route (46,451 after five
# extra rounds), since the ingress and result buses of all eight tiles
# cross the SRAM columns; at 450 um the route had no overflow.
set floorplan(die)          {0 0 450 360}
set floorplan(core)         {0 0.81 450 359.10}          ;# 1327 rows, holds the 88.02 um tiles
set floorplan(macro_halo)   {1.0 2.7}                    ;# um, leaves no row in the channels between tile rows

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# The fabric reset register is the cluster's only fabric_clk flop. It
# follows tile 0's fabric chain, between u_tile0/scan_out[4] and the
# port, so no scan port is added and the tile's pins stay as
# synthesized: stitched ahead of the tile, it drove u_tile0/scan_in[4],
# which the equivalence check's list of inserted scan ports, ports
# only, does not cover (run r25).
set scan(chains)       [dict create core_clk {40 41 42 43} fabric_clk {4}]
set scan(behind)       [dict create 4 u_tile0]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The spine's rows hold about 65,000 um2 beside the SRAMs and halos, so
# its 9,700 um2 of logic fill them near 15%, whatever the core average
# says. The target keeps the logic near its tiles and SRAMs. At 0.55 the
# distributor's block south of the spine centre filled 44 to 66% of its
# 10 um bins, and the detailed router took its nets round the block: 7% of
# the nets over 3 fF came out of extraction with more than 1.5 times the wire RC of
# the global route's estimate, some 3 to 6 times, 85% of them in that
# block, so setup read -81.1 ps against -21.0 ps at global route and the
# ECO round found 828 slew misses, its reroute stopping at 57 violations
# there (run r32). At 0.45 the block fills 36 to 57% and placed setup reads
# -0.8 ps against -5.3 ps (the same netlist and floorplan, in scratch).
set place(density)     0.45
set place(max_fanout)  24                           ;# see read_flow_sdc

# Hold repair with the kit's delay cells, which take the edge stream
# inputs' hold buffers under the south pins from 1,771 to 530 at the
# clock tree stage (run r30; see repair_hold)
set flow(hold_cells)   1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set route(signal)      M2-M7
set route(clock)       M4-M7
set route(adjust)      {M2 0.35 M3 0.2 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route(rounds)      1                            ;# repair and route rounds at global route

# ----------------------------------------------------------------------
# Floorplan check targets
# ----------------------------------------------------------------------
set check(pin_sides)   {edge_* S core_clk S core_rst_n S scan_* S fbus_*_out S
                        wb_* N fabric_clk N fabric_rst_n N fbus_*_in N}
set check(pin_pairs)   {{fbus_l_in fbus_l_out} {fbus_r_in fbus_r_out}}
set check(pin_layers)  {M5}
set check(top_layer)   M7
set check(halo)        1.0
set check(macro_orient) {u_tile[0-3] {MY} u_tile[4-7] {R0}}

# ----------------------------------------------------------------------
# Threshold swaps after the ECO round
# ----------------------------------------------------------------------
# Slew and hold too, since the round's reroute left 32 slew pins and 3
# hold endpoints (run r30); on r30's routed database the swaps took hold
# from -12.6 to -3.0 ps with 5 cells and 32 slew pins to 22
set swap(slew)         1
set swap(hold)         1


# ======================================================================
# settings.tcl        Flow variables and their defaults
# ======================================================================
# Every stage reads this file, then flow/$LEVEL/setup.tcl, which sets the
# level's own values. Paths count from the project root.

# ----------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------
set flow(level)        $::env(LEVEL)                     ;# agg_tile or agg_cluster
set flow(build)        build/$flow(level)                ;# databases, netlists, views
set flow(reports)      build/$flow(level)/reports        ;# one report set per stage
set flow(threads)      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow(corners)      {SS FF}                           ;# slow first: synthesis and repair
set flow(vt)           {L R SL}                          ;# Vt flavours in the session
set flow(dont_use)     {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* DH* DL* *ASRH* ICG*}
set flow(hold_cells)   0                                 ;# HB delay cells for hold repair (see repair_hold)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set design(top)        ""                                ;# top module
set design(rtl)        {}                                ;# RTL globs, read in order
set design(sdc)        ""                                ;# functional SDC
set design(sdc_shift)  ""                                ;# scan shift SDC
set design(macro_lef)  {}                                ;# LEFs of macros and hardened blocks
set design(macro_lib)  {}                                ;# dict: corner -> Liberty of those macros

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
set synth(map_vt)      {L R}                             ;# Vt flavours that ABC may map to
set synth(flop_vt)     L                                 ;# flops, ties and buffers
set synth(period_ps)   943                               ;# ABC delay target
set synth(dont_use)    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DL* *ASRH*}
set synth(adder)       kogge-stone                       ;# Yosys carry-lookahead choice
set synth(booth)       1                                 ;# Booth multipliers
set synth(blackbox)    {}                                ;# modules kept as black boxes
set synth(macro_lib)   {}                                ;# Liberty of macros that have no RTL

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set floorplan(die)     {0 0 100 100}                     ;# um
set floorplan(core)    {1 1 99 99}                       ;# um, on the row grid
set floorplan(site)    asap7sc7p5t
set floorplan(tap)     TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25                           ;# um, per the kit's rule of 30
set floorplan(macro_halo)   {2 2}                        ;# um, rows kept from macros
# Strap pairs, VDD then VSS: um, offsets from the core origin
set pdn(M5)            {width 0.120 spacing 0.072 offset 0.300 pitch 5.4}
set pdn(M6)            {width 0.288 spacing 0.096 offset 0.513 pitch 5.4}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan(enable)       scan_en
set scan(in)           scan_in                           ;# bus, one bit a chain
set scan(out)          scan_out
set scan(chains)       {}                                ;# dict: clock port -> chain indices
set scan(pairs)        {}                                ;# first-stage flop patterns kept before their next stage
set scan(behind)       {}                                ;# dict: chain index -> block whose scan output starts it
set scan(swap)         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place(density)     0.60                              ;# global placement target
set place(padding)     0                                 ;# sites each side in detailed placement
set place(slew_margin) 20                                ;# percent, repair_design
set place(cap_margin)  20
set place(setup_margin) 0                                ;# ps, repair_timing before the tree
set place(rounds)      6                                 ;# setup repair rounds at most
set place(iterations)  150                               ;# repair_timing iterations a round
set place(min_gain)    3                                 ;# ps of WNS a round must gain

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
set cts(buffers)       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer)   BUFx12f_ASAP7_75t_L
set cts(wire_layer)    M5                                ;# clock wire RC estimate
set cts(setup_margin)  0                                 ;# ps
set cts(hold_margin)   10                                ;# ps
set cts(rounds)        8                                 ;# setup repair rounds at most
set cts(iterations)    150                               ;# repair_timing iterations a round
set cts(min_gain)      3                                 ;# ps of WNS a round must gain

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set route(signal)      M2-M6
set route(clock)       M4-M6
# M3 and M5 carry the merge tree's records between the leaf rows, and
# the tile's global route kept a vertical overflow there at 0.4 and 0.25.
set route(adjust)      {M2 0.35 M3 0.2 M4 0.2 M5 0.15 M6 0.15}
set route(hold_margin) 10                                ;# ps

# ----------------------------------------------------------------------
# Finish and views
# ----------------------------------------------------------------------
set finish(fill)       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Floorplan check targets
# ----------------------------------------------------------------------
set check(utilization) {0.0 1.0}                         ;# placed cell area over core area
set check(pin_sides)   {}                                ;# {port-glob side} pairs, sides N S E W
set check(pin_pairs)   {}                                ;# {bus-a bus-b}: bit k at one x
set check(pin_layers)  {}                                ;# allowed pin layers
set check(top_layer)   M6                                ;# no signal pin, wire or route layer above
set check(halo)        0                                 ;# um, no standard cell this close to a macro
set check(macro_orient) {}                               ;# {instance-glob {orientations}} pairs
set check(chain_spread) 0.02                             ;# chain lengths within this share of the mean

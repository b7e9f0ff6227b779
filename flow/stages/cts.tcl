# ======================================================================
# cts.tcl             Clock trees, budgets after the tree, repair
# ======================================================================

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl

open_stage $flow(build)/3_place.odb
read_flow_sdc
set_routing_layers -signal $route(signal) -clock $route(clock)
set_dont_use [dont_use_cells]

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
source flow/$flow(level)/clock.tcl
detailed_placement

# Port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again with the tree built, on the
# placement's wire estimates.
set ::clock_tree_built 1
read_flow_sdc placement

report_clock_skew > $flow(reports)/4_cts_tree.skew.rpt
report_clock_latency > $flow(reports)/4_cts_tree.latency.rpt
report_stage 4_cts_tree

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

# Setup repair runs in rounds and stops once a round gains less than
# cts(min_gain), because a miss the tree causes does not close by
# sizing and an open-ended run takes hours.
set wns [worst_slack -max]
for {set round 1} {$round <= $cts(rounds) && $wns < 0} {incr round} {
    repair_timing -setup -setup_margin $cts(setup_margin) -max_iterations $cts(iterations)
    set gain [expr {[worst_slack -max] - $wns}]
    set wns  [worst_slack -max]
    puts [format "setup repair round %d  WNS %.1f ps  gain %.1f ps" $round $wns $gain]
    if {$gain < $cts(min_gain)} break
}
repair_hold -hold_margin $cts(hold_margin)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $flow(reports)/4_cts.skew.rpt
report_stage 4_cts

# Mean register latency for the level above: the slow corner, which it
# balances, and the fast one, which it checks
source /opt/signoff/sdc.tcl
foreach clock {core_clk fabric_clk} {
    set out [open $flow(reports)/${clock}_latency_ps w]
    puts $out [format %.1f [mean_clock_arrival $clock [lindex $flow(corners) 0]]]
    close $out
    set out [open $flow(reports)/${clock}_latency_fast_ps w]
    puts $out [format %.1f [mean_clock_arrival $clock [lindex $flow(corners) end]]]
    close $out
}
write_db $flow(build)/4_cts.odb

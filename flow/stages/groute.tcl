# ======================================================================
# groute.tcl          Global route and repair on its parasitics
# ======================================================================

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl

open_stage $flow(build)/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc placement
set_dont_use [dont_use_cells]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
set_routing_layers -signal $route(signal) -clock $route(clock)
foreach {layer adjustment} $route(adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $flow(reports)/5_route.congestion.rpt
global_route -congestion_report_file $flow(reports)/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $flow(reports)/5_global_route_before_repair.max.rpt

# ----------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------
# Repair runs on a full route rather than an incremental one, since the
# incremental router's edge usage underflowed here (GRT-0228, usage 65534).
# The hold buffers and their legalization move cells, and the next route
# lengthens some nets: the first routed tile went from +0.8 ps after
# setup repair to -99.8 ps on the second route (run r13), so repair and
# route run twice unless the level's setup says otherwise.
set rounds [expr {[info exists route(rounds)] ? $route(rounds) : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
    repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
    repair_timing -setup -setup_margin $cts(setup_margin) -max_iterations [expr {$cts(rounds) * $cts(iterations)}]
    repair_hold -hold_margin $route(hold_margin)
    detailed_placement
    check_placement -verbose
    global_connect

    global_route -congestion_report_file $flow(reports)/5_route.congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $flow(reports)/5_global_route_round$round.max.rpt
}
report_stage 5_global_route
write_db $flow(build)/5_global_route.odb

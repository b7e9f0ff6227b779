# ======================================================================
# route.tcl           Detailed route
# ======================================================================

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl

open_stage $flow(build)/5_global_route.odb
set ::clock_tree_built 1
read_flow_sdc placement
set_routing_layers -signal $route(signal) -clock $route(clock)

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
# Iterations of the detailed router; a level's route.tcl may end it earlier
# (route(end_iter)). A violation report is written every fourth iteration
# so that a long route can be read while it runs.
set route(end_iter) 64
if {[file exists flow/$::env(LEVEL)/route.tcl]} {
    source flow/$::env(LEVEL)/route.tcl
    before_detailed_route
}
detailed_route \
    -output_drc           $flow(reports)/5_route.drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter      $route(end_iter) \
    -verbose              1
if {[info procs after_detailed_route] ne ""} {
    after_detailed_route
}

write_db $flow(build)/5_route.odb

# ======================================================================
# eco.tcl             Timing ECO round on the routed database
# ======================================================================

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl

open_stage $flow(build)/5_route.odb
set ::clock_tree_built 1
read_flow_sdc
set_dont_use [dont_use_cells]
set_routing_layers -signal $route(signal) -clock $route(clock)
foreach {layer adjustment} $route(adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------
# The same extraction rules as the finish stage, one SPEF for both
# corners. The global route's estimate differed from these by up to
# 100 ps on the first routed tile (run r13).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(dir)/rcx_patterns.rules
write_spef $flow(build)/5_route.spef
foreach corner $flow(corners) {
    read_spef -corner $corner $flow(build)/5_route.spef
}
report_stage 5_eco_before

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Slew and capacitance at the library limits less 10%, and a bound on
# the work, since each added cell costs detailed routing.
set eco(slew_margin) 10
set eco(cap_margin)  10
set eco(iterations)  400
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin) -max_iterations $eco(iterations)
repair_timing -hold  -hold_margin  $route(hold_margin) -max_iterations $eco(iterations)
if {[file exists flow/$flow(level)/eco.tcl]} {
    source flow/$flow(level)/eco.tcl
}

# Unchanged cells stay LOCKED through legalization, so only new and
# resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every net loses its wires and the whole block is routed again on a
# fresh global route. Keeping the untouched nets' wires left the
# detailed router with pins outside their guides and 776,595 violations
# on the first routed tile (run r16).
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_report_file $flow(reports)/5_eco.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_eco_global_route

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
detailed_route -output_drc $flow(reports)/5_eco.drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------
# The figures here rest on the global route's estimate; the finish stage
# extracts the result.
report_stage 5_eco
write_db $flow(build)/5_eco.odb

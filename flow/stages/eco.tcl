# ======================================================================
# eco.tcl             Timing ECO round on the final database
# ======================================================================

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl

open_stage $flow(build)/6_finish.odb
set ::clock_tree_built 1
read_flow_sdc
set_dont_use [dont_use_cells]
set_routing_layers -signal $route(signal) -clock $route(clock)
foreach {layer adjustment} $route(adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Sign-off's parasitics, one SPEF a corner
if {![info exists ::env(SPEF_DIR)] || $::env(SPEF_DIR) eq ""} {
    set ::env(SPEF_DIR) build/signoff/$flow(level)/parasitics
}
foreach corner $flow(corners) {
    if {![file exists $::env(SPEF_DIR)/$corner.spef]} {
        error "eco.tcl: $::env(SPEF_DIR)/$corner.spef is missing"
    }
}

# ----------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------
foreach corner $flow(corners) {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
report_wns
report_tns

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold  -hold_margin  $route(hold_margin)
if {[file exists flow/$flow(level)/eco.tcl]} {
    source flow/$flow(level)/eco.tcl
}

# Unchanged cells stay LOCKED through legalization, so only new and
# resized cells move.
set held {}
set held_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        dict set held_names $name 1
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved lose their old wires, so
# the router does not keep wiring to pins that are gone.
foreach inst [$block getInsts] {
    if {[dict exists $held_names [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------
detailed_route -output_drc $flow(reports)/7_eco.drc.rpt
# The filler placer fills each gap with cells of its neighbours' Vt and stops
# without them (DPL-0050), so fill comes in every Vt of the session.
set fill_cells {}
foreach cell $finish(fill) {
    foreach vt $flow(vt) {
        lappend fill_cells [regsub {_L$} $cell "_$vt"]
    }
}
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------
report_stage 7_eco
write_db $flow(build)/7_eco.odb

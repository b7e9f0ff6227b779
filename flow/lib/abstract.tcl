# ======================================================================
# abstract.tcl        LEF and one corner's Liberty timing view
# ======================================================================

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the cluster.

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl

set corner $::env(CORNER)
set flow(corners) [list $corner]
set source $::env(ABSTRACT_FROM)
open_stage $flow(build)/$source.odb

# A routed database is timed on the finish stage's SPEF (extraction
# alone annotates nothing, so views written after it alone had no wire
# parasitics), an earlier one on placement estimates.
if {$source eq "6_finish"} {
    if {![file exists $flow(build)/6_final.spef]} {
        error "abstract.tcl: $flow(build)/6_final.spef is missing"
    }
    read_spef $flow(build)/6_final.spef
} else {
    estimate_parasitics -placement
}

# The SDC skips its driving cells for a view, because write_timing_model
# would fold the clock driver into every arc. It is read after the
# parasitics, so that the port budgets' reference register is chosen on
# the wires.
set ::abstract_view    1
set ::clock_tree_built 1
read_sdc $design(sdc)

# The functional SDC holds scan enable low, which would leave the view
# without its checks, and the level above times it in the shift mode.
unset_case_analysis [get_ports $scan(enable)]

write_timing_model -library_name $design(top)_$corner -cell_name $design(top) \
    $flow(build)/$design(top)_$corner.lib

# The view's input checks are scalars, found with an ideal edge at each
# pin (the SDC leaves out its drivers here), so they hold only for a
# sharp edge. Without a limit in the view the level above drove the
# tile's pins with edges of up to 597 ps at SS (ingress data into tile 7,
# run r34), and a 298 ps edge on core_rst_n made the first cell inside
# tile 7 take 210.7 ps against 24.4 ps in the tile's own timing: flat
# timing missed setup there by 10.0 ps where the view's check had
# 166.1 ps to spare.
# Every data input of the view gets view_input_slew as its
# max_transition, which the level above's repair then meets and its
# sign-off checks. Clock pins are left to the clock checks.
set view_input_slew 150.0                               ;# ps
proc limit_input_slew {file limit} {
    set in [open $file]
    set text [read $in]
    close $in
    set out {}
    set pin ""
    set added 0
    foreach line [split $text "\n"] {
        lappend out $line
        if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> kind name]} {
            set pin [expr {$kind eq "pin" ? $name : ""}]
            continue
        }
        if {$pin eq "" || $pin in {core_clk fabric_clk}} continue
        if {[regexp {^(\s*)direction : input;} $line -> indent]} {
            lappend out "${indent}max_transition : $limit;"
            incr added
        }
    }
    if {!$added} { error "abstract.tcl: no data input pin found in $file" }
    set handle [open $file w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    return $added
}
puts "view input pins limited to $view_input_slew ps: \
    [limit_input_slew $flow(build)/$design(top)_$corner.lib $view_input_slew]"
# Obstructions follow the tile's shapes, so that the cluster's router
# reaches the edge pins: with the occupied layers bloated over the whole
# tile it found no access point on the pass-through pins (DRT-0073) and
# left a short at a spine-edge pin (run r21).
if {$corner eq "SS"} {
    write_abstract_lef $flow(build)/$design(top).lef
}

# Mean register latency behind each clock pin as the view sees it, which
# the level above balances its own registers to. The clock tree stage's
# estimate with the flow's port drivers was 224.9 ps at SS, and the routed
# tile's is 204.1 ps as its view sees it (run r23). It is measured after
# the views are written: measured first, it moved their clock-to-output
# arcs by 11 ps.
source /opt/signoff/sdc.tcl
foreach clock {core_clk fabric_clk} {
    set out [open $flow(reports)/view_${clock}_${corner}_ps w]
    puts $out [format %.1f [mean_clock_arrival $clock $corner]]
    close $out
}

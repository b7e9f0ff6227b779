# ======================================================================
# slew_buffers.tcl    Slew misses left after the swaps, buffered
# ======================================================================
# Runs on the routed database after the threshold and load swaps, on the
# ECO round's extraction, since a swap changes no wire. The ECO round
# repairs slew before its reroute, and the reroute can lengthen a net
# again: a scan enable net from one BUFx16f (SLVT) to eight clock gates'
# SE pins, 150 um tall once the gate copies had moved to their flops,
# read 336 ps at its far end against 320 ps, with no driver left to swap.
# Each such net gets one buffer half way from its driver to its far loads
# (those over half the net's reach away), which then drives them. Only
# the new cells are legalized, and only the changed nets lose their wires
# and are routed again: no other cell or wire moves.

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/lib/vt_swap.tcl

set input  $::env(BUFFER_FROM)
set spef   $flow(build)/$::env(BUFFER_SPEF).spef
open_stage $flow(build)/$input.odb
if {![file exists $spef]} { error "slew_buffers.tcl: $spef is missing" }
foreach corner $flow(corners) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_sdc loaded
set_dont_use [dont_use_cells]
set_routing_layers -signal $route(signal) -clock $route(clock)
foreach {layer adjustment} $route(adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route(end_iter) 64
source flow/$flow(level)/route.tcl

# A net is buffered when a load is within the margin of its limit, since
# the new wires are estimated until the finish stage extracts them.
set slew_margin  0.10                                   ;# of the limit
set slew_limit   [expr {320.0 * (1.0 - $slew_margin)}]  ;# ps, the library's 320 ps less the margin
set buffer_cell  BUFx12f_ASAP7_75t_SL

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc um_distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / $::micron}]
}

# Pins over a limit, from the checker's own list: {pin slew} pairs
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+-[0-9.e]+ \(VIOLATED\)} $line -> name limit slew]} {
            lappend pins [list $name $slew]
        }
    }
    return $pins
}

# Nets with a load over the limit less the margin, clock nets left out.
# The margin is set as the design's own limit for this session.
set_max_transition $slew_limit [current_design]
proc slew_nets {} {
    set nets [dict create]
    foreach entry [slew_pins] {
        lassign $entry name slew
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        if {[llength [get_property $pin clocks]] > 0} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] [list $net $name $slew]
    }
    return $nets
}

set changed {}
set count 0
global_route -start_incremental
dict for {name entry} [slew_nets] {
    lassign $entry net pin slew
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        puts [format "slew net %s: %s %.1f ps, no driver or a single load, left" $name $pin $slew]
        continue
    }
    set reach 0.0
    foreach load $loads {
        set reach [expr {max($reach, [um_distance $driver [lrange $load 1 2]])}]
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        if {[um_distance $driver [lrange $load 1 2]] <= $reach / 2.0} continue
        lappend far [lindex $load 0]
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    lassign $driver dx dy
    set x [expr {($dx + $sum_x / [llength $far]) / 2.0 / $micron}]
    set y [expr {($dy + $sum_y / [llength $far]) / 2.0 / $micron}]
    incr count
    insert_buffer -net $name -buffer_cell $buffer_cell -load_pins $far -location [list $x $y] \
        -buffer_name slew_buffer$count -net_name slew_net$count
    puts [format "slew net %s: %s %.1f ps, reach %.1f um, %d of %d loads behind slew_buffer%d at (%.1f, %.1f)" \
              $name $pin $slew $reach [llength $far] [llength $loads] $count $x $y]
}
puts "slew buffers: $count"

if {$count > 0} {
    # Only the new cells move
    set held {}
    foreach inst [$block getInsts] {
        if {[string match slew_buffer* [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -verbose
    # The nets on both sides of each new buffer lose their wires
    foreach inst [$block getInsts] {
        if {![string match slew_buffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend changed [$net getName]
        }
    }
    puts "slew buffers: [llength $changed] nets to route again"
    before_detailed_route
    detailed_route -output_drc $flow(reports)/5_eco_buffer.drc.rpt -droute_end_iter $route(end_iter) -verbose 1
    after_detailed_route
} else {
    global_route -end_incremental
}
write_db $flow(build)/5_eco_buffer.odb

# The result on its own extraction; the database is written first, since
# extraction drops the router's patches from it in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(dir)/rcx_patterns.rules
write_spef $flow(build)/5_eco_buffer.spef
foreach corner $flow(corners) {
    read_spef -corner $corner $flow(build)/5_eco_buffer.spef
}
set over 0
set near 0
foreach entry [slew_pins] {
    lassign $entry name slew
    if {$slew > 320.0} { incr over } else { incr near }
    puts [format "after: %s %.1f ps" $name $slew]
}
puts "slew buffers: $over pins over 320 ps after, $near more over $slew_limit ps"
report_stage 5_eco_buffer

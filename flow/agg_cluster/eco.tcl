# ======================================================================
# eco.tcl             Fabric reset register against the routed tiles
# ======================================================================
# The fabric port budgets count from the fabric reset register, which the
# clock tree stage sets level with the tiles' fabric registers on
# placement estimates at SS only. Routed, it came 41 ps after them at FF
# and 72 ps at SS (run r31), so the cluster judged its fabric inputs'
# hold from a point that the tiles' registers do not see, and flat timing
# read -27.4 ps of hold at the fabric_rst_n port. Its delay chain is set
# again on the extracted parasitics, to the length whose worst error over
# SS and FF is least, ahead of the round's repair, which then sees the
# budgets from the right point.
source /opt/signoff/sdc.tcl

set fabric_delay_cell BUFx4_ASAP7_75t_SL
set fabric_corners    [list [lindex $flow(corners) 0] [lindex $flow(corners) end]]

# Mean latency of a tile's fabric registers behind its pin, by corner
set tile_fabric_latency {}
foreach corner $fabric_corners {
    set file build/agg_tile/reports/view_fabric_clk_${corner}_ps
    if {![file exists $file]} { error "eco.tcl: $file is missing; write the tile's views first" }
    dict set tile_fabric_latency $corner [string trim [read [open $file]]]
}

proc fabric_arrival {pin_name corner} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} { error "eco.tcl: no timing pin $pin_name" }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising fabric_clk $corner]} { error "eco.tcl: no fabric_clk arrival at $pin_name at $corner" }
    return [sta::time_sta_ui [dict get $rising fabric_clk $corner]]
}

# The cluster's one fabric register and its clock pin
set fabric_register ""
foreach pin [all_registers -clock fabric_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {$fabric_register ne ""} { error "eco.tcl: more than one fabric_clk register in the cluster" }
    set fabric_register $iterm
}
if {$fabric_register eq ""} { error "eco.tcl: no fabric_clk register in the cluster" }
set register_pin [[$fabric_register getInst] getName]/[[$fabric_register getMTerm] getName]

set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "agg_tile"} { lappend tile_pins [$inst getName]/fabric_clk }
}
if {[llength $tile_pins] != 8} { error "eco.tcl: found [llength $tile_pins] tiles, not 8" }

# Register arrival less the tiles' mean register arrival, by corner
proc fabric_errors {} {
    global fabric_corners tile_pins tile_fabric_latency register_pin
    sta::worst_slack_cmd max
    set errors {}
    foreach corner $fabric_corners {
        set sum 0.0
        foreach pin $tile_pins { set sum [expr {$sum + [fabric_arrival $pin $corner]}] }
        set target [expr {$sum / [llength $tile_pins] + [dict get $tile_fabric_latency $corner]}]
        dict set errors $corner [expr {[fabric_arrival $register_pin $corner] - $target}]
    }
    return $errors
}

proc worst_error {errors} {
    return [tcl::mathfunc::max {*}[lmap value [dict values $errors] {expr {abs($value)}}]]
}

proc chain_cells {} {
    global fabric_register fabric_delay_cell
    set cells {}
    set net [$fabric_register getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne $fabric_delay_cell || ![string match fabric_register_delay* [$inst getName]]} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

# The chain cell next to the register goes, its input net taking its loads
proc remove_chain_cell {} {
    set inst [lindex [chain_cells] 0]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc add_chain_cell {} {
    global fabric_register fabric_delay_cell register_pin
    incr ::fabric_eco_cells
    insert_buffer -net [[$fabric_register getNet] getName] -buffer_cell $fabric_delay_cell \
        -load_pins [list $register_pin] \
        -buffer_name fabric_register_delay_eco$::fabric_eco_cells -net_name fabric_register_delay_eco$::fabric_eco_cells
}
set fabric_eco_cells 0

# Steps
set errors [fabric_errors]
puts [format "fabric register: %d delay cells, %s" [llength [chain_cells]] \
    [join [lmap {corner value} $errors {format "%+.1f ps at %s" $value $corner}] ", "]]
for {set step 0} {$step < 12} {incr step} {
    set late  [expr {[tcl::mathfunc::min {*}[dict values $errors]] > 0}]
    set early [expr {[tcl::mathfunc::max {*}[dict values $errors]] < 0}]
    if {$late && [llength [chain_cells]] > 0} {
        remove_chain_cell
        set undo add_chain_cell
    } elseif {$early} {
        add_chain_cell
        set undo remove_chain_cell
    } else {
        break
    }
    set trial [fabric_errors]
    if {[worst_error $trial] >= [worst_error $errors]} {
        $undo
        set errors [fabric_errors]
        break
    }
    set errors $trial
}
puts [format "fabric register after the ECO: %d delay cells, %s" [llength [chain_cells]] \
    [join [lmap {corner value} $errors {format "%+.1f ps at %s" $value $corner}] ", "]]

# ----------------------------------------------------------------------
# Tile input pins near the views' limit
# ----------------------------------------------------------------------
# The round's repair_design left two tile inputs over the views' 150 ps
# limit (u_tile7/scan_in[2] at 167.7 ps and u_tile3/ing_data[111] at
# 154.8 ps on the routed extraction, run r36), each the far end of a
# two-pin net from a repair buffer. A tile input over tile_pin_slew gets a
# buffer just outside the tile, so that the long wire ends at the
# buffer's input, whose limit is the library's.
set tile_pin_slew 135.0                                 ;# ps
set tile_pin_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "agg_tile"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[string match *_clk [[$iterm getMTerm] getName]]} continue
        set slew [get_property [get_pins $name] slew_max]
        if {$slew eq "" || $slew <= $tile_pin_slew} continue

        # Two microns out from the tile edge nearest the pin
        lassign [$iterm getAvgXY] found x y
        set margins [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                          [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set side [lsearch -exact $margins [tcl::mathfunc::min {*}$margins]]
        set micron [expr {double([$block getDbUnitsPerMicron])}]
        set out [expr {2.0 * $micron}]
        switch -- $side {
            0 { set x [expr {[$box xMin] - $out}] }
            1 { set x [expr {[$box xMax] + $out}] }
            2 { set y [expr {[$box yMin] - $out}] }
            3 { set y [expr {[$box yMax] + $out}] }
        }
        incr tile_pin_buffers
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name] \
            -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
            -buffer_name tile_pin_buffer$tile_pin_buffers -net_name tile_pin_net$tile_pin_buffers
        puts [format "tile pin %-32s %6.1f ps: buffer outside the tile" $name $slew]
    }
}
puts "tile input pins over $tile_pin_slew ps: $tile_pin_buffers buffered"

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
# The views limit a tile input's transition to 150 ps. A tile input over
# tile_pin_slew gets a buffer two microns outside the tile edge nearest
# the pin, so that the long wire ends at the buffer's input, whose limit
# is the library's. The step runs twice in the round:
#  - ahead of the repair, on the extracted parasitics. In run r36 the
#    round's repair left u_tile7/scan_in[2] at 167.7 ps and
#    u_tile3/ing_data[111] at 154.8 ps, each the far end of a two-pin net
#    from a repair buffer.
#  - once the round's last repair is done. In run r37 the first pass
#    alone left u_tile3/ing_data[44] at 174.8 ps and u_tile7/ing_data[33]
#    at 152.1 ps: the repair had split their nets with BUFx2 cells 100 um
#    and 67 um from the pins, after the first pass had run. A net that the
#    repair gave a new driver has only the estimate, which read 135.5 ps
#    for the first of these against 174.8 ps extracted (and as little as
#    0.59 times the extraction at other tile inputs of run r37), so such a
#    pin is also buffered when its new driver stands over
#    tile_pin_reach um away.
set tile_pin_slew  120.0                                ;# ps, the views' 150 ps less 20%
set tile_pin_reach 40.0                                 ;# um, Manhattan, new driver to pin
set tile_pin_buffers 0

# Tile input pins with their nets' drivers: {pin_name iterm driver_iterm}
proc tile_input_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "agg_tile"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isDoNotTouch]} continue
            if {[string match *_clk [[$iterm getMTerm] getName]]} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] $iterm $driver]
        }
    }
    return $pins
}

proc driver_name {driver} {
    if {$driver eq ""} { return "" }
    return [[$driver getInst] getName]
}

# One buffer two microns out from the tile edge nearest the pin
proc buffer_tile_pin {name iterm reason} {
    set block [ord::get_db_block]
    set box   [[$iterm getInst] getBBox]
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
    incr ::tile_pin_buffers
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -buffer_name tile_pin_buffer$::tile_pin_buffers -net_name tile_pin_net$::tile_pin_buffers
    puts [format "tile pin %-32s %s: buffer outside the tile" $name $reason]
}

# pass: "before" or "after" the repair; drivers: pin name to the driver
# instance that the first pass left
proc buffer_tile_pins {pass drivers} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set first $::tile_pin_buffers
    foreach entry [tile_input_pins] {
        lassign $entry name iterm driver
        set slew [get_property [get_pins $name] slew_max]
        if {$slew ne "" && $slew > $::tile_pin_slew} {
            buffer_tile_pin $name $iterm [format "%6.1f ps" $slew]
            continue
        }
        if {$pass ne "after" || $driver eq "" || ![dict exists $drivers $name]} continue
        if {[driver_name $driver] eq [dict get $drivers $name]} continue
        lassign [$iterm getAvgXY] found px py
        lassign [$driver getAvgXY] found dx dy
        set reach [expr {(abs($px - $dx) + abs($py - $dy)) / $micron}]
        if {$reach > $::tile_pin_reach} {
            buffer_tile_pin $name $iterm [format "new driver %s %.1f um away" [driver_name $driver] $reach]
        }
    }
    puts "tile input pins $pass the repair: [expr {$::tile_pin_buffers - $first}] buffered"
}

buffer_tile_pins before {}
set tile_pin_drivers [dict create]
foreach entry [tile_input_pins] {
    lassign $entry name iterm driver
    dict set tile_pin_drivers $name [driver_name $driver]
}

# The stage calls repair_hold last in its repair, so the second pass
# follows it here, ahead of the stage's legalization and global route.
rename repair_hold round_repair_hold
proc repair_hold {args} {
    round_repair_hold {*}$args
    buffer_tile_pins after $::tile_pin_drivers
}

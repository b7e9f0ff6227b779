# ======================================================================
# route.tcl           Pass-through wires across the tile channels
# ======================================================================
# The detailed router finds no access point on the tiles' fbn_data and
# fbs_data pins (DRT-0073), which sit on M5 at the tiles' north and south
# edges under the abstract's full-area obstructions. Every pass-through
# net joins pins that stand at one x (floorplan.tcl), so it is drawn
# here as one straight M5 wire and kept out of the router as a special
# net without guides. After detailed routing each becomes ordinary
# routing again, as wide as its pins.

proc passthrough_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "agg_tile"} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^fb[ns]_data} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
    }
    return [dict values $nets]
}

# The M5 span of a net's pins: {x_low x_high y_low y_high}
proc passthrough_span {net layer} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $boxes] != 2} {
        error "route.tcl: [$net getName] has [llength $boxes] M5 pin shapes, not two"
    }
    lassign [lindex $boxes 0] ax0 ax1 ay0 ay1
    lassign [lindex $boxes 1] bx0 bx1 by0 by1
    if {($ax0 + $ax1) != ($bx0 + $bx1)} {
        error "route.tcl: the pins of [$net getName] do not stand at one x"
    }
    return [list [expr {min($ax0, $bx0)}] [expr {max($ax1, $bx1)}] \
                 [expr {min($ay0, $by0)}] [expr {max($ay1, $by1)}]]
}

proc passthrough_draw {} {
    set layer [[ord::get_db_tech] findLayer M5]
    set count 0
    foreach net [passthrough_nets] {
        lassign [passthrough_span $net $layer] x0 x1 y0 y1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net clearGuides
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        incr count
    }
    puts "pass-through: $count nets drawn on M5"
}

# A wire of the layer's width down the pins' centre line, and a patch as
# wide as the pins over its whole length: the pins are 32 nm wide and the
# wire 24 nm, and their union must stay one rectangle (M5 takes
# rectangles only; sign-off read 8,160 notches where they met).
proc passthrough_wire {net layer} {
    set width [$layer getWidth]
    lassign [passthrough_span $net $layer] x0 x1 y0 y1
    if {$x1 - $x0 < $width} {
        error "route.tcl: [$net getName] pins are [expr {$x1 - $x0}] wide, below the M5 wire's $width"
    }
    set x   [expr {($x0 + $x1) / 2}]
    set top [expr {$y1 - $width / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {$y0 + $width / 2}]
    $encoder addPoint $x $top
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $top}] [expr {$x1 - $x}] [expr {$y1 - $top}]
    $encoder end
}

proc passthrough_release {} {
    set layer [[ord::get_db_tech] findLayer M5]
    set count 0
    foreach net [passthrough_nets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        passthrough_wire $net $layer
        incr count
    }
    puts "pass-through: $count nets released as routing"
}

# The cluster's detailed route (run r19, 8 threads) fell from 44,581
# violations to 78 by its 16th iteration in about 80 minutes, then held
# between 64 and 110 for 41 more iterations and two more hours. It ends at
# the 20th; what is left is read from the report and fixed at its cause.
set route(end_iter) 20

# Called by the route and ECO stages around detailed_route
proc before_detailed_route {} {
    passthrough_draw
}

proc after_detailed_route {} {
    passthrough_release
}

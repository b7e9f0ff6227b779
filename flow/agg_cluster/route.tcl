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

# ----------------------------------------------------------------------
# Strap ends at the tiles' spine edges
# ----------------------------------------------------------------------
# The core grid leaves an M5 VDD strap 0.19 um from the left tiles' east
# edge, with the M6 straps ending on it, right beside the tiles' M4 and M6
# pins. The detailed route of run r19 left 84 of its 88 violations in that
# strip. The strap joins no standard cell row, so before routing every
# M5 strap and via inside 0.76 um of a tile's spine-facing edge is removed
# and the M6 straps are cut back to the strip's far side, short of the
# first M7 via.
proc trim_tile_edge_straps {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set strip [expr {round(0.76 * $dbu)}]

    set die    [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set bands {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "agg_tile"} continue
        set box [$inst getBBox]
        if {[$box xMax] < $centre} {
            lappend bands [list [$box xMax] [expr {[$box xMax] + $strip}] [$box yMin] [$box yMax]]
        } else {
            lappend bands [list [expr {[$box xMin] - $strip}] [$box xMin] [$box yMin] [$box yMax]]
        }
    }

    set removed 0
    set cut 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [[$via getBottomLayer] getName]
                    if {$layer ni {M4 M5}} continue
                } else {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni {M5 M6}} continue
                }
                foreach band $bands {
                    lassign $band x0 x1 y0 y1
                    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                    if {[$box isVia] || $layer eq "M5"} {
                        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                            odb::dbSBox_destroy $box
                            incr removed
                            break
                        }
                        continue
                    }
                    set low  [$box xMin]
                    set high [$box xMax]
                    if {$low >= $x0 && $low < $x1} { set low $x1 }
                    if {$high > $x0 && $high <= $x1} { set high $x0 }
                    if {$low == [$box xMin] && $high == [$box xMax]} continue
                    set shape [$box getWireShapeType]
                    set layer_object [$box getTechLayer]
                    set bottom [$box yMin]
                    set top    [$box yMax]
                    odb::dbSBox_destroy $box
                    if {$low < $high} {
                        odb::dbSBox_create $swire $layer_object $low $bottom $high $top $shape
                    }
                    incr cut
                    break
                }
            }
        }
    }
    puts "tile edges: $removed strap and via shapes removed, $cut M6 straps cut back"
}

# Called by the route and ECO stages around detailed_route
proc before_detailed_route {} {
    trim_tile_edge_straps
    passthrough_draw
}

proc after_detailed_route {} {
    passthrough_release
}

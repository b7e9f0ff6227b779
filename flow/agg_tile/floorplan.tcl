# ======================================================================
# floorplan.tcl       agg_tile outline and pin placement
# ======================================================================

# Outline: the specification aims the tile at 52% utilization once
# routed. Cell area grows from the synthesized netlist by the scan swap
# (SDFH is 0.073 um2 larger than DFFHQN) and by tree, hold and repair
# cells, taken as 15%. Synthesis at F = 6 gave 25,331 cells, 3,746 um2
# and 5,899 flops:
#
#   routed cells = (3,746 + 5,899 x 0.073) x 1.15 = 4,803 um2
#   52% core     = 4,803 / 0.52                    = 9,236 um2
#
# The cluster's 90 um row pitch caps the core height at 85.86 um (318
# rows), so the tile grows in width only. The clock-tree stage of the
# 97.20 um tile measured 4,920 um2 of cells (60.3%), and its global
# route kept overflowing at every layer adjustment tried, so the width
# is taken from that measured area:
#
#   52% core     = 4,920 / 0.52             = 9,462 um2
#   core width   = 9,462 / 85.86            = 110.2 um
#   tile die     = 113.40 x 88.02 um           (core 111.24 x 85.86 um)
#   at the tree  = 4,920 / 9,551            = 51.5%
#
# Core and die are 1.08 um apart. The cluster widens to 360 um, the
# next multiple of the 90 um bump period, beside two such tiles.

lassign $floorplan(die) die_x0 die_y0 die_x1 die_y1

# Track grid of each pin layer: {offset pitch width}
set track(M4) {0.012 0.048 0.024}
set track(M5) {0.012 0.048 0.032}
set track(M6) {0.016 0.064 0.032}

# Positions along an edge on a layer's tracks, clear of that layer's straps
proc free_tracks {layer from to} {
    lassign $::track($layer) offset pitch width
    set core_origin [lindex $::floorplan(core) [expr {$layer eq "M5" ? 0 : 1}]]
    set straps {}
    if {[info exists ::pdn($layer)]} {
        set strap [dict get $::pdn($layer) width]
        set pair  [expr {2 * $strap + [dict get $::pdn($layer) spacing]}]
        for {set s [expr {$core_origin + [dict get $::pdn($layer) offset]}]} {$s < $to} {set s [expr {$s + [dict get $::pdn($layer) pitch]}]} {
            lappend straps [list [expr {$s - 0.2}] [expr {$s + $pair + 0.2}]]
        }
    }
    set free {}
    for {set i [expr {int(ceil(($from - $offset) / $pitch))}]} {$offset + $i * $pitch <= $to} {incr i} {
        set position [expr {$offset + $i * $pitch}]
        set clear 1
        foreach band $straps {
            if {$position >= [lindex $band 0] && $position <= [lindex $band 1]} { set clear 0 }
        }
        if {$clear} { lappend free $position }
    }
    return $free
}

# Spread ports evenly over a span of an edge, alternating the layers
proc place_edge {ports side layers from to} {
    set count [llength $ports]
    set slots {}
    foreach layer $layers {
        dict set slots $layer [free_tracks $layer $from $to]
    }
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set free  [dict get $slots $layer]
        set share [expr {($count + [llength $layers] - 1) / [llength $layers]}]
        set index [expr {int(($i / [llength $layers] + 0.5) * [llength $free] / $share)}]
        set along [lindex $free $index]
        set width [lindex $::track($layer) 2]
        switch $side {
            W { place_pin -pin_name [lindex $ports $i] -layer $layer -location [list $::die_x0 $along] -pin_size [list 0.4 $width] -force_to_die_boundary }
            N { place_pin -pin_name [lindex $ports $i] -layer $layer -location [list $along $::die_y1] -pin_size [list $width 0.4] -force_to_die_boundary }
            S { place_pin -pin_name [lindex $ports $i] -layer $layer -location [list $along $::die_y0] -pin_size [list $width 0.4] -force_to_die_boundary }
        }
    }
}

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# ----------------------------------------------------------------------
# West edge, south to north
# ----------------------------------------------------------------------
# Ingress and configuration come first, clocks sit mid-edge for an even
# tree, and the refill, spill and result records take the north half,
# nearest the tree root.
proc span {from to} {
    set height [expr {$::die_y1 - $::die_y0}]
    return [list [expr {$::die_y0 + $from * $height}] [expr {$::die_y0 + $to * $height}]]
}

place_edge [concat [port_names ing_*] [port_names cfg_width*]] W {M4 M6} {*}[span 0.02 0.27]
place_edge [concat [port_names scan_*] [port_names *_rst_n]]   W {M4 M6} {*}[span 0.28 0.36]
place_edge {core_clk fabric_clk}                               W {M6}    {*}[span 0.47 0.52]
place_edge [concat [port_names rfq_*] [port_names rfd_*]]      W {M4 M6} {*}[span 0.56 0.75]
place_edge [port_names spl_*]                                  W {M4 M6} {*}[span 0.76 0.87]
place_edge [port_names res_*]                                  W {M4 M6} {*}[span 0.88 0.98]

# ----------------------------------------------------------------------
# Pass-through, north in and south out
# ----------------------------------------------------------------------
# Bit k sits at one x on both edges, so the column connects with
# straight M5 wires across the channels.
set width [expr {$die_x1 - $die_x0}]
place_edge [port_names fbn_data*] N {M5} [expr {0.05 * $width}] [expr {0.95 * $width}]
place_edge [port_names fbs_data*] S {M5} [expr {0.05 * $width}] [expr {0.95 * $width}]

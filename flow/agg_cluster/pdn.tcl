# ======================================================================
# pdn.tcl             Cluster power grid from the bumps down
# ======================================================================

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------
# Bumps stand at a 45 um pitch from (22.5, 22.5) and alternate VDD and
# VSS in a checkerboard. Every bump column gets a VDD and a VSS strap
# on M9 centred on the bump, and every bump row the same pair on M8;
# eight pairs run in each bump pitch, so each 16 um bump lands on three
# straps of its own net.
# M8 and M9 carry no signals, so they are as dense as the deck allows:
# straps at most 2 um wide (M8.W.5, M9.W.5) and 1 um apart (M8.S.8,
# M9.S.8). A bump's current spreads over these two layers, whose sheet
# sets most of the drop: with 1.6 um pairs at a quarter of the bump
# pitch, run r37 read 2.82% (VDD) and 2.70% (VSS) at the tiles over the
# peak window. The same routed cluster with this grid rebuilt on it, in
# a scratch analysis with the same sources and power, read 1.52% and
# 1.53%.
set bump_pitch   45.0
set strap_width  1.8                                     ;# um, M8 and M9
set strap_space  1.0                                     ;# um, inside a pair
set strap_pitch  [expr {$bump_pitch / 8}]                ;# um, pair to pair

# pdngen's offset is to the first strap's centre line. The first pair is
# centred one pair pitch in from the die edge, so every bump centre
# falls on a pair.
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set first_pair [expr {$strap_pitch - ($strap_width + $strap_space) / 2}]
set m9_offset  [expr {$first_pair - [$core xMin] / double($dbu)}]
set m8_offset  [expr {$first_pair - [$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# M7 straps of each net stand 9 um apart over the tiles. The tile's own
# M6 drop between two M7 taps counts at neither level, so it is kept
# small by this spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.956 -pitch 9.0 -offset 2.25
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_space -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_space -pitch $strap_pitch -offset $m9_offset

# The deck wants 45 nm between V6 cuts, and pdngen's own arrays on M8
# and M9 break the wire checks, hence the cut pitches below.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------
define_pdn_grid -name tile -voltage_domains CORE -macro -cells agg_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# The SRAM supply pins are M4 rails across the macro. M5 straps join
# them and meet the spine's M6 straps above.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

# ----------------------------------------------------------------------
# Strap ends at the tiles' spine edges
# ----------------------------------------------------------------------
# The core grid leaves an M5 VDD strap 0.19 um from the left tiles' east
# edge, with the M6 straps ending on it, right beside the tiles' M4 and M6
# pins. The detailed route of run r19 left 84 of its 88 violations in that
# strip. The strap joins no standard cell row, so once the grid is built
# every M5 strap and via inside 0.76 um of a tile's spine-facing edge is
# removed and the M6 straps are cut back to the strip's far side, short of
# the first M7 via. A halo on the tile grid cuts most of them too, but
# pdngen still runs 15 M6 straps up to 4 um into the tiles to reach an
# M7 strap.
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

# Called by the floorplan stage once pdngen has run
# ----------------------------------------------------------------------
# Outer tile edges
# ----------------------------------------------------------------------
# The outer tiles stand 0.24 um inside the die, and their M6 pins stop
# 1.08 um short of their outer edges. pdngen reads that strip as a
# channel and fills it with M6 straps reaching over the tiles; on the
# tile of run r32 it could not (PDN-0179), on r31's it could, depending
# on the tile's own M6 wiring near the edge. The strips are blocked on
# M6 while the grid is built, so the tiles join the grid only through
# their M6 pins under the M7 straps.
set outer_blocks {}
set die [[ord::get_db_block] getDieArea]
set margin [expr {round(1.5 * $dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "agg_tile"} continue
    set box [$inst getBBox]
    if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
        set x0 [$die xMin]
        set x1 [expr {[$box xMin] + $margin}]
    } else {
        set x0 [expr {[$box xMax] - $margin}]
        set x1 [$die xMax]
    }
    lappend outer_blocks [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] \
        $x0 [expr {[$box yMin] - $margin}] $x1 [expr {[$box yMax] + $margin}]]
}

proc after_pdngen {} {
    global outer_blocks
    foreach block $outer_blocks { odb::dbObstruction_destroy $block }
    trim_tile_edge_straps
}

# ======================================================================
# floorplan_figures.tcl  Tile utilization, SLVT share, channels, SRAM reach
# ======================================================================
# openroad -no_init -no_splash -exit checks/floorplan_figures.tcl
# TILE_CTS_DB, TILE_DB and CLUSTER_DB name other databases.

set utilization_target 0.52
set utilization_band   0.03
set slvt_limit         0.32
set channel_limit      10.0
set tiles_expected     8

# rfd_data leaves the SRAM unregistered, so the 566 ps outside the tile
# hold the SRAM's clock to output (218 ps typical, times the cluster
# SDC's 1.10 late SRAM derate), 100 ps for an SRAM clock later than the
# tile's registers (up to 88 ps in run r21) and the wire. At SS in run
# r21, point-to-point buffered routes of 171 to 405 um took 1.01 ps/um at
# most (143 routes, median 0.56), which leaves 224 um from an rd_out pin
# to the rfd_data pin it drives. The limit rests on the SRAM's
# typical-only model and is an estimate.
set refill_outside     566.0
set sram_clock_to_out  218.0
set sram_late_derate   1.10
set refill_margin      100.0
set route_ps_per_um    1.01
set reach_limit        [expr {($refill_outside - $sram_clock_to_out * $sram_late_derate - $refill_margin) / $route_ps_per_um}]

set routed {7_eco 6_final 6_finish 5_route}
set placed {7_eco 6_final 6_finish 5_route 4_cts 3_place}
set failures 0

proc result {name ok detail} {
    puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc figure {name detail} {
    puts [format "%-6s %-22s %s" FIGURE $name $detail]
}

proc detail {text} {
    puts [format "%-6s %-22s %s" "" "" $text]
}

# The newest database of the given stages
proc latest {level stages variable} {
    if {[info exists ::env($variable)]} { return $::env($variable) }
    set database ""
    foreach stage $stages {
        set path build/$level/$stage.odb
        if {[file exists $path] && ($database eq "" || [file mtime $path] > [file mtime $database])} {
            set database $path
        }
    }
    return $database
}

# Each level is read into its own database object, so all stay open.
proc open_level {level kind path} {
    if {$path eq "" || ![file exists $path]} {
        result $level 0 "$kind database [expr {$path eq "" ? "not found" : "$path missing"}]"
        return ""
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        result $level 0 "$path holds [$block getName]"
        return ""
    }
    puts "$level: $kind database $path"
    return $block
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc cell_area {block master} {
    return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Logic cells: no macros, taps, fillers or decaps
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc slvt_count {cells} {
    set count 0
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Placed cells by name with their area, taps included, fill left out
proc cell_areas {block} {
    set areas {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        dict set areas [$inst getName] [cell_area $block $master]
    }
    return $areas
}

proc core_area {block} {
    set core [$block getCoreArea]
    return [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
}

proc sum {values} {
    return [tcl::mathop::+ 0.0 {*}$values]
}

proc centre {block iterm} {
    set box [$iterm getBBox]
    return [list [um $block [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# The SRAM output pin behind a tile input, through any buffers
proc sram_driver {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        if {[$master getName] eq "fakeram_256x128" && [string match {rd_out*} [[$driver getMTerm] getName]]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return "" }
        set iterm ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} { set iterm $input }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

set tile_tree_db   [expr {[info exists ::env(TILE_CTS_DB)] ? $::env(TILE_CTS_DB) : "build/agg_tile/4_cts.odb"}]
set tile_routed_db [latest agg_tile $routed TILE_DB]
set tile_tree      [open_level agg_tile "clock tree" $tile_tree_db]
set tile_routed    [open_level agg_tile routed $tile_routed_db]
set cluster        [open_level agg_cluster placed [latest agg_cluster $placed CLUSTER_DB]]

# Macros stand where the floorplan puts them, so channels need no placement.
set cluster_floorplan [expr {$cluster ne "" ? $cluster : [open_level agg_cluster floorplan [latest agg_cluster [concat $placed 2_floorplan] CLUSTER_DB]]}]

# ----------------------------------------------------------------------
# Tile utilization
# ----------------------------------------------------------------------
# Judged at the clock tree stage, which sizes the outline. Cells added
# later (hold and repair buffers) are reported against it and not judged.
if {$tile_tree ne ""} {
    set tree_areas [cell_areas $tile_tree]
    set tree_area  [sum [dict values $tree_areas]]
    set core       [core_area $tile_tree]
    set utilization [expr {$tree_area / $core}]
    result tile_utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
        [format "%.1f%% at the clock tree (%.0f of %.0f um2, %d cells), target %.0f%% within %.0f points" \
             [expr {100 * $utilization}] $tree_area $core [dict size $tree_areas] \
             [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]
}

if {$tile_tree ne "" && $tile_routed ne ""} {
    set routed_areas [cell_areas $tile_routed]
    set added {}
    set kept_change 0.0
    foreach {name area} $routed_areas {
        if {[dict exists $tree_areas $name]} {
            set kept_change [expr {$kept_change + $area - [dict get $tree_areas $name]}]
        } else {
            lappend added $area
        }
    }
    set removed {}
    foreach {name area} $tree_areas {
        if {![dict exists $routed_areas $name]} { lappend removed $area }
    }

    # A clock tree stage rebuilt after the route, or a pair of databases
    # from different runs, gives no meaningful difference.
    if {[file mtime $tile_tree_db] > [file mtime $tile_routed_db]} {
        result tile_utilization_routed 0 "$tile_tree_db is newer than $tile_routed_db"
    } elseif {[llength $removed] > 0.05 * [dict size $tree_areas]} {
        result tile_utilization_routed 0 [format "%d of %d clock tree cells are missing from the routed tile, so the two are of different runs" \
            [llength $removed] [dict size $tree_areas]]
    } else {
        set routed_area [sum [dict values $routed_areas]]
        set core [core_area $tile_routed]
        figure tile_utilization_routed [format "%.1f%% routed (%.0f of %.0f um2), reported against the clock tree figure" \
            [expr {100 * $routed_area / $core}] $routed_area $core]
        detail [format "%-30s %6d cells %8.1f um2" "added after the tree" [llength $added] [sum $added]]
        detail [format "%-30s %6d cells %8.1f um2" "removed after the tree" [llength $removed] [expr {-[sum $removed]}]]
        detail [format "%-30s %6s       %8.1f um2" "resized after the tree" "" $kept_change]
    }
}

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------
if {$tile_routed ne ""} {
    set tile_cells [logic_cells $tile_routed]
    set tile_slvt  [slvt_count $tile_cells]
    set share [expr {double($tile_slvt) / [llength $tile_cells]}]
    result slvt_tile [expr {$share <= $slvt_limit}] \
        [format "%.1f%% (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $tile_slvt [llength $tile_cells] [expr {100 * $slvt_limit}]]
}
if {$cluster ne ""} {
    set own_cells [logic_cells $cluster]
    set own_slvt  [slvt_count $own_cells]
    set share [expr {double($own_slvt) / [llength $own_cells]}]
    result slvt_cluster_top [expr {$share <= $slvt_limit}] \
        [format "%.1f%% (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $own_slvt [llength $own_cells] [expr {100 * $slvt_limit}]]

    if {$tile_routed ne ""} {
        set copies 0
        foreach inst [$cluster getInsts] {
            if {[[$inst getMaster] getName] eq "agg_tile"} { incr copies }
        }
        set total [expr {[llength $own_cells] + $copies * [llength $tile_cells]}]
        set slvt  [expr {$own_slvt + $copies * $tile_slvt}]
        set share [expr {double($slvt) / $total}]
        result slvt_cluster_flat [expr {$copies > 0 && $share <= $slvt_limit}] \
            [format "%.1f%% (%d of %d cells, %d tiles), limit %.0f%%" [expr {100 * $share}] $slvt $total $copies [expr {100 * $slvt_limit}]]
    }
}

# ----------------------------------------------------------------------
# Tiles and SRAMs
# ----------------------------------------------------------------------
set cluster $cluster_floorplan
if {$cluster ne ""} {
    set tiles {}
    set rams  {}
    foreach inst [$cluster getInsts] {
        switch -- [[$inst getMaster] getName] {
            agg_tile        { lappend tiles $inst }
            fakeram_256x128 { lappend rams $inst }
        }
    }
    result tile_count [expr {[llength $tiles] == $tiles_expected && [llength $rams] == $tiles_expected}] \
        "[llength $tiles] tiles and [llength $rams] SRAMs, $tiles_expected of each expected"
}

# ----------------------------------------------------------------------
# Channels between tiles
# ----------------------------------------------------------------------
if {$cluster ne ""} {
    # Row channels: the gap to the nearest tile above in the same column
    set rows {}
    set columns {}
    foreach lower $tiles {
        set a [$lower getBBox]
        dict set columns [$a xMin] 1
        set gap ""
        foreach upper $tiles {
            set b [$upper getBBox]
            if {$upper eq $lower || [$b xMin] >= [$a xMax] || [$b xMax] <= [$a xMin] || [$b yMax] <= [$a yMax]} continue
            set width [um $cluster [expr {[$b yMin] - [$a yMax]}]]
            if {$gap eq "" || $width < $gap} { set gap $width; set name [$upper getName] }
        }
        if {$gap ne ""} { lappend rows [list "[$lower getName]-$name" $gap] }
    }
    set expected [expr {[llength $tiles] - [dict size $columns]}]
    set widths [lmap row $rows {lindex $row 1}]
    set widest [expr {[llength $rows] ? [tcl::mathfunc::max {*}$widths] : 0}]
    set narrowest [expr {[llength $rows] ? [tcl::mathfunc::min {*}$widths] : 0}]
    result channel_tile_rows [expr {[llength $tiles] > 0 && [llength $rows] == $expected && $widest <= $channel_limit && $narrowest >= 0}] \
        [format "%d of %d channels, %.3f to %.3f um, limit %.0f um" [llength $rows] $expected $narrowest $widest $channel_limit]
    foreach row $rows { detail [format "%-18s %8.3f um" {*}$row] }

    # Column channels: the gap to the nearest tile to the east in the same
    # row. A gap that holds an SRAM is the spine and is not a channel.
    set channels {}
    set spines {}
    foreach west $tiles {
        set a [$west getBBox]
        set gap ""
        foreach east $tiles {
            set b [$east getBBox]
            if {$east eq $west || [$b yMin] >= [$a yMax] || [$b yMax] <= [$a yMin] || [$b xMax] <= [$a xMax]} continue
            set width [um $cluster [expr {[$b xMin] - [$a xMax]}]]
            if {$gap eq "" || $width < $gap} { set gap $width; set neighbour $east }
        }
        if {$gap eq ""} continue
        set b [$neighbour getBBox]
        set spine 0
        foreach ram $rams {
            set c [$ram getBBox]
            if {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMin] < [$a yMax] && [$c yMax] > [$a yMin]} { set spine 1 }
        }
        if {$spine} {
            lappend spines [list "[$west getName]-[$neighbour getName]" $gap]
        } else {
            lappend channels [list "[$west getName]-[$neighbour getName]" $gap]
        }
    }
    set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel 1}]] : 0}]
    result channel_tile_columns [expr {$widest <= $channel_limit}] \
        [format "%d channels, widest %.3f um, limit %.0f um, and %d tile pairs across the spine" \
             [llength $channels] $widest $channel_limit [llength $spines]]
    foreach channel $channels { detail [format "%-18s %8.3f um" {*}$channel] }
    foreach spine $spines { detail [format "%-18s %8.3f um  spine, SRAMs between" {*}$spine] }
}

# ----------------------------------------------------------------------
# SRAM reach
# ----------------------------------------------------------------------
# Each tile's rfd_data pins are traced back to the rd_out pins that
# drive them, and the distance is taken pin to pin.
if {$cluster ne ""} {
    set pairs {}
    set owners {}
    set problems {}
    foreach tile $tiles {
        set pins 0
        set traced 0
        set sources {}
        set farthest ""
        foreach iterm [$tile getITerms] {
            if {![string match {rfd_data*} [[$iterm getMTerm] getName]]} continue
            incr pins
            set driver [sram_driver $iterm]
            if {$driver eq ""} continue
            incr traced
            set ram [$driver getInst]
            dict set sources [$ram getName] $ram
            lassign [centre $cluster $iterm] x0 y0
            lassign [centre $cluster $driver] x1 y1
            set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$farthest eq "" || $distance > [lindex $farthest 0]} {
                set farthest [list $distance [[$driver getMTerm] getName] [[$iterm getMTerm] getName]]
            }
        }
        if {$pins == 0 || $traced < $pins || [dict size $sources] != 1} {
            lappend problems "[$tile getName]: $traced of $pins rfd_data pins driven by [dict size $sources] SRAMs"
            continue
        }
        set ram [lindex [dict values $sources] 0]
        dict lappend owners [$ram getName] [$tile getName]
        set a [$tile getBBox]
        set c [$ram getBBox]
        set edge [um $cluster [expr {max([$c xMin] - [$a xMax], [$a xMin] - [$c xMax], 0) + max([$c yMin] - [$a yMax], [$a yMin] - [$c yMax], 0)}]]
        lappend pairs [list [$tile getName] [$ram getName] {*}$farthest $edge]
    }
    dict for {ram users} $owners {
        if {[llength $users] > 1} { lappend problems "$ram feeds [join $users {, }]" }
    }
    set distances [lmap pair $pairs {lindex $pair 2}]
    set farthest [expr {[llength $pairs] ? [tcl::mathfunc::max {*}$distances] : 0}]
    result sram_reach [expr {[llength $pairs] == $tiles_expected && ![llength $problems] && $farthest <= $reach_limit}] \
        [format "%d of %d tiles, farthest rd_out to rfd_data %.1f um, limit %.0f um (estimate)" \
             [llength $pairs] $tiles_expected $farthest $reach_limit]
    foreach pair $pairs {
        lassign $pair tile ram distance from to edge
        detail [format "%-8s %-32s %6.1f um  %s to %s, macro edges %.3f um apart" $tile [string map {\\ {}} $ram] $distance $from $to $edge]
    }
    foreach problem $problems { detail [string map {\\ {}} $problem] }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failures} {
    puts "floorplan_figures: $failures failed"
    exit 1
}
puts "floorplan_figures: all passed"

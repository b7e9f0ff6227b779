# ======================================================================
# floorplan_figures.tcl  Tile utilization, SLVT share and channel widths
# ======================================================================
# openroad -no_init -no_splash -exit checks/floorplan_figures.tcl
# TILE_DB and CLUSTER_DB name other databases.

set utilization_target 0.52
set utilization_band   0.03
set slvt_limit         0.32
set channel_limit      10.0

set routed {7_eco 6_final 6_finish 5_route}
set placed {7_eco 6_final 6_finish 5_route 4_cts 3_place}
set failures 0

proc result {name ok detail} {
    puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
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

# Each level is read into its own database object, so both stay open.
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

set tile_routed [open_level agg_tile routed [latest agg_tile $routed TILE_DB]]
set tile_placed [expr {[info exists ::env(TILE_DB)] ? $tile_routed : [open_level agg_tile placed [latest agg_tile $placed TILE_DB]]}]
set cluster     [open_level agg_cluster placed [latest agg_cluster $placed CLUSTER_DB]]

# Macros stand where the floorplan puts them, so channels need no placement.
set cluster_floorplan [expr {$cluster ne "" ? $cluster : [open_level agg_cluster floorplan [latest agg_cluster [concat $placed 2_floorplan] CLUSTER_DB]]}]

# ----------------------------------------------------------------------
# Tile utilization
# ----------------------------------------------------------------------
if {$tile_routed ne ""} {
    set block $tile_routed
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
    set utilization [expr {$area / $core_area}]
    result tile_utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
        [format "%.1f%% (%.0f of %.0f um2), target %.0f%% within %.0f points" [expr {100 * $utilization}] \
             $area $core_area [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]
}

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------
if {$tile_placed ne ""} {
    set tile_cells [logic_cells $tile_placed]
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

    if {$tile_placed ne ""} {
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
# Channels
# ----------------------------------------------------------------------
if {$cluster_floorplan ne ""} {
    set cluster $cluster_floorplan
    set tiles {}
    set rams  {}
    foreach inst [$cluster getInsts] {
        switch -- [[$inst getMaster] getName] {
            agg_tile        { lappend tiles $inst }
            fakeram_256x128 { lappend rams $inst }
        }
    }

    # Row channels: the gap to the nearest tile above in the same column
    set rows {}
    set columns {}
    foreach lower $tiles {
        set a [$lower getBBox]
        dict set columns [$a xMin] 1
        set gap ""
        foreach upper $tiles {
            set b [$upper getBBox]
            if {[$b xMin] >= [$a xMax] || [$b xMax] <= [$a xMin] || [$b yMin] < [$a yMax]} continue
            set width [um $cluster [expr {[$b yMin] - [$a yMax]}]]
            if {$gap eq "" || $width < $gap} { set gap $width; set name [$upper getName] }
        }
        if {$gap ne ""} { lappend rows [list "[$lower getName]-$name" $gap] }
    }
    set expected [expr {[llength $tiles] - [dict size $columns]}]
    set widest [expr {[llength $rows] ? [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] : 0}]
    result channel_tile_rows [expr {[llength $tiles] > 0 && [llength $rows] == $expected && $widest <= $channel_limit}] \
        [format "%d of %d channels, widest %.3f um, limit %.0f um" [llength $rows] $expected $widest $channel_limit]
    foreach row $rows { puts [format "       %-22s %-18s %8.3f um" "" {*}$row] }

    # SRAM channels: the gap to the nearest tile beside the SRAM
    set sides {}
    foreach ram $rams {
        set a [$ram getBBox]
        set gap ""
        foreach tile $tiles {
            set b [$tile getBBox]
            if {[$b yMin] >= [$a yMax] || [$b yMax] <= [$a yMin]} continue
            set width [um $cluster [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]]
            if {$gap eq "" || $width < $gap} { set gap $width; set name [$tile getName] }
        }
        if {$gap ne ""} { lappend sides [list "$name-[$ram getName]" $gap] }
    }
    set widest [expr {[llength $sides] ? [tcl::mathfunc::max {*}[lmap side $sides {lindex $side 1}]] : 0}]
    result channel_tile_sram [expr {[llength $rams] > 0 && [llength $sides] == [llength $rams] && $widest <= $channel_limit}] \
        [format "%d of %d channels, widest %.3f um, limit %.0f um" [llength $sides] [llength $rams] $widest $channel_limit]
    foreach side $sides { puts [format "       %-22s %-36s %8.3f um" "" {*}$side] }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failures} {
    puts "floorplan_figures: $failures failed"
    exit 1
}
puts "floorplan_figures: all passed"

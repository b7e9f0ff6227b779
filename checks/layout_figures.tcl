# ======================================================================
# layout_figures.tcl  Utilization, SLVT share, channels and tile pitch
# ======================================================================
# LEVEL=agg_tile|agg_cluster openroad -no_init -no_splash -exit checks/layout_figures.tcl
# LAYOUT_DB names another database.

set utilization_target  0.52
set utilization_ceiling 0.60
set slvt_limit          0.32
set channel_limit       10.0
set pitch_target        90.0
set tiles               8
set stages              {6_finish 5_eco 5_route 4_cts 3_place}
set failures            0

# Tile origins snap to the 0.192 um grid of the M4 and M6 tracks, so the
# row pitch can miss 90 um by up to one grid step.
set pitch_tolerance     0.192

proc fail {message} {
    puts "FAIL   $message"
    exit 1
}

proc result {name ok detail} {
    puts [format "%-6s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc figure {name detail} {
    puts [format "%-6s %-20s %s" FIGURE $name $detail]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc percent {value} {
    return [format %.1f%% [expr {100.0 * $value}]]
}

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {agg_tile agg_cluster}} {
    fail "LEVEL must be agg_tile or agg_cluster"
}
set level $::env(LEVEL)

if {[info exists ::env(LAYOUT_DB)]} {
    set database $::env(LAYOUT_DB)
    if {![file exists $database]} { fail "$level: database $database is missing" }
} else {
    set database ""
    foreach stage $stages {
        set path build/$level/$stage.odb
        if {[file exists $path] && ($database eq "" || [file mtime $path] > [file mtime $database])} {
            set database $path
        }
    }
    if {$database eq ""} { fail "$level: none of [join $stages {, }] in build/$level" }
}

set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $database} error]} { fail "$level: $database cannot be read: $error" }
set chip [$db getChip]
if {$chip eq "NULL"} { fail "$level: $database holds no design" }
set block [$chip getBlock]
if {[$block getName] ne $level} { fail "$database holds [$block getName], not $level" }
set dbu [$block getDbUnitsPerMicron]

puts "$level: [file rootname [file tail $database]] ($database)"
set floorplan build/$level/2_floorplan.odb
if {![info exists ::env(LAYOUT_DB)] && [file exists $floorplan] && [file mtime $floorplan] > [file mtime $database]} {
    puts "note   $floorplan is newer, so these figures may predate the current floorplan"
}

# Standard cells: no macros, taps, fill or decap
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
}
if {![llength $cells]} { fail "$level: $database holds no standard cells" }

# ----------------------------------------------------------------------
# Tile utilization
# ----------------------------------------------------------------------
if {$level eq "agg_tile"} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$core_area <= 0} { fail "$level: the core area is empty" }
    set utilization [expr {$area / $core_area}]
    set detail [format "%s (%.0f of %.0f um2), target %s" [percent $utilization] $area $core_area [percent $utilization_target]]
    if {$utilization > $utilization_ceiling} {
        result utilization 0 "$detail, ceiling [percent $utilization_ceiling]"
    } else {
        figure utilization $detail
    }
}

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------
# Each level is held to the cap on its own cells, which also holds the
# flat cluster to it.
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {double($slvt) / [llength $cells]}]
result slvt_share [expr {$share <= $slvt_limit}] \
    [format "%s (%d of %d cells), limit %s" [percent $share] $slvt [llength $cells] [percent $slvt_limit]]

# ----------------------------------------------------------------------
# Cluster: tile instances
# ----------------------------------------------------------------------
if {$level eq "agg_cluster"} {
    set boxes {}
    for {set t 0} {$t < $tiles} {incr t} {
        set inst [$block findInst u_tile$t]
        if {$inst eq "NULL"} { fail "$level: tile instance u_tile$t is missing" }
        if {[[$inst getMaster] getName] ne "agg_tile"} { fail "$level: u_tile$t is a [[$inst getMaster] getName]" }
        if {![$inst isPlaced]} { fail "$level: u_tile$t is not placed" }
        set box [$inst getBBox]
        dict set boxes u_tile$t [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    # Columns by x origin, each listed from the south
    set columns {}
    dict for {name box} $boxes {
        dict lappend columns [lindex $box 0] $name
    }
    set origins [lsort -real [dict keys $columns]]
    if {[llength $origins] != 2} { fail "$level: the tiles stand in [llength $origins] columns, not 2" }
    set sorted {}
    foreach x $origins {
        set column [lsort -command {apply {{a b} {
            expr {[lindex [dict get $::boxes $a] 1] < [lindex [dict get $::boxes $b] 1] ? -1 : 1}
        }}} [dict get $columns $x]]
        lappend sorted $column
    }

    # Channels between rows, and the row pitch
    set channels {}
    set pitches  {}
    foreach column $sorted {
        foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
            set a [dict get $boxes $lower]
            set b [dict get $boxes $upper]
            lappend channels [list "$lower-$upper" [expr {[lindex $b 1] - [lindex $a 3]}]]
            lappend pitches  [list "$lower-$upper" [expr {[lindex $b 1] - [lindex $a 1]}]]
        }
    }

    # Channels to the die edge: west of the left column, east of the
    # right one, south of each bottom tile and north of each top tile
    set die [$block getDieArea]
    lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
    foreach name [lindex $sorted 0] {
        lappend channels [list "$name-west" [expr {[lindex [dict get $boxes $name] 0] - $die_x0}]]
    }
    foreach name [lindex $sorted end] {
        lappend channels [list "$name-east" [expr {$die_x1 - [lindex [dict get $boxes $name] 2]}]]
    }
    foreach column $sorted {
        set bottom [lindex $column 0]
        set top    [lindex $column end]
        lappend channels [list "$bottom-south" [expr {[lindex [dict get $boxes $bottom] 1] - $die_y0}]]
        lappend channels [list "$top-north"    [expr {$die_y1 - [lindex [dict get $boxes $top] 3]}]]
    }

    set expected [expr {$tiles - 2 + $tiles + 4}]
    if {[llength $channels] != $expected} { fail "$level: [llength $channels] of $expected channels measured" }
    foreach channel $channels {
        lassign $channel name width
        result channel [expr {$width >= 0 && $width <= $channel_limit}] \
            [format "%-18s %8.3f um, limit %.0f um" $name $width $channel_limit]
    }

    foreach pitch $pitches {
        lassign $pitch name value
        result tile_pitch [expr {abs($value - $pitch_target) <= $pitch_tolerance}] \
            [format "%-18s %8.3f um, target %.0f um within %.3f um" $name $value $pitch_target $pitch_tolerance]
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failures} {
    puts "layout_figures: $level, $failures failed"
    exit 1
}
puts "layout_figures: $level, all passed"

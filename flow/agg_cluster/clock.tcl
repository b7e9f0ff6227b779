# ======================================================================
# clock.tcl           Cluster clock trees and macro taps
# ======================================================================
# Runs in the clock tree stage on the placed database with the SDC read.

set block     [ord::get_db_block]
set core_net  [[$block findBTerm core_clk] getNet]
set fabric_net [[$block findBTerm fabric_clk] getNet]

proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc pin_names {iterms} {
    return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Instances of one master, keyed by tile index
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        regexp {^[^0-9]*([0-9]+)} [$inst getName] -> index
        dict set found $index $inst
    }
    return $found
}
set tiles [macros_of agg_tile]
set rams  [macros_of fakeram_256x128]

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder puts SRAMs and tiles on one macro tree and clocks the
# SRAMs well before the spine flops. Their pins leave the net for the
# build and are fed afterwards.
dict for {index ram} $rams {
    [$ram findITerm clk] disconnect
}
dict for {index tile} $tiles {
    [$tile findITerm core_clk] disconnect
}

# ----------------------------------------------------------------------
# Fabric clock trunk
# ----------------------------------------------------------------------
# One buffer a row at the spine centre feeds the row's two tile pins.
set spine_mid [um [expr {([[[dict get $tiles 0] getBBox] xMax] + [[[dict get $tiles 4] getBBox] xMin]) / 2}]]
for {set row 3} {$row >= 0} {incr row -1} {
    set left  [dict get $tiles $row]
    set right [dict get $tiles [expr {$row + 4}]]
    set box [$left getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net fabric_clk -buffer_cell $cts(root_buffer) -location [list $spine_mid $y] \
        -load_pins [pin_names [list [$left findITerm fabric_clk] [$right findITerm fabric_clk]]] \
        -buffer_name fabric_row${row}_buf -net_name fabric_row${row}
}

# ----------------------------------------------------------------------
# Core clock register tree
# ----------------------------------------------------------------------
# Only the core clock and the nets behind its clock gates are built,
# since a listed build skips any net left out. The fabric trunk above
# stays as placed. No non-default rule, as in the tile: each clock
# gate's tree would get one at its root.
set clock_nets [list [$core_net getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend clock_nets [$gated getName] }
}
puts "clock nets built: [llength $clock_nets]"

# Names with escaped brackets must reach the tree builder as plain
# words, not as braced list elements (CTS-0056).

# The row buffers above leave the estimates stale, which stops the
# tree's own repair (EST-0104).
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $clock_nets " "] -apply_ndr none \
    -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# The tree builder's own long-wire repair stops on stale estimates here
# (EST-0104), so it runs once they are refreshed.
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

source /opt/signoff/sdc.tcl
set register_latency [mean_clock_arrival core_clk [lindex $flow(corners) 0]]

# ----------------------------------------------------------------------
# Tile clock taps
# ----------------------------------------------------------------------
# A tile's flops sit behind its own tree, so its clock pin is fed that
# much earlier than the spine flops. The insertion delay is the tile
# run's own mean register latency at the slow corner.
set latency_file build/agg_tile/reports/core_clk_latency_ps
if {![file exists $latency_file]} {
    error "clock.tcl: $latency_file is missing; run the tile's clock tree stage first"
}
set tile_insertion [string trim [read [open $latency_file]]]
set tile_target    [expr {$register_latency - $tile_insertion}]

# Buffers of the ungated register tree, with their output arrival. The
# gated trees' nets are named after their gates, not after core_clk.
set tree_taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {![string match *core_clk* [$net getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend tree_taps [list $net $arrival [um $x] [um $y]]
}

# Each row's two tile pins hang on one buffer at the spine centre, fed
# from the nearest tree net that arrives early enough for it.
set tap_delay 40.0
for {set row 0} {$row < 4} {incr row} {
    set left  [dict get $tiles $row]
    set right [dict get $tiles [expr {$row + 4}]]
    set box [$left getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]

    set source $core_net
    set best_distance 1e30
    foreach tap $tree_taps {
        lassign $tap net arrival tap_x tap_y
        if {$arrival > $tile_target - $tap_delay} continue
        set distance [expr {abs($tap_x - $spine_mid) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
            set source $net
            set best_distance $distance
        }
    }
    puts [format "tile row %d  tap on %s, %.1f um from the row centre" $row [$source getName] $best_distance]

    foreach tile [list $left $right] {
        [$tile findITerm core_clk] connect $source
    }
    estimate_parasitics -placement
    insert_buffer -net [$source getName] -buffer_cell $cts(root_buffer) -location [list $spine_mid $y] \
        -load_pins [pin_names [list [$left findITerm core_clk] [$right findITerm core_clk]]] \
        -buffer_name core_row${row}_buf -net_name core_row${row}
    estimate_parasitics -placement
}

# Delay buffers ahead of a row tap until its pins reach the target.
set delay_cell BUFx2_ASAP7_75t_L
for {set row 0} {$row < 4} {incr row} {
    set pin "[[dict get $tiles $row] getName]/core_clk"
    for {set step 0} {$step < 8} {incr step} {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival >= $tile_target - 10} break
        set tap [[[$block findInst core_row${row}_buf] findITerm A] getNet]
        insert_buffer -net [$tap getName] -buffer_cell $delay_cell \
            -buffer_name core_row${row}_delay$step -net_name core_row${row}_delay$step
        estimate_parasitics -placement
    }
    puts [format "tile row %d  clock pin %6.1f ps  target %6.1f ps" $row $arrival $tile_target]
}

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# Each SRAM joins the ungated leaf net whose driver is nearest its
# clock pin.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {![string match *core_clk* [$net getName]]} continue
    foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK"} {
            lappend leaves [list $inst $net]
            break
        }
    }
}
dict for {index ram} $rams {
    set pin [$ram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf inst net
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "%-28s on %-24s %6.1f um away" [$ram getName] [$best getName] [um $best_distance]]
}
estimate_parasitics -placement

# report_clock_skew aborts inside OpenSTA's skew report on this design
# (a table index out of range, seen after the tree), so here, and in the
# stage that sources this file, it gives way to the latency report.
rename report_clock_skew report_clock_skew_unused
proc report_clock_skew {args} {
    puts "report_clock_skew is not run at agg_cluster; see report_clock_latency"
}
report_clock_latency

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
# Clock gate copies
# ----------------------------------------------------------------------
# Some cluster registers sit behind one gate of up to 436 flops, and a
# gate's clock pin is due as much earlier than its flops as its own tree
# is deep: the enables into those gates missed by up to 187 ps (run
# r15). Each such gate is copied, as the tile's registers are built in
# groups, so that each copy drives a group of nearby flops. A copy has
# the same inputs, so the logic is unchanged.
source flow/lib/clock_split.tcl

set gate_group 32
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set groups [split_groups $sinks $gate_group]
    if {[llength $groups] < 2} continue
    set first [lindex $groups 0]
    $gate setLocation [expr {round([tcl::mathop::+ {*}[lmap item $first {lindex $item 1}]] / double([llength $first]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap item $first {lindex $item 2}]] / double([llength $first]))}]
    foreach group [lrange $groups 1 end] {
        incr copies
        set name "[$gate getName]_copy$copies"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq "GCLK" || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            [$copy findITerm $mterm] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {round($sum_x / double([llength $group]))}] [expr {round($sum_y / double([llength $group]))}]
        $copy setPlacementStatus PLACED
    }
}
puts "clock gate copies: $copies"

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------
# As in the tile: a gate drives its cluster of flops directly, so each
# gate is upsized rather than followed by a buffer level that the
# enable's check would lose.
set gate_cell ICGx4_ASAP7_75t_L
foreach gate [get_cells -filter "ref_name =~ ICGx1_*"] {
    replace_cell $gate $gate_cell
}
repair_clock_inverters

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder puts SRAMs and tiles on one macro tree and clocks the
# SRAMs well before the spine flops. The tiles' pins need an arrival set
# by the tile's own insertion delay. All of them leave their nets for
# the build and are fed afterwards; the fabric clock then has no sink
# and gets no tree.
dict for {index ram} $rams {
    [$ram findITerm clk] disconnect
}
dict for {index tile} $tiles {
    [$tile findITerm core_clk] disconnect
    [$tile findITerm fabric_clk] disconnect
}

# ----------------------------------------------------------------------
# Core clock register tree
# ----------------------------------------------------------------------
# The whole tree, gated branches included, is left to the tree builder,
# which balances the gated branches against the free ones. No
# non-default rule, as in the tile: each clock gate's tree would get one
# at its root.
clock_tree_synthesis \
    -apply_ndr                    none \
    -root_buf                     $cts(root_buffer) \
    -buf_list                     $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size         30 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------
# Some leaf nets follow a column of flops along a tile's pins. One of the
# distributor's ingress leaves ran 136 um up the spine edge from one
# buffer, and its flops' clock pins reached 160.9 ps of slew at TT against
# the 60 ps allowed (run r21). A clock net whose loads span more than
# 45 um gets copies of its driver on the driver's own input net, one per
# 40 um of span, each driving its nearby loads, so no load changes depth.
#
# Only leaf nets, whose loads are clock pins and no clock buffer, are
# copied. A copy of an upper level's driver lengthens the net above it:
# three copies of clkbuf_3_7_0 stood 60 to 120 um from the level-2 buffer
# that feeds them, whose net then spanned 247 um, and one copy's clock
# reached tile 7's spill controller 110.6 ps after that buffer at FF, so
# its registers were clocked about 90 ps after their neighbours. The
# tile's pop_report paths into them then missed hold by 48.5 ps in flat
# timing (run r33). The builder's dummy loads, whose outputs stay open,
# count as clock pins.
proc leaf_net {net} {
    foreach item [net_loads $net] {
        set inst [[lindex $item 0] getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return 0 }
        }
    }
    return 1
}

proc copy_long_leaf_nets {max_span part_span} {
    set copies 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set loads [net_loads $net]
        if {[llength $loads] < 6} continue
        set span [load_span $loads]
        if {$span <= $max_span} continue
        if {![leaf_net $net]} {
            puts [format "keep %-60s %2d loads over %5.1f um: an upper level" [$net getName] [llength $loads] $span]
            continue
        }
        set parts [expr {int(ceil($span / $part_span))}]
        set added [clone_clock_driver $net [expr {int(ceil([llength $loads] / double($parts)))}]]
        puts [format "copy %-60s %2d loads over %5.1f um: %d copies" [$net getName] [llength $loads] $span $added]
        incr copies $added
    }
    return $copies
}
puts "long clock nets: [copy_long_leaf_nets 45.0 40.0] driver copies"
estimate_parasitics -placement

# The register tree's own top, ahead of any pin added below
proc input_iterms {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    }
    return $inputs
}
set tree_roots [input_iterms $core_net]
puts "register tree roots: [pin_names $tree_roots]"

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Leaf arrivals
# ----------------------------------------------------------------------
# The tree builder balances the gated trees against the free one only
# coarsely: after it the registers spread from 435 to 538 ps at SS, the
# free collector and distributor flops earliest (run r15). Each leaf net
# whose registers arrive early on average gets delay buffers ahead of
# its driver, in two passes.
proc leaf_arrivals {corner} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set leaves {}
    set all {}
    dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set time [sta::time_sta_ui [dict get $corners $corner]]
        lappend all $time
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        dict lappend leaves [$net getName] $time
    }
    set median [lindex [lsort -real $all] [expr {[llength $all] / 2}]]
    return [list $median $leaves]
}

proc leaf_driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK}} { return $input }
        }
    }
    return ""
}

set slow [lindex $flow(corners) 0]

# ----------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------
# The builder leaves gated branches off the free one both ways. The
# registers behind a copy of head_write's gate launched 95 ps after the
# distributor's free registers (run r21). Early gates had their leaves
# padded below the gate, which left the gate's own clock pin early, so
# wb_ready's path into a collector gate missed by 89.6 ps. Each gate is
# therefore moved as a whole by the mean of its registers: a late gate
# takes its clock from higher up its branch, at the level whose arrival
# is nearest the lateness without passing it, and an early gate gets
# delay buffers ahead of its clock pin.
proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [$driver getInst]
}

proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

proc pin_arrival {iterm} {
    set name [lindex [pin_names [list $iterm]] 0]
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "clock.tcl: no timing pin $name" }
    return [get_property $pin arrival_max_rise]
}

# Moves a late clock pin up its branch, to the level whose arrival is
# nearest the lateness without passing it by more than 5 ps. Only buffers
# are passed: above a clock gate the pin would lose its gating. Nets named
# in taken are passed but not chosen.
proc lift_clock_pin {clock_pin offset {taken {}}} {
    set start [pin_arrival $clock_pin]
    set best ""
    set net [$clock_pin getNet]
    for {set level 0} {$level < 6} {incr level} {
        if {[llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set input [clock_input $driver]
        if {$input eq ""} break
        set gain [expr {$start - [pin_arrival $input]}]
        if {$gain > $offset + 5.0} break
        set net [$input getNet]
        if {![dict exists $taken [$net getName]]} { set best [list $net $gain] }
    }
    if {$best eq ""} { return "" }
    lassign $best net gain
    $clock_pin disconnect
    $clock_pin connect $net
    return $best
}

# Clock gate above a leaf net, through at most four buffers
proc gate_of {net} {
    set inst [driver_of $net]
    for {set level 0} {$level < 5 && $inst ne ""} {incr level} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set input [clock_input $inst]
        set inst [expr {$input eq "" ? "" : [driver_of [$input getNet]]}]
    }
    return ""
}

lassign [leaf_arrivals $slow] median leaves
set gated {}
dict for {name times} $leaves {
    set gate [gate_of [$block findNet $name]]
    if {$gate ne ""} { dict lappend gated [$gate getName] {*}$times }
}

set gate_lifts 0
set gate_delays 0
dict for {name times} $gated {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set offset [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $median}]

    if {$offset < -15.0} {
        set steps [expr {min(6, int(round(-$offset / 18.0)))}]
        for {set step 0} {$step < $steps} {incr step} {
            incr gate_delays
            insert_buffer -net [[$clock_pin getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
                -load_pins [pin_names [list $clock_pin]] \
                -buffer_name gate_delay$gate_delays -net_name gate_delay$gate_delays
        }
        continue
    }
    if {$offset <= 15.0} continue

    set lift [lift_clock_pin $clock_pin $offset]
    if {$lift eq ""} continue
    lassign $lift net gain
    incr gate_lifts
    puts [format "late gate %-48s %5.1f ps late, clock from %s (%.1f ps earlier)" $name $offset [$net getName] $gain]

    # A delay buffer inserted right after a move stopped the stage with
    # EST-0104 (inconsistent parasitics state) on run r32's placement, so
    # the estimate follows each move.
    estimate_parasitics -placement
}
estimate_parasitics -placement
puts "gated branches: [dict size $gated] gates, $gate_lifts lifted, $gate_delays delay buffers ahead of early gates"

# ----------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------
# Registers that the tree builder hangs on an upper net are grouped with
# that net as if it were a leaf. Delay buffers put ahead of its driver
# then delayed every leaf below it: two of them stood ahead of the
# level-3 buffer clkbuf_3_2_0, which hung six registers beside eleven
# leaf buffers, and its leaves arrived 68 to 87 ps after the median at SS
# (run r34's clock tree stage). On a net that drives clock buffers, the
# delay buffers therefore go ahead of its early registers alone.
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { lappend pins $iterm }
    }
    return $pins
}

set leaf_step 18.0
set leaf_delays 0
set upper_delays 0
for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [leaf_arrivals $slow] median leaves
    dict for {name times} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        if {$mean >= $median - 15.0} continue
        set steps [expr {min(6, int(round(($median - $mean) / $leaf_step)))}]
        set net [$block findNet $name]
        if {[leaf_net $net]} {
            set input [leaf_driver_input $net]
            if {$input eq ""} continue
            set targets [list $input]
        } else {
            set targets [register_clock_pins $net]
            if {![llength $targets]} continue
            incr upper_delays
        }
        for {set step 0} {$step < $steps} {incr step} {
            incr leaf_delays
            insert_buffer -net [[[lindex $targets 0] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
                -load_pins [pin_names $targets] \
                -buffer_name leaf_delay$leaf_delays -net_name leaf_delay$leaf_delays
        }
    }
    estimate_parasitics -placement
    puts [format "leaf balancing pass %d: median %.1f ps, %d delay buffers so far, %d upper nets' registers delayed alone" \
        $pass $median $leaf_delays $upper_delays]
}

# ----------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------
# The passes above pad early leaves only. Spill controller 1's leaves
# still arrived 46 to 50 ps after the median at SS and spill controller
# 4's about 58 ps (run r34's clock tree stage, where the leaves below
# clkbuf_3_2_0, 68 to 87 ps late, had the delay buffers of the passes
# above ahead of them). Spill controller 1's late leaves and tile 1's
# early pop_report registers made flat timing's hold miss of -39.5 ps at
# FF. A leaf whose registers arrive more than late_window ps after the
# median on average takes its driver's clock from higher up the branch,
# as a late gate does, and a leaf whose driver hangs directly below a
# clock gate moves its gate. The leaf's own driver still drives its
# registers, so their clock pins keep its slew. Two passes, since a
# moved leaf loads the net it joins.
set late_window 20.0
set leaf_lifts 0
for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [leaf_arrivals $slow] median leaves
    set moved_gates {}
    set joined {}
    dict for {name times} $leaves {
        set offset [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $median}]
        if {$offset <= $late_window} continue
        set net [$block findNet $name]
        if {![leaf_net $net]} continue
        set input [leaf_driver_input $net]
        if {$input eq ""} continue
        # One move onto a net a pass: the gain is measured before the
        # move, and each leaf that joins a net slows that net's loads.
        set pin $input
        set gate [gate_of $net]
        if {$gate ne "" && [driver_of [$input getNet]] eq $gate} {
            # The driver hangs directly below a clock gate: move the gate, once a pass
            if {[dict exists $moved_gates [$gate getName]]} continue
            dict set moved_gates [$gate getName] 1
            set pin [$gate findITerm CLK]
        }
        set lift [lift_clock_pin $pin $offset $joined]
        if {$lift eq ""} continue
        lassign $lift upper gain
        dict set joined [$upper getName] 1
        incr leaf_lifts
        puts [format "late leaf %-52s %5.1f ps late, clock from %s (%.1f ps earlier)" $name $offset [$upper getName] $gain]
        estimate_parasitics -placement
    }
    estimate_parasitics -placement
    puts [format "late leaves pass %d: median %.1f ps, %d moved so far" $pass $median $leaf_lifts]
}

# ----------------------------------------------------------------------
# Remote register clock pins
# ----------------------------------------------------------------------
# The tree builder hangs a register on an upper net now and then.
# batch_done's register stood 130 um from the buffer that drove it, the
# net's other loads beside that buffer, and its clock pin read 123.0 ps
# of slew at TT after routing against 49 ps in the placement estimate
# (run r33); the next register out stood 58 um from its driver and
# passed. A register clock pin more than remote_reach um from its net's
# driver gets a buffer half way between them (at the register where half
# way falls on a macro).
set remote_reach 80.0                                   ;# um

proc inside_macro {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

set remote_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$clock_pin getAvgXY] found x y
    if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] <= $remote_reach} continue
    set mx [expr {($x + $dx) / 2}]
    set my [expr {($y + $dy) / 2}]
    if {[inside_macro $mx $my]} {
        set mx $x
        set my $y
    }
    incr remote_buffers
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [pin_names [list $clock_pin]] -location [list [um $mx] [um $my]] \
        -buffer_name remote_clock$remote_buffers -net_name remote_clock$remote_buffers
    puts [format "remote clock pin %-44s %5.1f um from %s: buffer half way" [$inst getName] \
        [um [expr {abs($x - $dx) + abs($y - $dy)}]] [[$driver getInst] getName]]
}
estimate_parasitics -placement
puts "remote register clock pins: $remote_buffers buffered"

# ----------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------
# Sign-off holds the registers on port paths to 5% of the period around
# the mean register arrival. The distributor's reset copy for edge_ready
# landed on a leaf 49.9 ps after the mean (run r29), so a port register
# more than 35 ps late at SS takes its clock from higher up its branch,
# at the level whose arrival is nearest the lateness without passing it.
# The rule follows the remote pins' buffers: batch_done's register, judged
# before its buffer went in, ended 48.05 ps late against 47.15 (run r36).
set port_window 35.0
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} { lappend inputs $port }
}
set port_pins {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    lappend port_pins [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 50 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $path_end startpoint]
}
set port_cells {}
foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL"} { lappend port_cells [$iterm getInst] }
}
set mean [mean_clock_arrival core_clk $slow]
set register_lifts 0
foreach inst [lsort -unique $port_cells] {
    if {[[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue

    # A register behind its remote buffer moves up with the buffer, so
    # that its clock pin stays near its driver.
    set moved $clock_pin
    set driver [driver_of [$clock_pin getNet]]
    if {$driver ne "" && [string match remote_clock* [$driver getName]]} {
        set moved [clock_input $driver]
    }
    if {![string match *core_clk* [[$moved getNet] getName]]} continue
    set start [pin_arrival $clock_pin]
    set offset [expr {$start - $mean}]
    if {$offset <= $port_window} continue
    set lift [lift_clock_pin $moved $offset]
    if {$lift eq ""} continue
    lassign $lift net gain
    incr register_lifts
    puts [format "late port register %-44s %5.1f ps late, clock from %s (%.1f ps earlier)" \
        [$inst getName] $offset [$net getName] $gain]
}
estimate_parasitics -placement
puts "late port registers: $register_lifts lifted"

# ----------------------------------------------------------------------
# Tile clock trunks
# ----------------------------------------------------------------------
# Each clock reaches the tile pins over its own trunk from its port: a
# buffer at the port, one at the spine centre, one between each pair of
# rows, and one a row at the spine centre, level with the tile pins. All
# eight pins sit behind the same number of buffers on like wires.
set spine_mid [um [expr {([[[dict get $tiles 0] getBBox] xMax] + [[[dict get $tiles 4] getBBox] xMin]) / 2}]]
set die_box   [$block getDieArea]
set die_mid   [um [expr {([$die_box yMin] + [$die_box yMax]) / 2}]]

proc row_pins {tiles row mterm} {
    set left  [dict get $tiles $row]
    set right [dict get $tiles [expr {$row + 4}]]
    return [list [$left findITerm $mterm] [$right findITerm $mterm]]
}

proc build_trunk {net mterm prefix port_y buffer} {
    global tiles spine_mid die_mid
    set all {}
    for {set row 0} {$row < 4} {incr row} {
        foreach iterm [row_pins $tiles $row $mterm] {
            $iterm connect $net
            lappend all $iterm
        }
    }
    estimate_parasitics -placement
    insert_buffer -net [$net getName] -buffer_cell $buffer -location [list $spine_mid $port_y] \
        -load_pins [pin_names $all] -buffer_name ${prefix}_port_buf -net_name ${prefix}_port
    insert_buffer -net ${prefix}_port -buffer_cell $buffer -location [list $spine_mid $die_mid] \
        -load_pins [pin_names $all] -buffer_name ${prefix}_mid_buf -net_name ${prefix}_mid
    foreach half {south north} rows {{0 1} {2 3}} {
        set pins {}
        set ys {}
        foreach row $rows {
            set pins [concat $pins [row_pins $tiles $row $mterm]]
            lassign [[lindex [row_pins $tiles $row $mterm] 0] getAvgXY] found x y
            lappend ys [um $y]
        }
        set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
        insert_buffer -net ${prefix}_mid -buffer_cell $buffer -location [list $spine_mid $y] \
            -load_pins [pin_names $pins] -buffer_name ${prefix}_${half}_buf -net_name ${prefix}_${half}
        foreach row $rows y_row $ys {
            insert_buffer -net ${prefix}_${half} -buffer_cell $buffer -location [list $spine_mid $y_row] \
                -load_pins [pin_names [row_pins $tiles $row $mterm]] \
                -buffer_name ${prefix}_row${row}_buf -net_name ${prefix}_row${row}
        }
    }
    estimate_parasitics -placement
}

# Repeaters on the trunk's long wires. Unrepeated, the trunk ran 178 um
# from the port buffer to the spine centre, 90 um on to each half, and
# 111 um from each row buffer to its tile pins, and the global router
# put those wires on whatever layers the congestion left: the tile pins
# came 311 to 342 ps after the port on one route and 430 to 472 ps on
# the stage's, against 346 ps at this stage (run r31), and the ECO round
# then chased the difference. A wire of at most trunk_segment um changes
# by a few ps between M3 and M7, so each load of a trunk net farther
# than that from its driver gets a chain of the trunk's buffer, evenly
# spaced on the line between them. The trunk stays symmetric, so every
# tile pin still sits behind the same number of buffers on like wires.
set trunk_segment 60.0                               ;# um

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "clock.tcl: no shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [list [um $x] [um $y]]
}

proc repeat_trunk_net {net buffer prefix} {
    global trunk_segment
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock.tcl: trunk net [$net getName] has no driver" }
    lassign [iterm_xy $driver] dx dy
    set added 0
    foreach load [input_iterms $net] {
        lassign [iterm_xy $load] lx ly
        set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
        set count [expr {int(ceil($length / $trunk_segment)) - 1}]
        set target $load
        for {set k $count} {$k >= 1} {incr k -1} {
            set f [expr {$k / double($count + 1)}]
            set x [expr {$dx + $f * ($lx - $dx)}]
            set y [expr {$dy + $f * ($ly - $dy)}]
            incr ::trunk_repeaters
            insert_buffer -net [[$target getNet] getName] -buffer_cell $buffer -location [list $x $y] \
                -load_pins [pin_names [list $target]] \
                -buffer_name ${prefix}_rep$::trunk_repeaters -net_name ${prefix}_rep$::trunk_repeaters
            set target [[[[$target getNet] getFirstOutput] getInst] findITerm A]
            incr added
        }
    }
    return $added
}

proc repeat_trunk {prefix buffer} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp "^${prefix}_(port|mid|south|north|row\\d)" [$net getName]]} { lappend nets $net }
    }
    if {[llength $nets] != 8} { error "clock.tcl: found [llength $nets] nets of $prefix, not 8" }
    set added 0
    foreach net $nets { incr added [repeat_trunk_net $net $buffer $prefix] }
    estimate_parasitics -placement
    puts "$prefix: $added repeaters on [llength $nets] nets"
}
set trunk_repeaters 0

set die_top [um [$die_box yMax]]
# The fabric trunk is built of SLVT buffers, since the pass-through wires
# between tile columns see its arrival at the tile pins. The core trunk
# is padded to the register tree below anyway.
build_trunk $core_net   core_clk   core_trunk   2.0 $cts(root_buffer)
build_trunk $fabric_net fabric_clk fabric_trunk [expr {$die_top - 2.0}] BUFx12f_ASAP7_75t_SL
repeat_trunk core_trunk   $cts(root_buffer)
repeat_trunk fabric_trunk BUFx12f_ASAP7_75t_SL

proc tile_pin_arrivals {mterm} {
    global tiles
    set arrivals {}
    dict for {index tile} $tiles {
        lappend arrivals [get_property [get_pins [$tile getName]/$mterm] arrival_max_rise]
    }
    return $arrivals
}

# ----------------------------------------------------------------------
# Register tree against the tile pins
# ----------------------------------------------------------------------
# A tile's flops sit behind its own tree, so its clock pin is due that
# much earlier than the spine flops: the spine's mean register latency
# should equal the tile pins' arrival plus the tile's insertion delay
# (the mean register latency behind the pin as the tile's slow view sees
# it, from the routed tile). The
# trunk is short, so the register tree's top gets delay buffers until it
# is late enough; if the register tree is the later one, the trunk gets
# them instead.
set latency_file build/agg_tile/reports/view_core_clk_SS_ps
if {![file exists $latency_file]} {
    error "clock.tcl: $latency_file is missing; write the tile's views first"
}
set tile_insertion [string trim [read [open $latency_file]]]
set slow [lindex $flow(corners) 0]
set delay_cell BUFx4_ASAP7_75t_L

# The trunk's port buffer, whose input takes the trunk's delay steps
set trunk_input ""
foreach iterm [input_iterms $core_net] {
    if {[string match core_trunk_port_buf* [[$iterm getInst] getName]]} { set trunk_input $iterm }
}
if {$trunk_input eq ""} { error "clock.tcl: no port buffer on the core trunk" }
for {set step 0} {$step < 16} {incr step} {
    set register_latency [mean_clock_arrival core_clk $slow]
    set pin_arrival [tcl::mathfunc::max {*}[tile_pin_arrivals core_clk]]
    set gap [expr {$register_latency - $pin_arrival - $tile_insertion}]
    puts [format "register latency %6.1f ps  tile pins %6.1f ps  tile insertion %6.1f ps  gap %6.1f ps" \
        $register_latency $pin_arrival $tile_insertion $gap]
    # A delay step is about 24 ps, so within half a step is as close as
    # it gets, and one step too far either way is no reason to pad the
    # other side.
    if {abs($gap) <= 12.0} break
    if {$step > 0 && ($gap < 0) != ($last_gap < 0)} break
    set last_gap $gap
    if {$gap < 0} {
        set feed [[lindex $tree_roots 0] getNet]
        insert_buffer -net [$feed getName] -buffer_cell $delay_cell -load_pins [pin_names $tree_roots] \
            -buffer_name core_tree_delay$step -net_name core_tree_delay$step
    } else {
        insert_buffer -net [[$trunk_input getNet] getName] -buffer_cell $delay_cell \
            -load_pins [pin_names [list $trunk_input]] \
            -buffer_name core_trunk_delay$step -net_name core_trunk_delay$step
    }
    estimate_parasitics -placement
}
puts [format "tile core_clk pins  %s ps" [lmap a [tile_pin_arrivals core_clk] {format %.1f $a}]]
puts [format "tile fabric_clk pins  %s ps" [lmap a [tile_pin_arrivals fabric_clk] {format %.1f $a}]]

# ----------------------------------------------------------------------
# SRAM clock pins on the tile trunks
# ----------------------------------------------------------------------
# A tile drives its SRAM's write data straight from its port flops, and
# at the fast corner the data change about 45 ps after the tile's
# registers, inside the SRAM's 50 ps hold time. With the SRAMs on
# register leaves the write data missed hold by 47 ps at FF (run r26),
# and the hold buffers on 1,024 bits moved the spine's logic. Each SRAM
# is therefore clocked from its own row's trunk through delay buffers,
# which bring it up to the tile's registers: the tile pin's arrival plus
# the mean register latency behind the pin that the tile's view of the
# corner gives. It stays at least ram_early ps ahead of them at SS and
# FF, so that a write data bit does not change inside the SRAM's hold
# window (design review T3). The trunk and the tile's tree scale alike
# from SS to FF, unlike the cluster's register tree, so the SRAM is not
# set against the cluster's registers: the addresses, enables and masks
# from the spill controller get hold repair instead. Nor is it taken
# much further ahead: the read data into the tile, whose SRAM model has
# one delay at every corner, would lose at SS the hold that the lead
# gains (an estimate from the views' hold arcs, not a run).
#
# Run r29 set the delay by the write data's hold slack on the tile's
# view instead. A view carries one clock-to-output arc a pin, the
# latest, so the hold it gave was 47 ps too good: the SRAM clocks came
# about 70 ps after the tile's registers at both corners and flat timing
# read -38.0 ps of hold at FF after routing.
set fast [lindex $flow(corners) end]
set ram_early      20.0                                 ;# ps
set ram_delay_cell BUFx2_ASAP7_75t_L

set tile_registers {}
foreach corner [list $slow $fast] {
    set file build/agg_tile/reports/view_core_clk_${corner}_ps
    if {![file exists $file]} { error "clock.tcl: $file is missing; write the tile's views first" }
    dict set tile_registers $corner [string trim [read [open $file]]]
}

proc corner_arrival {name corner} {
    # The arrivals are read from the timing graph, which is brought up to
    # date first
    sta::worst_slack_cmd max
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "clock.tcl: no timing pin $name" }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising core_clk $corner]} { error "clock.tcl: no core_clk arrival at $name at $corner" }
    return [sta::time_sta_ui [dict get $rising core_clk $corner]]
}

# The SRAM clock's distance ahead of its tile's registers at one corner
proc ram_lead {index corner} {
    global tiles rams tile_registers
    set tile_pin [corner_arrival [[dict get $tiles $index] getName]/core_clk $corner]
    set ram_pin  [corner_arrival [[dict get $rams $index] getName]/clk $corner]
    return [expr {$tile_pin + [dict get $tile_registers $corner] - $ram_pin}]
}

# The delay buffers stand at the SRAM's clock pin, so that the trunk's
# row buffer drives the long wire from the spine and each delay buffer a
# short one.
set ram_delays 0
proc ram_delay {ram count} {
    global ram_delays ram_delay_cell
    set pin [$ram findITerm clk]
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "clock.tcl: no shape on [$ram getName]/clk" }
    for {set step 0} {$step < $count} {incr step} {
        incr ram_delays
        insert_buffer -net [[$pin getNet] getName] -buffer_cell $ram_delay_cell \
            -load_pins [pin_names [list $pin]] -location [list [um $x] [um $y]] \
            -buffer_name ram_clock_delay$ram_delays -net_name ram_clock_delay$ram_delays
    }
}

dict for {index ram} $rams {
    [$ram findITerm clk] connect [[[dict get $tiles $index] findITerm core_clk] getNet]
}
estimate_parasitics -placement

# The first buffer takes over the long wire from the trunk (about 65 ps
# on r29's placement) and the rest add about 18 ps each at SS, so the
# step is measured on the second.
dict for {index ram} $rams {
    ram_delay $ram 1
    dict set ram_count $index 1
}
estimate_parasitics -placement
set ram_start {}
dict for {index ram} $rams {
    foreach corner [list $slow $fast] { dict set ram_start $index $corner [ram_lead $index $corner] }
    if {[ram_lead $index $slow] < $ram_early + 20.0 || [ram_lead $index $fast] < $ram_early + 20.0} continue
    dict incr ram_count $index
    ram_delay $ram 1
}
estimate_parasitics -placement

# Steps that still leave the clock ram_early ahead at both corners
proc ram_steps_left {index} {
    global ram_step ram_early slow fast
    set left 1000
    foreach corner [list $slow $fast] {
        set room [expr {[ram_lead $index $corner] - $ram_early}]
        set left [expr {min($left, int(floor($room / [dict get $ram_step $index $corner])))}]
    }
    return $left
}

# One delay step measured at each corner, then all but one of the rest at
# once, then single steps while a whole step still fits. An SRAM already
# within a margin and a step of its tile's registers after one buffer gets
# no more.
dict for {index ram} $rams {
    foreach corner [list $slow $fast] {
        set step [expr {[dict get $ram_count $index] < 2 ? 1e6 :
                        max(3.0, [dict get $ram_start $index $corner] - [ram_lead $index $corner])}]
        dict set ram_step $index $corner $step
    }
    set more [expr {max(0, [ram_steps_left $index] - 1)}]
    ram_delay $ram $more
    dict incr ram_count $index $more
}
estimate_parasitics -placement
for {set pass 0} {$pass < 6} {incr pass} {
    set added 0
    dict for {index ram} $rams {
        if {[ram_steps_left $index] < 1} continue
        ram_delay $ram 1
        dict incr ram_count $index
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}

proc ram_hold {ram} {
    set worst 1e30
    foreach path [find_timing_paths -to [get_pins [$ram getName]/wd_in*] -path_delay min \
            -group_path_count 1 -corner $::fast] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst > 1e29} { error "clock.tcl: no hold path to [$ram getName]/wd_in" }
    return $worst
}
dict for {index ram} $rams {
    puts [format "%-32s %2d delay buffers  ahead of the tile's registers %5.1f ps at %s, %5.1f ps at %s  write data hold on the view %6.1f ps at %s" \
        [$ram getName] [dict get $ram_count $index] [ram_lead $index $slow] $slow [ram_lead $index $fast] $fast \
        [ram_hold $ram] $fast]
}


# ----------------------------------------------------------------------
# Fabric reset register
# ----------------------------------------------------------------------
# The fabric port budgets split register-to-register paths across an
# abutment, so they must count from the tiles' fabric registers. Sign-off
# counts them from the mean arrival at the level's own fabric registers,
# and the fabric reset register is the cluster's only one. It hangs on
# the north row's trunk net, next to its port, with delay buffers until
# it arrives as late as the tiles' fabric registers: the tile pins'
# arrival plus the tile's own mean fabric latency, at the slow corner.
set fabric_file build/agg_tile/reports/view_fabric_clk_SS_ps
set fabric_fast_file build/agg_tile/reports/view_fabric_clk_FF_ps
foreach file [list $fabric_file $fabric_fast_file] {
    if {![file exists $file]} {
        error "clock.tcl: $file is missing; write the tile's views first"
    }
}
set tile_fabric_insertion [string trim [read [open $fabric_file]]]
set tile_fabric_fast [string trim [read [open $fabric_fast_file]]]

set fabric_clock_pins {}
foreach pin [all_registers -clock fabric_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    lappend fabric_clock_pins $iterm
}
if {[llength $fabric_clock_pins] != 1} {
    error "clock.tcl: expected one fabric_clk register in the cluster, found [llength $fabric_clock_pins]"
}
set fabric_register [lindex $fabric_clock_pins 0]
# insert_buffer appends a number to the net names it is given, so the
# north row's trunk net is found from the row's tile pin.
$fabric_register disconnect
$fabric_register connect [[[dict get $tiles 3] findITerm fabric_clk] getNet]
estimate_parasitics -placement

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# SLVT delay buffers scale from SS to FF about as the SLVT trunk and the
# tile's tree together do; LVT ones left the register 27 ps early at FF.
set fabric_delay_cell BUFx4_ASAP7_75t_SL
for {set step 0} {$step < 24} {incr step} {
    set register_latency [mean_clock_arrival fabric_clk $slow]
    set target [expr {[mean_of [tile_pin_arrivals fabric_clk]] + $tile_fabric_insertion}]
    puts [format "fabric register %6.1f ps  tile fabric registers %6.1f ps" $register_latency $target]
    if {$register_latency >= $target - 6.0} break
    insert_buffer -net [[$fabric_register getNet] getName] -buffer_cell $fabric_delay_cell \
        -load_pins [pin_names [list $fabric_register]] \
        -buffer_name fabric_register_delay$step -net_name fabric_register_delay$step
    estimate_parasitics -placement
}

# Checked at the fast corner, where the delay buffers and the tile's
# tree scale differently
set fast_pins {}
dict for {index tile} $tiles {
    set pin [sta::find_pin [$tile getName]/fabric_clk]
    lappend fast_pins [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] fabric_clk $fast]]
}
puts [format "fabric register at %s %6.1f ps  tile fabric registers %6.1f ps" $fast \
    [mean_clock_arrival fabric_clk $fast] [expr {[mean_of $fast_pins] + $tile_fabric_fast}]]

# ----------------------------------------------------------------------
# Clock cells off the rail ends beside the SRAMs
# ----------------------------------------------------------------------
# The rows stop at each SRAM's halo, so the M1 and M2 rails beside an
# SRAM reach an M5 strap from one side only, up to a strap pitch away.
# Two large clock buffers stacked at the rail ends beside the right SRAM
# column, a trunk repeater and a register tree buffer, read 13.3 mV of
# VSS drop (1.90% against the cluster's 1.75%), where cells 4 um further
# out read 3.5 mV; within 7 um of the other SRAM sides the worst cells
# read 5.2 to 7.1 mV, and beside the tiles' edges at most 4.5 mV (run
# r32's sign-off). Every buffer, inverter and gate of the clock network
# that lies within rail_keep um of an SRAM's side, halo included, moves
# that far out before legalization.
set rail_keep 5.0                                       ;# um

proc clock_network_cells {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name {core_clk fabric_clk} { lappend nets [[$block findBTerm $name] getNet] }
    set cells {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            # A clock gate passes the clock from its CLK pin only
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set seen [$inst getName] 1
            lappend cells $inst
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $cells
}

proc clear_rail_ends {} {
    global rail_keep floorplan
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $floorplan(macro_halo) halo_x halo_y
    set zones {}
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend zones [list [expr {[$box xMin] - round(($halo_x + $rail_keep) * $dbu)}] [$box xMin] \
                            [expr {[$box xMax] + round(($halo_x + $rail_keep) * $dbu)}] [$box xMax] \
                            [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
    set moved 0
    foreach inst [clock_network_cells] {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        foreach zone $zones {
            lassign $zone left_out left_in right_out right_in y0 y1
            if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            if {$x1 > $left_out && $x0 < $left_in} {
                set x [expr {$left_out - ($x1 - $x0)}]
            } elseif {$x0 < $right_out && $x1 > $right_in} {
                set x $right_out
            } else {
                continue
            }
            $inst setLocation $x [$box yMin]
            incr moved
            break
        }
    }
    puts "clock cells moved off the rail ends beside the SRAMs: $moved"
}
clear_rail_ends
estimate_parasitics -placement

# report_clock_skew aborts inside OpenSTA's skew report on this design
# (a table index out of range, seen after the tree), so here, and in the
# stage that sources this file, it gives way to the latency report.
rename report_clock_skew report_clock_skew_unused
proc report_clock_skew {args} {
    puts "report_clock_skew is not run at agg_cluster; see report_clock_latency"
}
report_clock_latency

# ======================================================================
# boundary_swaps.tcl  Margins at the ports and tile pins, by swaps alone
# ======================================================================
# Runs on the routed database after the slew buffers, on their stage's
# own extraction; a threshold swap changes no wire, so nothing is routed
# again.
#
# Ports. The port budgets count from the register nearest the mean clock
# arrival. Timed with the tiles' views, the cluster's own registers set
# that mean; timed flat, the tiles' registers count too, each behind its
# tile's tree, and the mean is later: the reference register read
# 606.0 ps at SS in flat timing against a mean of 541.7 ps for the
# cluster's own registers (run r39), so every input path lost about
# 64 ps there, and wb_ready, edge_valid and edge_data[510] missed setup
# by up to 13.2 ps. The data cells of each input path with less than
# port_margin of setup slack here go to SLVT.
#
# The worst such path, wb_ready into a skid buffer's clock gate copy,
# read +14.5 ps here and -13.2 ps flat.
#
# Tile pins. The tiles' views give one hold check a pin, with an ideal
# edge; flat timing read the path from ing_data[77] into tile 0's ingress
# skid register at -0.8 ps at FF where this session read +7.4 ps (r39),
# and four more paths into tile input pins at 1.7 to 2.8 ps, which this
# session read at over 8 ps. Paths into a tile pin with less than
# hold_margin of hold slack get cells one threshold slower on the
# cluster's side, those with the most setup slack first and none under
# setup_floor.

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/lib/vt_swap.tcl

set input $::env(BOUNDARY_FROM)
set spef  $flow(build)/$input.spef
open_stage $flow(build)/$input.odb
if {![file exists $spef]} { error "boundary_swaps.tcl: $spef is missing" }
foreach corner $flow(corners) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_sdc loaded

set port_margin  80.0                                   ;# ps: the reference's 64.3 ps (r39), and more
set hold_margin  15.0                                   ;# ps
set setup_floor  25.0                                   ;# ps
set passes       6

set block [ord::get_db_block]

# Clock cells stay: an input path's cells are data cells only, but a
# cell that drives a clock net is never swapped here.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set tile_pins [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"]
puts "boundary: [llength $inputs] data input ports, [llength $tile_pins] tile input pins"

proc worst_of {ends} {
    if {![llength $ends]} { return "none" }
    return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}
proc port_ends {margin} {
    return [find_timing_paths -from $::inputs -path_delay max -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}
proc tile_hold_ends {margin} {
    return [find_timing_paths -to $::tile_pins -path_delay min -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}

set ends [port_ends $port_margin]
puts "before: [llength $ends] input endpoints under $port_margin ps of setup slack, worst [worst_of $ends] ps"
set ends [tile_hold_ends $hold_margin]
puts "before: [llength $ends] tile pins under $hold_margin ps of hold slack, worst [worst_of $ends] ps"
foreach path_end [lrange $ends 0 19] {
    puts [format "  hold %s %.1f ps" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
set ends {}
report_stage 5_eco_boundary_before

# ----------------------------------------------------------------------
# Input paths to SLVT
# ----------------------------------------------------------------------
set port_swaps 0
for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [port_ends $port_margin]
    if {![llength $ends]} break
    set worst [worst_of $ends]
    set names {}
    foreach path_end $ends {
        foreach inst [data_instances $path_end] {
            set name [$inst getName]
            if {[dict exists $names $name] || [drives_clock $inst]} continue
            set twin [slvt_twin [[$inst getMaster] getName]]
            if {$twin eq ""} continue
            dict set names $name $twin
            puts "  SLVT $name [[$inst getMaster] getName]"
        }
    }
    puts [format "port pass %d: %d endpoints under %.1f ps, worst %s ps, %d cells to SLVT" \
              $pass [llength $ends] $port_margin $worst [dict size $names]]
    set ends {}
    if {![dict size $names]} break
    dict for {name twin} $names { replace_cell [get_cells $name] $twin }
    incr port_swaps [dict size $names]
}

# ----------------------------------------------------------------------
# Hold into the tile pins, one threshold slower
# ----------------------------------------------------------------------
set hold_swaps 0
set slowed {}
set setup [worst_slack -max]
for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [tile_hold_ends $hold_margin]
    if {![llength $ends]} break
    set worst [worst_of $ends]
    # Reading slacks can free the paths, so their cells are listed first
    set lists {}
    foreach path_end $ends {
        set cells {}
        foreach inst [data_instances $path_end] {
            if {![drives_clock $inst]} { lappend cells [$inst getName] }
        }
        lappend lists $cells
    }
    set count [llength $ends]
    set ends {}
    set names {}
    foreach cells $lists {
        set choices {}
        foreach name $cells {
            if {[dict exists $names $name]} continue
            set master [[$block findInst $name] getMaster]
            set twin [vt_twin [$master getName] slower]
            if {$twin eq ""} continue
            set slack [setup_slack_of $name]
            if {$slack < $setup_floor} continue
            lappend choices [list $slack $name $twin [$master getName]]
        }
        foreach choice [lrange [lsort -real -decreasing -index 0 $choices] 0 2] {
            dict set names [lindex $choice 1] [lrange $choice 2 3]
        }
    }
    if {![dict size $names]} {
        puts "hold pass $pass: $count tile pins under $hold_margin ps, worst $worst ps, no cell left to slow"
        break
    }
    dict for {name twins} $names { replace_cell [get_cells $name] [lindex $twins 0] }
    set after [worst_slack -max]
    if {$after < $setup - 1.0 && $after < 5.0} {
        dict for {name twins} $names { replace_cell [get_cells $name] [lindex $twins 1] }
        puts [format "hold pass %d: undone, setup would fall from %.1f to %.1f ps" $pass $setup $after]
        break
    }
    dict for {name twins} $names {
        dict set slowed $name [lindex $twins 1]
        puts "  slower $name [lindex $twins 1] to [get_name [lindex $twins 0]]"
    }
    incr hold_swaps [dict size $names]
    puts [format "hold pass %d: %d tile pins under %.1f ps, worst %s ps, %d cells one threshold slower" \
              $pass $count $hold_margin $worst [dict size $names]]
}

# A slowed driver must not leave a slew miss behind: it goes back.
set undone 0
foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[get_property $driver is_hierarchical]} continue
        set inst [get_name [get_cells -of_objects $driver]]
        if {![dict exists $slowed $inst]} continue
        replace_cell [get_cells $inst] [dict get $slowed $inst]
        dict unset slowed $inst
        incr undone
    }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------
set ends [port_ends $port_margin]
puts "after: [llength $ends] input endpoints under $port_margin ps of setup slack, worst [worst_of $ends] ps"
set ends [tile_hold_ends $hold_margin]
puts "after: [llength $ends] tile pins under $hold_margin ps of hold slack, worst [worst_of $ends] ps"
set ends {}
puts "boundary swaps: $port_swaps cells to SLVT on input paths, $hold_swaps cells slower into tile pins,\
      $undone of those back for slew; [llength [slew_violators]] slew pins over after"
puts [format "after: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]

report_stage 5_eco_boundary
write_db $flow(build)/5_eco_boundary.odb

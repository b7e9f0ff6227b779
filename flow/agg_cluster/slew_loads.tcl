# ======================================================================
# slew_loads.tcl      Slew misses behind drivers already at SLVT
# ======================================================================
# Runs after the threshold swaps, on the same database and extraction,
# since a swap changes no wire. The swaps move a slew miss's driver to
# SLVT; a pin that they leave over the limit has a driver with no faster
# twin. In run r33 one pin was left at 320.07 ps against 320 ps, a scan
# input 70 um from the SLVT hold buffer that drives it (18.1 fF of wire,
# 19.2 fF in all). The RVT flavour of an ASAP7 cell has the smallest input
# pin capacitance (SDFHx1's SI at SS: 0.544 fF, against 0.567 fF for LVT
# and 0.589 fF for SLVT; AND4x1's B: 0.511, 0.532 and 0.552 fF), so each
# load of such a net moves to RVT where its cell keeps setup_floor ps of
# setup slack. That lowers the net's load a little, on the same footprint
# and pin shapes.

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/lib/vt_swap.tcl

set input $::env(SWAP_FROM)
open_stage $flow(build)/5_eco.odb
set spef $flow(build)/$input.spef
if {![file exists $spef]} { error "slew_loads.tcl: $spef is missing; run extract.tcl first" }
foreach corner $flow(corners) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_sdc loaded

set setup_floor 25.0                                    ;# ps
set passes      3

proc rvt_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} { return "" }
    set cells [get_lib_cells -quiet */${stem}R]
    if {[llength $cells] == 0} { return "" }
    return [lindex $cells 0]
}

set swapped 0
for {set pass 1} {$pass <= $passes} {incr pass} {
    set names {}
    set misses [slew_violators]
    foreach name $misses {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $load is_hierarchical]} continue
            set iterm [sta::sta_to_db_pin $load]
            if {$iterm eq "" || $iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[dict exists $names [$inst getName]]} continue
            set twin [rvt_twin [[$inst getMaster] getName]]
            if {$twin eq ""} continue
            if {[setup_slack_of [$inst getName]] < $setup_floor} continue
            dict set names [$inst getName] $twin
        }
    }
    puts "slew load pass $pass: [llength $misses] pins over, [dict size $names] loads to RVT"
    if {[dict size $names] == 0} break
    dict for {name twin} $names { replace_cell [get_cells $name] $twin }
    incr swapped [dict size $names]
}
puts "slew loads: $swapped cells to RVT, [llength [slew_violators]] pins over after"

report_stage 5_eco
write_db $flow(build)/5_eco.odb

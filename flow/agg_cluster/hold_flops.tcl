# ======================================================================
# hold_flops.tcl      Hold misses with no data cell to slow
# ======================================================================
# Runs after the load swaps, on the same database and extraction. In run
# r34 one scan hop, ing_data[810]'s QN straight into ing_data[694]'s SI,
# read -0.09 ps of hold at FF after the swaps: its only cell is the
# launching register, already RVT, so the hold swaps had nothing to slow.
# The capturing register of such a path moves to its slower twin, whose
# hold time is shorter (+2.07 ps then), where the register keeps
# setup_floor ps of setup slack on its inputs and outputs. The swap keeps
# the footprint and pin shapes, so no wire changes.

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/lib/vt_swap.tcl

set input $::env(SWAP_FROM)
open_stage $flow(build)/5_eco.odb
set spef $flow(build)/$input.spef
if {![file exists $spef]} { error "hold_flops.tcl: $spef is missing; run extract.tcl first" }
foreach corner $flow(corners) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_sdc loaded

set hold_margin 1.0                                     ;# ps
set setup_floor 25.0                                    ;# ps

proc register_setup_slack {name} {
    set worst [setup_slack_of $name]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# ----------------------------------------------------------------------
# Capturing registers
# ----------------------------------------------------------------------
set names {}
foreach path_end [ends_under min $hold_margin] {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $names [$inst getName]]} continue
    set twin [vt_twin [$master getName] slower]
    if {$twin eq ""} continue
    if {[register_setup_slack [$inst getName]] < $setup_floor} continue
    dict set names [$inst getName] [list $twin [$master getName]]
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
dict for {name twins} $names { replace_cell [get_cells $name] [lindex $twins 0] }
set setup_after [worst_slack -max]
set hold_after  [worst_slack -min]
if {$hold_after < $hold || ($setup_after < $setup - 1.0 && $setup_after < $hold_margin)} {
    dict for {name twins} $names { replace_cell [get_cells $name] [lindex $twins 1] }
    puts [format "hold flops: undone, hold %.2f to %.2f ps, setup %.2f to %.2f ps" $hold $hold_after $setup $setup_after]
} else {
    puts [format "hold flops: %d registers one threshold slower, hold %.2f to %.2f ps, setup %.2f to %.2f ps" \
        [dict size $names] $hold $hold_after $setup $setup_after]
}

report_stage 5_eco
write_db $flow(build)/5_eco.odb

# ======================================================================
# clock_trees.tcl     Insertion delay and skew per clock and corner
# ======================================================================
# LEVEL=agg_tile|agg_cluster openroad -no_init -no_splash -exit checks/clock_trees.tcl
# CLOCK_DB names a database (default: the level's final database, else
# its clock tree stage); CLOCK_SPEF names its parasitics (default: the
# level's final SPEF for the final database, placement estimates for the
# clock tree stage). Writes build/checks/clock_trees/LEVEL.txt.
#
# Fails when the database, a view or the SPEF is missing, when a clock
# of the SDC reaches no register at some corner, or when a tile or SRAM
# clock pin is not reached by its clock.

proc fail {message} {
    puts "FAIL   $message"
    exit 1
}

if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {agg_tile agg_cluster}} {
    fail "LEVEL must be agg_tile or agg_cluster"
}
set level $::env(LEVEL)

if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
} elseif {[file exists build/$level/6_finish.odb]} {
    set database build/$level/6_finish.odb
} else {
    set database build/$level/4_cts.odb
}
if {![file exists $database]} { fail "$level: database $database is missing" }
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
} elseif {[string match *6_finish.odb $database]} {
    set spef build/$level/6_final.spef
} else {
    set spef ""
}
if {$spef ne "" && ![file exists $spef]} { fail "$level: parasitics $spef are missing" }

if {[catch {
    source flow/lib/settings.tcl
    source flow/$level/setup.tcl
    source flow/lib/platform.tcl
    source flow/lib/clock_report.tcl
    foreach corner $flow(corners) {
        if {![dict exists $design(macro_lib) $corner]} continue
        foreach lib [dict get $design(macro_lib) $corner] {
            if {![file exists $lib]} { error "view $lib is missing" }
        }
    }
    open_stage $database
    set ::clock_tree_built 1
    if {$spef eq ""} {
        read_flow_sdc placement
    } else {
        foreach corner $flow(corners) { read_spef -corner $corner $spef }
        read_flow_sdc loaded
    }
    source /opt/signoff/sdc.tcl
} error]} {
    fail "$level: $error"
}

file mkdir build/checks/clock_trees
set out build/checks/clock_trees/$level.txt
if {[catch {clock_tree_table $out} error]} { fail "$level: $error" }

set text [read [open $out]]
puts "$level: $database, [expr {$spef eq "" ? "placement estimates" : $spef}]"
puts -nonewline $text

# Every clock at every corner reaches registers or macro clock pins, and
# every macro clock pin is reached
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $flow(corners) {
        if {![regexp -line "^$name +$corner +\[0-9\]+ " $text] && ![regexp -line "^$name +$corner +\[-0-9.\]+  " $text]} {
            fail "$level: $name reaches no register and no macro clock pin at $corner"
        }
    }
}
set reached {}
foreach line [split $text "\n"] {
    if {[llength $line] == 4 && [string is double -strict [lindex $line 2]]} {
        dict set reached [lindex $line 3] [lindex $line 1] 1
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach mterm {core_clk fabric_clk clk} {
        if {[$inst findITerm $mterm] eq "NULL"} continue
        set pin [sta::find_pin [string cat [$inst getName] / $mterm]]
        if {$pin eq "NULL" || $pin eq ""} { fail "$level: no timing pin for [$inst getName]/$mterm" }
        set name [sta::get_full_name $pin]
        foreach corner $flow(corners) {
            if {![dict exists $reached $name $corner]} {
                fail "$level: clock pin $name has no arrival at $corner"
            }
        }
    }
}
puts "PASS   clock_trees $level"

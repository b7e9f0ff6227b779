# ======================================================================
# cell_account.tcl    Cells by kind at each stage of a level
# ======================================================================
# LEVEL=agg_tile|agg_cluster openroad -no_init -no_splash -exit checks/cell_account.tcl
# Writes build/checks/cell_account/LEVEL.txt. Fails when the level has no
# stage database, or when a cell falls in no kind.

set stages {2_floorplan 3_place 4_cts 5_global_route 5_route 5_eco 6_finish}

# Kinds by instance name, then by master, first match wins. Synthesized
# cells keep Yosys's names (_NNN_) or the RTL's register names.
set kinds {
    fill      {master {^(FILLER|DECAP)}}
    taps      {master {^TAPCELL}}
    ties      {master {^TIE}}
    macros    {block 1}
    clock     {name {^(clkbuf_|clkload|delaybuf_|clock_split_|leaf_delay|gate_delay|core_tree_delay|core_trunk|fabric_trunk|fabric_register_delay|wire[0-9]+_clk)}}
    hold      {name {^hold[0-9]}}
    ports     {name {^(input|output)[0-9]}}
    repair    {name {^(place|wire|rebuffer|split|clone|load_slew|max_cap|max_length|repair)[0-9_]}}
    logic     {name {.}}
}

proc fail {message} {
    puts "FAIL   $message"
    exit 1
}

if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {agg_tile agg_cluster}} {
    fail "LEVEL must be agg_tile or agg_cluster"
}
set level $::env(LEVEL)

proc kind_of {inst} {
    set master [$inst getMaster]
    foreach {kind rule} $::kinds {
        lassign $rule field pattern
        switch -- $field {
            master { if {[regexp $pattern [$master getName]]} { return $kind } }
            block  { if {[$master isBlock]} { return $kind } }
            name   { if {[regexp $pattern [$inst getName]]} { return $kind } }
        }
    }
    return ""
}

set found {}
foreach stage $stages {
    if {[file exists build/$level/$stage.odb]} { lappend found $stage }
}
if {![llength $found]} { fail "$level: no stage database in build/$level" }

set names [dict keys $kinds]
file mkdir build/checks/cell_account
set out [open build/checks/cell_account/$level.txt w]
set header [format "%-16s" stage]
foreach kind $names { append header [format " %8s" $kind] }
append header [format " %8s" "no fill"]
puts $out $header

foreach stage $found {
    set db [odb::dbDatabase_create]
    odb::read_db $db build/$level/$stage.odb
    set block [[$db getChip] getBlock]
    set counts [dict create]
    foreach kind $names { dict set counts $kind 0 }
    foreach inst [$block getInsts] {
        set kind [kind_of $inst]
        if {$kind eq ""} { fail "$level $stage: [$inst getName] falls in no kind" }
        dict incr counts $kind
    }
    set line [format "%-16s" $stage]
    set total 0
    foreach kind $names {
        append line [format " %8d" [dict get $counts $kind]]
        if {$kind ne "fill"} { incr total [dict get $counts $kind] }
    }
    append line [format " %8d" $total]
    puts $out $line
    odb::dbDatabase_destroy $db
}
close $out

puts "$level: cells by kind, build/checks/cell_account/$level.txt"
puts -nonewline [read [open build/checks/cell_account/$level.txt]]

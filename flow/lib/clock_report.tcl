# ======================================================================
# clock_report.tcl    Insertion delay and skew per clock and corner
# ======================================================================
# Sourced after the constraints and /opt/signoff/sdc.tcl are read on a
# database with its clock trees. report_clock_latency with several
# corners loaded sets the fast corner's early arrival against the slow
# corner's late one, so each corner is measured on its own here: the
# registers' latencies (each midway between its early and late arrival,
# as the port budgets take them), and every macro clock pin (tiles and
# SRAMs) by name.

proc clock_tree_table {file} {
    set out [open $file w]
    puts $out [format "%-12s %-6s %7s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
    set macro_lines {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        if {![dict size $pins]} {
            puts $out [format "%-12s %-6s %7d   (no register reached, or clock not propagated)" $name - 0]
            continue
        }
        foreach corner [dict keys $means] {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} { lappend times [sta::time_sta_ui [dict get $corners $corner]] }
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $out [format "%-12s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $name $corner [llength $times] \
                $low [sta::time_sta_ui [dict get $means $corner]] $high [expr {$high - $low}]]
        }
    }
    # Macro clock pins: tiles and SRAMs, which the register figures leave out
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
            set pin [sta::find_pin [string cat [$inst getName] / [[$iterm getMTerm] getName]]]
            if {$pin eq "" || ![sta::is_clock $pin]} continue
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
                dict for {corner time} $corners {
                    lappend macro_lines [format "%-12s %-6s %9.1f  %s" $clock $corner \
                        [sta::time_sta_ui $time] [sta::get_full_name $pin]]
                }
            }
        }
    }
    if {[llength $macro_lines]} {
        puts $out ""
        puts $out [format "%-12s %-6s %9s  %s" clock corner latency_ps "macro clock pin"]
        foreach line [lsort $macro_lines] { puts $out $line }
    }
    close $out
}

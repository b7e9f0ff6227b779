# ======================================================================
# handoff_views.tcl   One corner's Liberty view and the LEF
# ======================================================================

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the level above.

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl

# HANDOFF_FROM names the build folder of the run of record
if {[info exists ::env(HANDOFF_FROM)] && $::env(HANDOFF_FROM) ne ""} {
    set flow(build) $::env(HANDOFF_FROM)
}

set corner $::env(CORNER)
set out    $::env(HANDOFF)
set work   $::env(HANDOFF_WORK)
set top    $design(top)
file mkdir $out/lib $out/lef $work

# ----------------------------------------------------------------------
# Tile views of the cluster
# ----------------------------------------------------------------------
# TILE_VIEWS names the folder of the tile views that the cluster was
# built on, when build/agg_tile holds a newer tile.
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne "" && $top ne "agg_tile"} {
    set design(macro_lib) [dict map {name libs} $design(macro_lib) {
        string map [list build/agg_tile $::env(TILE_VIEWS)] $libs
    }]
}

# ----------------------------------------------------------------------
# Final database and parasitics
# ----------------------------------------------------------------------
set flow(corners) [list $corner]
open_stage $flow(build)/6_finish.odb
read_spef $flow(build)/6_final.spef

# ----------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------
# write_timing_model folds a port's driving cell into every arc of the
# view (25 ps on the clock), so the functional SDC is read without its
# set_driving_cell commands.
set source  [open $design(sdc)]
set lines   [split [read $source] \n]
close $source

set kept    {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "handoff_views.tcl: a set_driving_cell in $design(sdc) runs on to the next line"
        }
        incr dropped
        continue
    }
    lappend kept $line
}

set view_sdc $work/$top.func.$corner.view.sdc
set target [open $view_sdc w]
puts $target [join $kept \n]
close $target
puts "handoff_views: $dropped set_driving_cell lines left out of $design(sdc)"

set ::abstract_view    1
set ::clock_tree_built 1
read_sdc $view_sdc

# The functional SDC holds scan enable low, which would leave the view
# without its checks, and the chip times it in the shift mode.
unset_case_analysis [get_ports $scan(enable)]

# The SDC's arrival measurement leaves each net's reduced model cached,
# and its later set_load does not reach that model, so the parasitics
# are read again.
read_spef $flow(build)/6_final.spef

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
write_timing_model -library_name ${top}_$corner -cell_name $top $out/lib/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef $out/lef/$top.lef
}

# ======================================================================
# handoff_sdc.tcl     One mode's constraints resolved on the database
# ======================================================================

# The SDC measures the clock tree with at_mean_arrival, which it sources
# from the sign-off installation and the integrator does not have. The
# hand-off SDC is that SDC as OpenSTA holds it after reading, with each
# port budget tied to the register that at_mean_arrival picked at SS.

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl

# HANDOFF_FROM names the build folder of the run of record
if {[info exists ::env(HANDOFF_FROM)] && $::env(HANDOFF_FROM) ne ""} {
    set flow(build) $::env(HANDOFF_FROM)
}

set mode $::env(MODE)
set out  $::env(HANDOFF)
set top  $design(top)
file mkdir $out/sdc

if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne "" && $top ne "agg_tile"} {
    set design(macro_lib) [dict map {name libs} $design(macro_lib) {
        string map [list build/agg_tile $::env(TILE_VIEWS)] $libs
    }]
}

# ----------------------------------------------------------------------
# Final database at SS
# ----------------------------------------------------------------------
set flow(corners) SS
open_stage $flow(build)/6_finish.odb
read_spef $flow(build)/6_final.spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
set sdc [dict get [list func $design(sdc) shift $design(sdc_shift)] $mode]
set ::clock_tree_built 1
read_sdc $sdc

write_sdc -no_timestamp -digits 4 $out/sdc/$top.$mode.sdc

# ======================================================================
# floorplan.tcl       Outline, pins, scan flops, taps and power grid
# ======================================================================

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl

set_thread_count $flow(threads)
source $platform(dir)/liberty_suppressions.tcl
load_libraries $flow(corners)
load_lefs

read_verilog $flow(build)/1_synth.v
link_design $design(top)
read_sdc $design(sdc)
set_parasitic_estimates

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------
initialize_floorplan -die_area $floorplan(die) -core_area $floorplan(core) -site $floorplan(site)
source $platform(dir)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Level floorplan: pins, macros, blockages
# ----------------------------------------------------------------------
source flow/$flow(level)/floorplan.tcl

# ----------------------------------------------------------------------
# Synthesis buffers and scan flops
# ----------------------------------------------------------------------
# ABC buffers high fanout as long chains; repair_design rebuilds them
# from placement.
remove_buffers
source flow/lib/scan_swap.tcl

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------
# tapcell cuts the rows again with its own halo unless given this one.
lassign $floorplan(macro_halo) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap) -endcap_master $floorplan(tap) \
    -halo_width_x $halo_x -halo_width_y $halo_y

source flow/$flow(level)/pdn.tcl
pdngen
if {[info procs after_pdngen] ne ""} {
    after_pdngen
}

# Bump feed points for sign-off, where the level has bumps
if {[file exists flow/$flow(level)/bump_sources.tcl]} {
    set ::env(OUT) $flow(build)
    source flow/$flow(level)/bump_sources.tcl
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------
report_stage 2_floorplan
write_db $flow(build)/2_floorplan.odb

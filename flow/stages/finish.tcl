# ======================================================================
# finish.tcl          Fill, extraction, final netlist and DEF
# ======================================================================

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl

# The ECO stage's database, or the slew buffer stage's at a level that has one
open_stage $flow(build)/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_eco"}].odb

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------
# The filler placer fills each gap with cells of its neighbours' Vt and stops
# without them (DPL-0050), so fill comes in every Vt of the session.
set fill_cells {}
foreach cell $finish(fill) {
    foreach vt $flow(vt) {
        lappend fill_cells [regsub {_L$} $cell "_$vt"]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------
# Verilog holds nets and instances in one name space. The cluster's clock
# driver copies of run r25 named each new net like its buffer, which the
# netlist could not hold and sign-off's extraction could not map, so such
# a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "nets renamed apart from instances: $renamed"

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# The DEF and database are written ahead of extraction, which drops the
# router's patches.
write_db      $flow(build)/6_finish.odb
write_def     $flow(build)/6_finish.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow(build)/6_final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP*} $flow(build)/6_final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(dir)/rcx_patterns.rules
# One extraction model serves both corners, so one SPEF is written. The
# report times on it: extraction alone annotates nothing, and the first
# routed tile's report (run r13) timed without wire parasitics.
write_spef $flow(build)/6_final.spef
foreach corner $flow(corners) {
    read_spef -corner $corner $flow(build)/6_final.spef
}
# Read after the SPEF, so that the port budgets' reference register is
# chosen on the extracted wires, as sign-off chooses it.
set ::clock_tree_built 1
read_sdc $design(sdc)
report_stage 6_finish

# ======================================================================
# pdn.tcl             agg_tile power grid: rails, M5 and M6 straps
# ======================================================================

# Strap pitch: the first routed tile (run r13) had M5 and M6 pairs every
# 10.8 um and dropped 6.9 mV (0.98%) against the 0.4% share (2.8 mV):
# about 1 mV in the rails and their via stacks next to an M5 strap, and
# the rest along the M5 straps between two M6 pairs, worst in the top
# 5 um of rows that had an M6 pair on one side only. An M5 strap carries
# a band one M5 pitch wide and drops as the square of the M6 pitch, so
# M5 at 5.4 um and M6 at 5.6 um, with M6 pairs at both core edges, cut
# that part by about eight. M6 was 11.7% used in that run, M5 keeps
# about 87% of its tracks.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width [dict get $pdn(M5) width] -spacing [dict get $pdn(M5) spacing] \
    -pitch [dict get $pdn(M5) pitch] -offset [dict get $pdn(M5) offset]
add_pdn_stripe -grid tile -layer M6 -width [dict get $pdn(M6) width] -spacing [dict get $pdn(M6) spacing] \
    -pitch [dict get $pdn(M6) pitch] -offset [dict get $pdn(M6) offset]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# ======================================================================
# platform.tcl        ASAP7 views, corners and parasitic estimates
# ======================================================================

set platform(dir)      $::env(FLOW_HOME)/platforms/asap7
set platform(tech_lef) $platform(dir)/lef/asap7_tech_1x_201209.lef
set platform(lib_dir)  $platform(dir)/lib/NLDM

# Liberty of one corner (SS, TT, FF) and one Vt tag (L, R, SL)
proc cell_libs {corner vt} {
    set dir $::platform(lib_dir)
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    return [list \
        $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
        $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz]
}

proc cell_lef {vt} {
    return $::platform(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc cell_gds {vt} {
    return $::platform(dir)/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# Corners of the session, macros included
proc load_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $::flow(vt) {
            foreach lib [cell_libs $corner $vt] {
                read_liberty -corner $corner $lib
            }
        }
        if {[dict exists $::design(macro_lib) $corner]} {
            foreach lib [dict get $::design(macro_lib) $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

proc load_lefs {} {
    read_lef $::platform(tech_lef)
    foreach vt $::flow(vt) {
        read_lef [cell_lef $vt]
    }
    foreach lef $::design(macro_lef) {
        read_lef $lef
    }
}

# Layer and wire RC for estimates
proc set_parasitic_estimates {} {
    source $::platform(dir)/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops IR analysis. Values per um from the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

    # The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so M5 is closer.
    set_wire_rc -clock -layer $::cts(wire_layer)
}

# Session start from a stage database
proc open_stage {odb} {
    set_thread_count $::flow(threads)
    source $::platform(dir)/liberty_suppressions.tcl
    load_libraries $::flow(corners)
    read_db $odb
    set_parasitic_estimates
}

# Constraints of the flow: the functional SDC with scan enable free, so
# that shift paths get hold repair and the enable net gets buffered.
#
# Once the tree is built, the SDC counts the port budgets from the
# register nearest the mean clock arrival, chosen while it is read. Read
# on bare wires, the choice fell on a register about 7 ps before the mean
# at FF once the wires were estimated (run r29's clock tree stage),
# and the flow repaired hold on every input against that early arrival:
# chosen on the wires, the edge stream inputs' hold buffers at that stage
# fell from 2,198 to 1,771 (run r30). The caller therefore names
# the parasitics: "placement" estimates them here first, "loaded" means a
# SPEF is already read.
# Sign-off times the enable only in the shift mode, against the 10 ns
# clocks with the shift SDC's input delays (6,000 ps outside the tile,
# 2,000 ps outside the cluster). Here it gets a 5 ns bound rather than a
# false path, which would leave every scan pin unconstrained. It is timed
# against both clocks, so a multicycle would compare the edges of one
# with the other. Its hold is checked and repaired like any input's, with
# the minimum input delay of 0 that sign-off uses.
proc read_flow_sdc {{parasitics ""}} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        switch -- $parasitics {
            placement { estimate_parasitics -placement }
            loaded    {}
            default   { error "read_flow_sdc: with the tree built, name the parasitics (placement or loaded), since the port budgets' reference register is chosen on them" }
        }
    }
    read_sdc $::design(sdc)
    unset_case_analysis [get_ports $::scan(enable)]
    set_max_delay 5000 -ignore_clock_latency -from [get_ports $::scan(enable)]
    # A fanout bound makes the repair build a tree for high-fanout nets.
    # Without it the cluster's scan enable, on 8,500 flops, became one
    # chain of 70 slew buffers, 4.4 ns long (run r15).
    if {[info exists ::place(max_fanout)]} {
        set_max_fanout $::place(max_fanout) [current_design]
    }
}

# Hold repair. repair_timing -hold takes the buffer with the most delay
# for its area, and the platform's dont-use list (*xp*) bars the HB delay
# cells, so hold is mended with BUFx2 at about 13 ps each at FF. A level
# with flow(hold_cells) frees the delay cells for a first pass: HB4xp67
# gives about 34 ps at FF for 1.4 times the area of BUFx2, and it took the
# cluster's hold buffers at the clock tree stage from 4,732 to 2,203, four
# a bit to one on the edge stream inputs under the south pins (run r30).
# Where a delay cell's 70 ps at SS would break setup, that pass leaves
# the endpoint, so a second pass with the ordinary buffers follows. The
# tile keeps the ordinary buffers: with the delay cells alone, its trial
# in r30 missed hold by 8.9 ps at core_rst_n and slew on 2 scan inputs
# behind the weak cells.
proc repair_hold {args} {
    if {$::flow(hold_cells)} {
        set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
        if {![llength $delay_cells]} { error "repair_hold: no HB delay cells in the libraries" }
        unset_dont_use $delay_cells
        set failed [catch {repair_timing -hold {*}$args} error options]
        set_dont_use $delay_cells
        if {$failed} { return -options $options $error }
    }
    repair_timing -hold {*}$args
}

proc dont_use_cells {} {
    return [get_lib_cells [lmap pattern $::flow(dont_use) {string cat */ $pattern}]]
}

# ======================================================================
# synth.tcl           Yosys synthesis to ASAP7 at the slow corner
# ======================================================================

yosys -import

source flow/lib/settings.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl

set top  $design(top)
set work $flow(build)/synth
file mkdir $work $flow(reports)

# ----------------------------------------------------------------------
# Liberty at SS, uncompressed for ABC
# ----------------------------------------------------------------------
set map_libs {}
foreach vt $synth(map_vt) {
    foreach lib [cell_libs SS $vt] {
        set plain $work/[file rootname [file tail $lib]]
        if {[file extension $lib] eq ".gz"} {
            exec gunzip -c $lib > $plain
        } else {
            set plain $lib
        }
        lappend map_libs $plain
        read_liberty -lib $plain
    }
}
set flop_lib [lindex [cell_libs SS $synth(flop_vt)] 3]
set flop_tag [dict get {L L R R SL SL} $synth(flop_vt)]

set dont_use {}
foreach pattern $synth(dont_use) {
    lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------
# A bring-up netlist can be named on the command line in place of the RTL.
if {[info exists ::env(FLOW_RTL)] && $::env(FLOW_RTL) ne ""} {
    set rtl $::env(FLOW_RTL)
} else {
    set rtl [glob {*}$design(rtl)]
}
foreach lib $synth(macro_lib) {
    read_liberty -lib $lib
}
set blackboxes {}
foreach module $synth(blackbox) {
    lappend blackboxes --blackboxed-module $module
}
read_slang {*}$rtl --top $top {*}$blackboxes
hierarchy -check -top $top

# Copies of one register that the level keeps apart, named by their
# outputs, since synthesis would merge them back into one.
if {[info exists synth(keep_registers)]} {
    lassign $synth(keep_registers) patterns count
    set selection [lmap pattern $patterns {string cat w:$pattern}]
    lappend selection {*}[lrepeat [expr {[llength $selection] - 1}] %u] %ci1 t:\$dff %i
    yosys proc
    yosys select -assert-count $count {*}$selection
    yosys setattr -set keep 1 {*}$selection
}

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------
set generic [list -flatten -top $top -noabc -extra-map +/choices/$synth(adder).v]
if {$synth(booth)} {
    lappend generic -booth
}
synth {*}$generic
opt_clean -purge

# Black boxes lose the parameters that slang carries over, genvars
# included, because a hardened block's views have none.
foreach module $synth(blackbox) {
    tee -q -o $work/$module.params dump t:$module
    set file [open $work/$module.params]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

# Registers keep their RTL names for equivalence checking.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------
# DFFHQx4 is the only Q-output flop and has no scan twin, so every flop
# maps to DFFHQN, which the scan swap turns into SDFH.
dfflibmap -liberty $flop_lib {*}$dont_use
opt

set constraints $work/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_$flop_tag"
puts $out "set_load 3.898"
close $out

set abc_libs {}
foreach lib $map_libs {
    lappend abc_libs -liberty $lib
}
abc -D $synth(period_ps) -constr $constraints {*}$abc_libs {*}$dont_use
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_tag H -locell TIELOx1_ASAP7_75t_$flop_tag L
opt_clean -purge

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------
tee -o $flow(reports)/synth_check.txt check -mapped
tee -o $flow(reports)/synth_stat.txt stat {*}$abc_libs -liberty $flop_lib

write_verilog -noattr -noexpr -nohex -nodec $flow(build)/1_synth.v

# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of cabac_top
# ------------------------------------------------------------------------------

# Inputs come from make through the environment: SYNTH_TOP, SYNTH_FILES,
# SYNTH_LIBS (slow corner cells), SYNTH_MACRO_LIBS, SYNTH_SDC, SYNTH_OUT and,
# for trial builds only, SYNTH_ENGINES, SYNTH_UNITS and SYNTH_PERIOD.
# SYNTH_THREADS sets the thread count (8 by default) and SYNTH_EFFORT the
# effort (high by default).

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)
set sdc    $::env(SYNTH_SDC)

file mkdir $out

set threads 8
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros come last.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}

# Flops must map to DFFHQN, whose SDFH twin the scan swap needs; the other
# flops, latches and scan cells have no such twin. The xp and x1p sizes stay
# barred as in the kit's own flow, to keep pin access easy.
set_dont_use {
    DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*  DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_*    DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*     ICG*_ASAP7_75t_*
    *xp*_ASAP7_75t_*     *x1p*_ASAP7_75t_*
    *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set options [list -top $top]
if {[info exists ::env(SYNTH_ENGINES)] && $::env(SYNTH_ENGINES) ne ""} {
    lappend options -parameter ENGINES=$::env(SYNTH_ENGINES)
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# The build for the per-unit report keeps every module and its borders, so
# that each cell is counted in the unit of the RTL that holds it.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) eq "1"} {
    set_keep_hierarchy -all
}

# Registers keep their RTL names and are never merged or inverted, so the
# sign-off register match and the scan swap see every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Clock gates with a constant enable would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

set effort high
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort $::env(SYNTH_EFFORT)
}
set options [list -stages $out/stages -effort $effort]

# A trial build may replace the constraints' clocks by one relaxed period, to
# size the logic apart from the cost of a missed clock.
if {[info exists ::env(SYNTH_PERIOD)] && $::env(SYNTH_PERIOD) ne ""} {
    lappend options -period $::env(SYNTH_PERIOD)
}
file delete -force $out/stages
synthesize {*}$options

report_results          > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage       > $out/cells_by_module.txt
report_estimate         > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check       > $out/self_check.txt

write_netlist -flat $out/$top.v
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) eq "1"} {
    write_netlist $out/$top.modules.v
}

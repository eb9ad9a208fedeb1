# ------------------------------------------------------------------------------
# setup.tcl : libraries, corners, design and constraints
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set out $::env(FLOW_OUT)
file mkdir $out

# Runs side by side pass their share of the cores
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The macros have a typical view only, which stands in at both corners.
define_corners ss ff
foreach library [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $library
}
foreach library [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $library
}
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------------------

# Read the constraints and stop on any name in them that matches nothing, so
# that an exception never silently drops out.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $text]
    if {[llength $unmatched]} {
        error "constraints: $sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

# Every supply pin of every instance must sit on a supply net; cells added by
# repair or scan get theirs from the global connection rules of the grid.
proc check_supplies {} {
    global_connect
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins]} {
        error "supplies: [llength $open_pins] supply pins are unconnected, such as [lrange $open_pins 0 4]"
    }
}

# Every endpoint must be timed, and every register clocked.
proc check_constrained {} {
    if {![check_setup -unconstrained_endpoints -no_clock]} {
        check_setup -verbose -unconstrained_endpoints -no_clock
        error "constraints: unconstrained endpoints or unclocked registers"
    }
}

proc load_stage {stage {constraints 1}} {
    read_db [file join $::out $stage.odb]
    if {$constraints} {
        read_constraints $::env(FLOW_SDC)
    }
    source $::env(RC_SCRIPT)
}

proc save_stage {stage} {
    write_db  [file join $::out $stage.odb]
    write_def [file join $::out $stage.def]
}

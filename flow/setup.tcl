# ------------------------------------------------------------------------------
# setup.tcl : libraries, corners, design and constraints
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# A derivative's settings replace some of the above
if {[info exists ::env(FLOW_VARIANT_SETTINGS)] && $::env(FLOW_VARIANT_SETTINGS) ne ""} {
    source $::env(FLOW_VARIANT_SETTINGS)
}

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

# The macros have a typical view only, which stands in at both corners. A
# session that writes one corner's views reads that corner alone.
set corners {ss ff}
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    set corners [list $::env(FLOW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    foreach library [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $library
    }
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

# With repair_data_transition set, the repairs of placement and the clock
# tree stage aim at that transition on data nets, and the constraints' own
# limit returns with the next reading of the constraints.
proc relax_data_transition {} {
    if {$::repair_data_transition ne ""} {
        set_max_transition $::repair_data_transition [current_design]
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

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, so its wires are estimated as M5 (19 ohm/um) instead.
proc load_stage {stage {constraints 1}} {
    read_db [file join $::out $stage.odb]
    if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
        source $::env(LAYOUT_SETTINGS)
    }
    if {$constraints} {
        read_constraints $::env(FLOW_SDC)
    }
    source $::env(RC_SCRIPT)
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc save_stage {stage} {
    write_db  [file join $::out $stage.odb]
    write_def [file join $::out $stage.def]
}

# One summary file a stage: setup at SS, hold at FF, cells, their area and
# any figures that the stage adds as name value pairs
proc record_stage {stage {figures {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[string match DECAP* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set record [open [file join $::out $stage.txt] w]
    puts $record [format "setup_ss_wns_ps     %.1f" [worst_slack -max -corner ss]]
    puts $record [format "setup_ss_tns_ps     %.1f" [total_negative_slack -max -corner ss]]
    puts $record [format "hold_ff_wns_ps      %.1f" [worst_slack -min -corner ff]]
    puts $record [format "hold_ff_tns_ps      %.1f" [total_negative_slack -min -corner ff]]
    puts $record [format "cells               %d" $cells]
    puts $record [format "cell_area_um2       %.1f" $area]
    foreach {name value} $figures {
        puts $record [format "%-19s %s" $name $value]
    }
    close $record
}

# ------------------------------------------------------------------------------
# Pins and drivers
# ------------------------------------------------------------------------------

proc center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst setup slack at the outputs of an instance (a large value where none
# is timed)
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins [pin_name $iterm]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A macro input must be driven by a register or a buffer of x2 drive or more
# within macro_driver_distance of the pin. Tied inputs never switch and pass.
proc strong_driver {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
        return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
        return 1
    }
    if {![regexp {^(SDFH|SDFL|BUF)x([0-9]+)} $master -> kind size] || $size < 2} {
        return 0
    }
    expr {[distance [center $iterm] [center $driver]] <= $::macro_driver_distance}
}

# Macro inputs that break the rule above, written to a file
proc weak_macro_inputs {file} {
    set weak {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in $::macro_clock_pins} continue
            if {![strong_driver $iterm]} {
                lappend weak [pin_name $iterm]
            }
        }
    }
    set record [open $file w]
    puts $record "macro inputs without a strong driver close by: [llength $weak]"
    foreach pin $weak {
        puts $record $pin
    }
    close $record
    return [llength $weak]
}

# Cells that touch a placement blockage (the keep-out), hold and repair
# buffers included
proc keepout_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
                [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
                lappend cells [$inst getName]
            }
        }
    }
    return $cells
}

# scan_en is held by case analysis, which hides its loads and slews from
# repair, and lets timing repair shrink its tree. Sign-off still holds those
# pins to the slew limit, so the case comes off for a repair of its own.
proc repair_scan_enable {{margin {}}} {
    unset_case_analysis [get_ports scan_en]
    repair_transitions $margin
    read_constraints $::env(FLOW_SDC)
}

# Transition repair, keeping the given percent of each limit in hand
proc repair_transitions {{margin {}}} {
    if {$margin eq ""} {
        repair_design
    } else {
        repair_design -slew_margin $margin
    }
}

# Pins over their transition limit, scan_en free as sign-off sees it
proc transition_violations {} {
    unset_case_analysis [get_ports scan_en]
    set count [sta::max_slew_violation_count]
    read_constraints $::env(FLOW_SDC)
    return $count
}

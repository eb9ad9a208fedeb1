# ------------------------------------------------------------------------------
# finish.tcl : extraction, final checks and reports
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_route

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement
check_supplies
check_constrained

set weak [weak_macro_inputs $out/macro_inputs.txt]
if {$weak > 0} {
    error "finish: $weak macro inputs lack a strong driver close by, see $out/macro_inputs.txt"
}

set intruders [keepout_cells]
if {[llength $intruders]} {
    error "finish: [llength $intruders] cells lie in the keep-out, such as [lrange $intruders 0 4]"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The timer takes the extracted wires only from a SPEF read back in.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/8_finish.spef
read_spef $out/8_finish.spef

# ------------------------------------------------------------------------------
# Clock insertion repair
# ------------------------------------------------------------------------------

# Latest clock arrival at SS among a clock's registers, macros left out
proc latest_register {clock} {
    set latest 0.0
    set latest_pin ""
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[regexp {^fake(ram|regfile)} $master]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} {
            set latest     $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    return [list $latest $latest_pin]
}

# Buffers and inverters on a register's clock path, leaf first, up to the
# first clock gate, or through the gates up to the port
proc clock_path_cells {pin_name through_gates} {
    set cells {}
    set iterm [[ord::get_db_block] findITerm $pin_name]
    while {$iterm ne "NULL" && $iterm ne ""} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [regexp {^ICG} $master]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        lappend cells $inst
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
    }
    return $cells
}

# A clock whose latest register lies within the margin of its derived
# insertion delay takes the SLVT twin of an LVT buffer on that register's
# path, the leaf's first, or the root's first with reach root. The twins
# share footprint and pins, so no wire changes and the extracted parasitics
# still hold.
set through_gates [expr {$clock_insertion_reach eq "root"}]
set clock_swaps 0
foreach {clock limit} $clock_insertion_limits {
    while {$clock_swaps < $clock_insertion_swaps} {
        lassign [latest_register $clock] latest pin
        if {$latest <= $limit - $clock_insertion_margin} break
        set swapped 0
        set path [clock_path_cells $pin $through_gates]
        if {$through_gates} {
            set path [lreverse $path]
        }
        foreach inst $path {
            set name [[$inst getMaster] getName]
            if {![string match *_L $name]} continue
            set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            puts [format "finish: %s at %.1f ps, %s to %s" $clock $latest [$inst getName] [$twin getName]]
            incr clock_swaps
            set swapped 1
            break
        }
        if {!$swapped} break
    }
    puts [format "finish: %s latest register at %.1f ps against %s ps" $clock [lindex [latest_register $clock] 0] $limit]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Hold buffers are the cells that hold repair added, by their name.
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $out/final_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $out/final_hold.txt
# Limits are reported with scan_en free, as sign-off checks its pins too.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
read_constraints $::env(FLOW_SDC)
report_clock_skew -corner ss > $out/final_skew.txt
report_clock_skew -corner ff >> $out/final_skew.txt

record_stage 8_finish [list hold_buffer_share [format %.4f [expr {$hold_area / $cell_area}]] \
    macro_inputs_weak $weak clock_swaps $clock_swaps]
save_stage 8_finish
write_verilog -remove_cells $filler_cells $out/8_finish.v

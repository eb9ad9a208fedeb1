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
    macro_inputs_weak $weak]
save_stage 8_finish
write_verilog -remove_cells $filler_cells $out/8_finish.v

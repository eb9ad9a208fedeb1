# ------------------------------------------------------------------------------
# eco.tcl : revision B hold and transition ECO
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
load_stage 8_finish 0

# Revision A's parasitics, then the revision B constraints, so that the port
# budgets count from the extracted clock arrivals
foreach corner $corners {
    read_spef -corner $corner [file join $out 8_finish.spef]
}
read_constraints $::env(FLOW_SDC)

if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
    source $::env(ECO_SETTINGS)
}

set block [ord::get_db_block]
set out   $::env(ECO_OUT)
file mkdir $out

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Hold repair margin in ps, over the revision B uncertainty
set eco_hold_margin 5

# Slew repair margin in percent of the 70 ps limit
set eco_slew_margin 5

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc failing_ends {corner delay} {
    llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
}

# Limits are read with scan_en free, as sign-off checks its pins in both
# modes. Hold buffers are the cells named hold<N>.
proc eco_figures {} {
    unset_case_analysis [get_ports scan_en]
    set slew_count [sta::max_slew_violation_count]
    set slew_slack [sta::max_slew_check_slack]
    set cap_count  [sta::max_capacitance_violation_count]
    read_constraints $::env(FLOW_SDC)

    set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
    set cells     0
    set slvt      0
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }

    list hold_ff_failing [failing_ends ff min] \
        hold_ss_wns_ps [format %.1f [worst_slack -min -corner ss]] \
        hold_ss_failing [failing_ends ss min] \
        setup_ss_failing [failing_ends ss max] \
        slew_violations $slew_count \
        slew_worst_slack_ps [format %.2f $slew_slack] \
        capacitance_violations $cap_count \
        hold_buffer_share [format %.4f [expr {$hold_area / $cell_area}]] \
        slvt_share [format %.4f [expr {double($slvt) / $cells}]]
}

# ------------------------------------------------------------------------------
# Revision A as read
# ------------------------------------------------------------------------------

record_stage 9_eco_before [eco_figures]
report_check_types -max_slew -max_capacitance -violators > $out/before_electrical.txt

# Revision A's fillers, then every other cell with its master and place and
# every net with its pin count, so that the ECO's changes can be told apart
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

set start_places [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [$net getITermCount]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# Slew and load against the 70 ps limit, with scan_en free as above
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
read_constraints $::env(FLOW_SDC)

# Hold at both corners with the 10 ps uncertainty. Repair keeps setup, and the
# layout tool's settings keep it from moving other cells or the clock tree.
if {[info commands eco_hold_repair] ne ""} {
    eco_hold_repair $eco_hold_margin
} else {
    repair_timing -hold -hold_margin $eco_hold_margin
}
puts [format "eco: hold at FF %.1f ps, at SS %.1f ps, setup at SS %.1f ps after repair, on estimates" \
    [worst_slack -min -corner ff] [worst_slack -min -corner ss] [worst_slack -max -corner ss]]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells that were added, resized or moved by the repair are placed; every other
# cell is locked where revision A placed it.
set touched {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set place [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $touched] cells to place, [llength $locked] locked"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set added   {}
set resized {}
set moved   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_places $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
set removed {}
dict for {name place} $start_places {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
if {[llength $removed]} {
    error "eco: [llength $removed] cells of revision A were removed, such as [lrange $removed 0 4]"
}

set changes [open $out/changes.txt w]
foreach {kind names} [list added $added resized $resized moved $moved] {
    puts $changes "$kind [llength $names]"
    foreach name $names {
        puts $changes "  $name"
    }
}
close $changes
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Revision A's fillers go back wherever no changed cell now stands, under
# their own names, and new fillers close the remaining gaps.
set taken [dict create]
foreach name [concat $added $resized $moved] {
    set box [[$block findInst $name] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set master [[ord::get_db] findMaster $master]
    set right  [expr {$x + [$master getWidth]}]
    set free   1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ $filler_cells
check_supplies
check_placement
puts "eco: [expr {[llength $fillers] - $restored}] fillers of revision A taken out, $restored kept"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Wires of every net whose pins were added, resized or moved are taken out,
# and the router joins them again among the untouched wires.
set rerouted [dict create]
foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] != [$net getITermCount]} {
        dict set rerouted $name $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $rerouted] nets to route again"

global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set violations 0
if {[file exists $out/route_drc.rpt]} {
    set report [open $out/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement
check_supplies
check_constrained

set weak [weak_macro_inputs $out/macro_inputs.txt]
if {$weak > 0} {
    error "eco: $weak macro inputs lack a strong driver close by, see $out/macro_inputs.txt"
}
set intruders [keepout_cells]
if {[llength $intruders]} {
    error "eco: [llength $intruders] cells lie in the keep-out, such as [lrange $intruders 0 4]"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
    error "eco: $antennas nets break the antenna rules, see $out/antenna.rpt"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 9_eco
write_verilog -remove_cells $filler_cells $out/9_eco.v

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/9_eco.spef
foreach corner $corners {
    read_spef -corner $corner $out/9_eco.spef
}
read_constraints $::env(FLOW_SDC)

record_stage 9_eco [concat [eco_figures] [list cells_added [llength $added] cells_resized [llength $resized] \
    cells_moved [llength $moved] nets_rerouted [dict size $rerouted] router_violations $violations \
    macro_inputs_weak $weak]]

report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $out/final_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $out/final_hold.txt
report_checks -path_delay min -corner ss -group_path_count 20 -format full_clock_expanded >> $out/final_hold.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
read_constraints $::env(FLOW_SDC)

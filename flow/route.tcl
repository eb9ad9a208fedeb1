# ------------------------------------------------------------------------------
# route.tcl : global route, repair, fill and detailed route
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_cts

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow stops the stage here: detailed routing starts only from a clean
# global route.
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_transitions $transition_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_scan_enable $transition_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_placement
check_constrained

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill and decap cells go in before detailed routing, so that the router
# sees their shapes.
filler_placement $filler_cells
check_supplies

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The timer takes the extracted wires only from a SPEF read back in.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/7_route.spef
read_spef $out/7_route.spef

# ------------------------------------------------------------------------------
# Threshold voltage recovery
# ------------------------------------------------------------------------------

# Synthesis and repair take SLVT cells wherever a path is late, and leave
# more of them than the specification's share allows. Cells with the most
# slack go back to their LVT twin, which has the same footprint and pins, so
# no wire changes. A swap stands only if its outputs keep the recovery
# margin, and swapping stops once the share is at the target. The repair
# below then mends what the swaps cost through the input loads they change.
remove_fillers

set threshold_cells {}
set cell_count      0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cell_count
    if {![string match *_SL [$master getName]]} continue
    set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
    if {$twin eq "NULL"} continue
    lappend threshold_cells [list [output_slack $inst] $inst $master $twin]
}

set slvt_cells [llength $threshold_cells]
set slvt_limit [expr {int($vt_share_target * $cell_count)}]
set swaps      0
foreach entry [lsort -real -decreasing -index 0 $threshold_cells] {
    if {$slvt_cells <= $slvt_limit} break
    lassign $entry slack inst master twin
    if {$slack < $vt_recovery_margin} break
    $inst swapMaster $twin
    if {[output_slack $inst] < $vt_recovery_margin} {
        $inst swapMaster $master
        continue
    }
    incr slvt_cells -1
    incr swaps
}
puts [format "route: %d cells back to LVT, SLVT %.1f%% of %d cells, setup at SS %.1f ps" \
    $swaps [expr {100.0 * $slvt_cells / $cell_count}] $cell_count [worst_slack -max -corner ss]]

filler_placement $filler_cells
check_supplies

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Global route estimates differ from extraction by a few ps in both
# directions, so setup and hold are timed again on extracted wires, and the
# endpoints that fail are repaired with an incremental route.
set setup_routed [worst_slack -max -corner ss]
set hold_routed  [worst_slack -min -corner ff]
puts [format "route: setup at SS %.1f ps, hold at FF %.1f ps on extracted wires" $setup_routed $hold_routed]

# A routed repair of the layout tool's own, where its settings give one,
# takes the place of the round below.
if {[info commands routed_repair] ne ""} {
    if {$setup_routed < 0 || $hold_routed < 0} {
        remove_fillers
        routed_repair
        filler_placement $filler_cells
        check_supplies
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $out/7_route.spef
        read_spef $out/7_route.spef
        puts [format "route: setup at SS %.1f ps, hold at FF %.1f ps after repair" \
            [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    }
} elseif {$setup_routed < 0 || $hold_routed < 0} {
    remove_fillers
    global_route -start_incremental
    if {$setup_routed < 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_routed < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    repair_scan_enable
    detailed_placement
    global_route -end_incremental
    filler_placement $filler_cells
    check_supplies
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/7_route.spef
    read_spef $out/7_route.spef
    puts [format "route: setup at SS %.1f ps, hold at FF %.1f ps after repair" \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
}

# ------------------------------------------------------------------------------
# Transition repair on extracted wires
# ------------------------------------------------------------------------------

# Routed wires can take a pin that met its limit on global routes just over
# it. Such pins are repaired with an incremental route.
set transitions_routed [transition_violations]
puts "route: $transitions_routed pins over their transition limit on extracted wires"
if {$transitions_routed > 0} {
    remove_fillers
    global_route -start_incremental
    repair_transitions $transition_margin
    repair_scan_enable $transition_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $filler_cells
    check_supplies
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/7_route.spef
    read_spef $out/7_route.spef
    puts [format "route: %d pins over their transition limit, setup at SS %.1f ps, hold at FF %.1f ps after repair" \
        [transition_violations] [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
}

# The kit's technology LEF has no antenna rules, so this counts what the
# rules would flag and is expected to stay at zero.
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
    error "route: $antennas nets break the antenna rules, see $out/antenna.rpt"
}

set violations 0
if {[file exists $out/route_drc.rpt]} {
    set report [open $out/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}

record_stage 7_route [list router_violations $violations antenna_nets $antennas setup_ss_routed_ps $setup_routed \
    hold_ff_routed_ps $hold_routed transition_pins_routed $transitions_routed]
save_stage 7_route

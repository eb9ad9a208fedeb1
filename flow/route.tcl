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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_scan_enable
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
# Hold on extracted wires
# ------------------------------------------------------------------------------

# Global route estimates read hold a few ps better than extraction, so hold
# is timed again on extracted wires and mended in place where it fails. The
# timer takes the extracted wires only from a SPEF read back in.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/7_route.spef
read_spef $out/7_route.spef
set hold_routed [worst_slack -min -corner ff]
puts [format "route: hold at FF on extracted wires %.1f ps" $hold_routed]

if {$hold_routed < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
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
    puts [format "route: hold at FF after repair %.1f ps" [worst_slack -min -corner ff]]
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

record_stage 7_route [list router_violations $violations antenna_nets $antennas hold_ff_routed_ps $hold_routed]
save_stage 7_route

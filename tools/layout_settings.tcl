# ------------------------------------------------------------------------------
# layout_settings.tcl : laypnr's own optimization settings
# ------------------------------------------------------------------------------

# Sourced by every layout stage once its database is read. The clock is
# missed by more than 10% at placement, where laypnr's repair otherwise
# takes the target as out of reach and stops early (RSZ-9960), and cell area
# has room in the core (RSZ-9933).
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Called by the routing stage on the extracted route, with the fillers out,
# in place of its own single round. repair_routed_timing repairs, routes and
# extracts again in rounds, and takes back a round that loses.
proc routed_repair {} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    repair_routed_timing -setup_margin $::setup_margin -hold_margin 0 \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -route_args [list -output_drc $::out/route_drc.rpt -droute_end_iter $::route_iterations \
                         -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

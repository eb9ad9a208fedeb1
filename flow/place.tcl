# ------------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage 3_pdn
relax_data_transition

set_routing_layers -signal $signal_layers -clock $clock_layers

# Every endpoint must be timed before the placer weighs nets by slack.
check_constrained

global_placement -timing_driven -density $place_density
check_supplies

# Repair on placement estimates, with ideal clocks: slew and load limits
# first, then setup, then legal sites for the cells that repair added
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

save_stage 4_place

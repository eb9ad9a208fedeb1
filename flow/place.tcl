# ------------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# Every endpoint must be timed before the placer weighs nets by slack.
check_constrained

global_placement -timing_driven -density $place_density
check_supplies

save_stage 4_place

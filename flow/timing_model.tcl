# ------------------------------------------------------------------------------
# timing_model.tcl : Liberty view of the routed block, one corner
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own, with only its libraries
# read, since a session with both corners mixes their delays in the model.
# The constraints are read without set_driving_cell, which would otherwise
# add the port driver's delay to every arc of the model.
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(VIEWS_DB)

set views  $::env(VIEWS_OUT)
set corner $::env(FLOW_CORNER)
file mkdir $views

set source [open $::env(FLOW_SDC)]
set text   [read $source]
close $source
set sdc [open $views/model_$corner.sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $sdc
read_constraints $views/model_$corner.sdc
file delete $views/model_$corner.sdc

read_spef $::env(VIEWS_SPEF)
write_timing_model -corner $corner -library_name $::env(FLOW_TOP)_$corner $views/$::env(FLOW_TOP)_$corner.lib

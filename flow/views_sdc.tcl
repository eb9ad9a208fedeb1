# ------------------------------------------------------------------------------
# views_sdc.tcl : constraints of one mode, written by the timer
# ------------------------------------------------------------------------------

# The timer writes the mode's constraints with every object and clock
# reference resolved, so the file reads without the project's scripts.
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(VIEWS_DB)
read_constraints $::env(FLOW_SDC)

set views $::env(VIEWS_OUT)
file mkdir $views
write_sdc -no_timestamp $views/$::env(FLOW_TOP)_$::env(VIEWS_MODE).sdc

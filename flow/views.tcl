# ------------------------------------------------------------------------------
# views.tcl : abstract and netlist for hand-off
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(VIEWS_DB)

set views $::env(VIEWS_OUT)
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP).lef
write_verilog -remove_cells $filler_cells $views/$::env(FLOW_TOP).v

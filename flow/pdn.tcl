# ------------------------------------------------------------------------------
# pdn.tcl : power grid from the rails to the M9 mesh
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage 2_scan 0

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M5 and M6 straps run on over the macros, where M5 meets their M4 supply
# pins. M8 and M9 carry supply only, and M9 holds the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so their cuts are
# spread to a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every cell and macro supply pin must be on its net, and each net's shapes
# must join up to its pins.
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn

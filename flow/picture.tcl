# ------------------------------------------------------------------------------
# picture.tcl : layout picture of a placed DEF
# ------------------------------------------------------------------------------

# Run by openroad, not the layout tool, since only openroad draws.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply mesh would cover them. The resolution is
# in um per pixel, 0.1 for inspection and coarser for the committed copy.
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)

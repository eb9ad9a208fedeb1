# ------------------------------------------------------------------------------
# picture.tcl : layout picture of a placed DEF
# ------------------------------------------------------------------------------

# Run by openroad, not the layout tool, since only openroad draws.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply mesh would cover them.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)

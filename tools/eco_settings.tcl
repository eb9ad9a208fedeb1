# ------------------------------------------------------------------------------
# eco_settings.tcl : laypnr's own settings for the revision B ECO
# ------------------------------------------------------------------------------

# Read by the ECO after the revision B constraints. The ECO may only size
# cells and add buffers, so no step swaps pins, rebuilds logic or copies
# registers.
set_opt_config -keep_logic 1 -copy_registers off

# Hold repair that pads only the ends under the margin and leaves every other
# cell and the clock tree in place. By default laypnr's repair also pads ends
# that meet the margin narrowly (1,863 buffers for 2 failing ends on
# revision A), moves cells along late paths and places a crowded die again.
proc eco_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

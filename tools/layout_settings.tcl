# ------------------------------------------------------------------------------
# layout_settings.tcl : laypnr's own optimization settings
# ------------------------------------------------------------------------------

# Sourced by every layout stage once its database is read. The clock is
# missed by more than 10% at placement, where laypnr's repair otherwise
# takes the target as out of reach and stops early (RSZ-9960), and cell area
# has room in the core (RSZ-9933).
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1

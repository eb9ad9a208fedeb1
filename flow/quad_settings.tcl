# ------------------------------------------------------------------------------
# quad_settings.tcl : layout settings of the four-engine derivative
# ------------------------------------------------------------------------------

# Plain "set name value" lines only, read after settings.tcl. Each replaces
# the value of the three-engine block there.

# Floorplan: outline, from the first synthesis of cabac_quad. The cells
# (18,948.1 um2, flops counted as scan flops) and macros (8,403.5 um2) at 54%
# utilization, plus the 20 x 20 um keep-out, give 51,051 um2 of core; at 1.3:1
# that rounds up to 3,670 sites by 955 rows (198.180 x 257.850 um). The 1.08 um
# margin makes the die 200.340 x 260.010 um (52,090 um2).
set core_sites             3670
set core_rows              955

# Floorplan: clk_recon under the FIFO column at the east edge
set clk_recon_x_fraction   0.95

# Clock tree: far macro clock feeds get a strong buffer and a repeater
set macro_far_feed_buffer  BUFx12f_ASAP7_75t_L

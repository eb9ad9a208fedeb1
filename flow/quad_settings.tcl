# ------------------------------------------------------------------------------
# quad_settings.tcl : layout settings of the four-engine derivative
# ------------------------------------------------------------------------------

# Plain "set name value" lines only, read after settings.tcl. Each replaces
# the value of the three-engine block there.

# Floorplan: outline, the largest grid rectangle of about 1.3:1 whose die
# stays within the 52,700 um2 of the locked limits. The netlist of the
# repaired RTL (20,193 um2 of cells, flops counted as scan flops, and
# 8,403.5 um2 of macros) would need 53,360 um2 of core at 54%, so it starts
# at 55.8% on 3,688 sites by 961 rows (199.152 x 259.470 um). The 1.08 um
# margin makes the die 201.312 x 261.630 um (52,669 um2).
set core_sites             3688
set core_rows              961

# Floorplan: clk_recon under the FIFO column at the east edge
set clk_recon_x_fraction   0.95

# Clock tree: far macro clock feeds get a strong buffer and a repeater
set macro_far_feed_buffer  BUFx12f_ASAP7_75t_L

# Timing repair, margins in ps. On one placement of the three-engine block
# two clock tree stages that differ only in the macro clock feeds left the
# regular-bin loop 22.7 ps apart on global routes, because the setup repair
# after the tree stops short of its margin wherever its start leads it, and
# the gated branches of an engine drift 9.5 ps apart once routed (run
# clocks-3). The margin covers both, and the closing repair takes back what
# the macro input buffers and hold repair cost the loop.
set setup_margin           32
set cts_closing_repair     1

# Placement and the clock tree stage repair data paths against revision A's
# 90 ps. Under the 70 ps of the constraints the repair buffered the
# regular-bin loop and placed it at -53.1 ps, against -9.4 ps under revision
# A's constraints and -4.0 ps with 90 ps alone (run quad-1). The 70 ps limit
# is met by the transition repair on global routes.
set repair_data_transition 90

# Transition repair on global routes keeps 10% of the limit in hand. Routing
# took nine pins that met 70 ps on global routes up to 4.5% over it (run
# quad-2).
set transition_margin      10

# Clock tree: engine 2's context RAMs stand beside the front, where only
# trunk nets are near, and were clocked 117 to 118 ps ahead of their
# registers (run quad-2). A near feed that misses its target by more than
# half the 40 ps lead gives way to a farther one.
set macro_feed_tolerance   20

# Clock tree: leaf clusters may span 60 um, about the height of one engine's
# FIFO column in its band. With the tree builder's own clusters the
# clk_recon tree had one level more (path depth 7 to 8 against 6 to 7), and
# both trees came out over the insertion delays derived in the
# specification (run quad-3).
set clock_cluster_diameter 60

# Clock tree: derived insertion delays of the derivative (specification,
# section 15.5)
set clock_insertion_limits {clk_core 349 clk_recon 241}

# Clock tree: swaps start at the root. On quad-5 the leaf swaps took 12
# swaps for 2.2 ps, because the latest registers spread over many leaves of
# several gated branches, while three trunk buffers took clk_core from
# 363.6 to 345.5 ps and two took clk_recon from 245.9 to 234.9 ps.
set clock_insertion_reach  root

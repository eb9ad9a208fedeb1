# ------------------------------------------------------------------------------
# settings.tcl : layout settings by stage of the flow
# ------------------------------------------------------------------------------

# Plain "set name value" lines only: the floorplan check reads this file too.

# Run
set threads                8

# Cells: LVT only, no xp or x1p sizes, no flop, latch or gate without a scan
# twin; the RVT library is read for the clock gate of the RTL alone
set dont_use               {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Floorplan: outline, fixed at RTL freeze. The synthesized cells (14,448.2 um2,
# flops counted as scan flops) and macros (6,530.8 um2) at 54% utilization,
# plus the 20 x 20 um keep-out, give 39,250 um2 of core; at 1.3:1 that rounds
# up to 3,218 sites by 837 rows (173.772 x 225.990 um). The 1.08 um margin
# makes the die 175.932 x 228.150 um. Later netlists keep this outline.
set utilization            0.54
set core_sites             3218
set core_rows              837
set core_margin            1.08
set site_name              asap7sc7p5t

# Floorplan: keep-out for the process and voltage monitor
set keepout_size           20.0
set keepout_x_fraction     0.30
set keepout_y_fraction     0.19
set keepout_top_layer      M7

# Floorplan: macros
set macro_halo             2.5
set context_channel        12.0
set level_channel          10.0
set front_channel          10.0
set level_gap              12.0
set east_margin            16.0
set front_x                10.0
set engine_pattern         {engine[^0-9]*([0-9]+)}

# Floorplan: pins
set edge_pin_layers        {M4 M6}
set south_pin_layers       {M5 M7}
set clk_core_x_fraction    0.50
set clk_recon_x_fraction   0.85

# Taps
set tap_distance           25.0
set tap_cell               TAPCELL_ASAP7_75t_L

# Power grid
set rail_width             0.018
set m5_width               0.12
set m5_spacing             0.072
set m5_pitch               5.4
set m5_offset              0.3
set macro_m5_pitch         1.08
set m6_width               0.288
set m6_spacing             0.096
set m6_pitch               5.4
set m6_offset              0.513
set m7_width               0.544
set m7_spacing             0.128
set m7_pitch               10.8
set m7_offset              1.0
set mesh_width             1.6
set mesh_spacing           1.6
set mesh_pitch             10.8
set mesh_offset            2.0
set m6_m7_cut_pitch        0.078
set m8_m9_cut_pitch        0.114

# Routing layers
set signal_layers          M2-M7
set clock_layers           M4-M7

# Global placement
set place_density          0.60

# Scan
set core_chains            15
set recon_chains           1
set chain_column_width     8.0
set scan_flop              SDFH
set sync_first_stage       stage1
set sync_second_stage      stage2

# Clock tree, times in ps
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer       M5
set clock_max_skew         25
set clock_trunk_layers     M6-M7
set clock_trunk_spacing    2

# Clock tree: largest span in um of a leaf's register cluster; empty leaves
# it to the tree builder
set clock_cluster_diameter {}

# Clock tree: insertion delay in ps that each clock's registers must meet at
# SS on the extracted route (specification, section 12.6), and the margin
# that the finish stage's repair keeps under it
set clock_insertion_limits {clk_core 318 clk_recon 241}
set clock_insertion_margin 2.0
set clock_insertion_swaps  12

# Clock tree: the repair swaps buffers on the latest register's path from the
# leaf up to its clock gate (gate), or from the root down through the gates
# (root)
set clock_insertion_reach  gate

# Clock tree: macro clock pins, times in ps, distances in um
set macro_clock_pins       {clk wclk rclk}
set macro_level_pins       {fakeregfile_64x64/rclk}
set macro_clock_lead       40
set macro_clock_radius     40.0
set macro_clock_reach      50.0
set macro_clock_buffer     BUFx8_ASAP7_75t_L
set macro_feed_buffer      BUFx4_ASAP7_75t_L
set macro_clock_gate       ICGx5_ASAP7_75t_L
set clock_buffer_delay     20.0
set clock_wire_delay       0.3
set macro_clock_passes     6

# Clock tree: a feed that stands farther than macro_clock_reach from its
# macro gets this buffer and a repeater halfway along its branch; an empty
# name leaves such feeds as they are
set macro_far_feed_buffer  {}
set macro_far_repeater     BUFx8_ASAP7_75t_L

# Clock tree: miss in ps of the best near feed beyond which farther tree nets
# are taken too; empty keeps every feed near its macro where one is near
set macro_feed_tolerance   {}

# Scan output port buffers
set scan_out_buffer        BUFx2_ASAP7_75t_L

# Macro inputs
set macro_driver_buffer    BUFx2_ASAP7_75t_L
set macro_driver_distance  8.0
set macro_driver_gap       0.5

# Timing repair, margins in ps. Routed setup at SS spread by 18.7 ps across
# placements of one netlist, so every repair aims 20 ps above zero, which lets
# a second placement close too. Global route estimates read hold at FF up to
# 8 ps better than extraction, hence the hold margin.
set setup_margin           20
set hold_margin            10

# Transition on data nets (ps) that placement and the clock tree stage
# repair against; empty keeps the constraints' limit. The limit of the
# constraints holds from global routing on.
set repair_data_transition {}

# Percent of the transition limit that the repair on global routes keeps in
# hand; empty keeps none
set transition_margin      {}

# Clock tree stage: 1 repairs setup once more after the macro input buffers
# and hold repair, and hold after it
set cts_closing_repair     0

# Threshold voltage recovery after routing: SLVT share of the cells to stop
# at (the limit is 32%), and setup slack in ps that a swapped cell keeps
set vt_share_target        0.28
set vt_recovery_margin     30.0

# Routing
set congestion_iterations  100
set route_iterations       64

# Finish: fill of all three threshold voltages, since the filler next to a
# cell must match its implant, the late paths are SLVT and the clock gates of
# the RTL are RVT
set filler_cells           {
    DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L  DECAPx2_ASAP7_75t_L  DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L    FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
    FILLER_ASAP7_75t_SL   FILLERxp5_ASAP7_75t_SL
    DECAPx10_ASAP7_75t_R  DECAPx6_ASAP7_75t_R  DECAPx4_ASAP7_75t_R  DECAPx2_ASAP7_75t_R  DECAPx1_ASAP7_75t_R
    FILLER_ASAP7_75t_R    FILLERxp5_ASAP7_75t_R
}

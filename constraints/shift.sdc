# ------------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of cabac_top
# ------------------------------------------------------------------------------

# Units are ps and fF. The flow reads this file once before the clock tree and
# once after it, with ::clock_tree_built set to 1.

set max_crossing_delay 1176

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core  -period 10000 [get_ports clk_core]
create_clock -name clk_recon -period 10000 [get_ports clk_recon]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test control
# ------------------------------------------------------------------------------

# The tester holds scan enable high for the whole shift, so every flop loads
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive by the tester while it shifts, since a reset
# in mid-shift would only clear control registers that the chains load anyway.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_recon_n]

# ------------------------------------------------------------------------------
# Drivers, loads and limits
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 90 [current_design]
set_max_transition 70 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory macros have a typical view only, so they take twice the derate of
# the characterized cells.
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# clk_core: syntax engine links (west edge)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

set syntax_inputs  [get_ports {se_desc_valid* se_desc_data* se_bits_valid* se_bits_data* se_state_ready*}]
set syntax_outputs [get_ports {se_desc_ready* se_bits_ready* se_state_valid* se_state_data*}]

set_input_delay  {*}$core_reference -max 3000 $syntax_inputs
set_input_delay  {*}$core_reference -min 0    $syntax_inputs
set_output_delay {*}$core_reference -max 3000 $syntax_outputs
set_output_delay {*}$core_reference -min 0    $syntax_outputs

# ------------------------------------------------------------------------------
# clk_core: scan enable and the core scan chains (south edge)
# ------------------------------------------------------------------------------

set core_test_inputs  [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_reference -max 3000 $core_test_inputs
set_input_delay  {*}$core_reference -min 0    $core_test_inputs
set_output_delay {*}$core_reference -max 3000 $core_test_outputs
set_output_delay {*}$core_reference -min 0    $core_test_outputs

# ------------------------------------------------------------------------------
# clk_recon: coefficient links (east edge)
# ------------------------------------------------------------------------------

set recon_reference [at_mean_arrival clk_recon]

set coefficient_inputs  [get_ports {iq_coef_ready*}]
set coefficient_outputs [get_ports {iq_coef_valid* iq_coef_data* iq_coef_info*}]

set_input_delay  {*}$recon_reference -max 3000 $coefficient_inputs
set_input_delay  {*}$recon_reference -min 0    $coefficient_inputs
set_output_delay {*}$recon_reference -max 3000 $coefficient_outputs
set_output_delay {*}$recon_reference -min 0    $coefficient_outputs

# ------------------------------------------------------------------------------
# clk_recon: the reconstruction scan chain (south edge)
# ------------------------------------------------------------------------------

set recon_test_inputs  [get_ports {rst_recon_n scan_in[15]}]
set recon_test_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$recon_reference -max 3000 $recon_test_inputs
set_input_delay  {*}$recon_reference -min 0    $recon_test_inputs
set_output_delay {*}$recon_reference -max 3000 $recon_test_outputs
set_output_delay {*}$recon_reference -min 0    $recon_test_outputs

# ------------------------------------------------------------------------------
# Crossings: coefficient FIFOs between clk_core and clk_recon
# ------------------------------------------------------------------------------

# The two tester clocks have no defined phase to each other. No chain crosses
# between them, and the functional crossings below load nothing while scan
# enable is high, so they keep the bounds of functional mode and no hold check.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells *write_gray_sync.stage1*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells *write_gray_sync.stage1*]

# The Gray read pointers load nothing while scan enable is high either, so
# they keep the functional bound and no hold check.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks clk_recon] -to [get_cells *read_gray_sync.stage1*]
set_false_path -hold -from [get_clocks clk_recon] -to [get_cells *read_gray_sync.stage1*]

# The FIFO reset request and answer load nothing while scan enable is high,
# so they keep the functional bound and no hold check.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {*core_request_sync.stage1* *core_answer_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {*core_request_sync.stage1* *core_answer_sync.stage1*}]
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks clk_recon] -to [get_cells {*recon_request_sync.stage1* *recon_answer_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_recon] -to [get_cells {*recon_request_sync.stage1* *recon_answer_sync.stage1*}]

# The FIFO words reach the output registers only through their functional
# data pins, unused while scan enable is high, so they keep the functional
# bound and no hold check.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {*iq_coef_data* *iq_coef_info*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {*iq_coef_data* *iq_coef_info*}]

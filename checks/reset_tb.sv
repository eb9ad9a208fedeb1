// -----------------------------------------------------------------------------
// reset_tb.sv : four-state reset of the block from an unknown start
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef RESET_TOP
`define RESET_TOP cabac_top
`endif

module reset_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  SCAN_CHAINS      = 16;
  localparam real CORE_PERIOD_NS   = 1.1765;
  localparam real RECON_PERIOD_NS  = 1.4286;
  localparam real RECON_START_NS   = 0.3183;
  localparam real RESET_FALL_NS    = 5.1;
  localparam real RESET_WIDTH_NS   = 11.5;
  localparam real RECON_LATER_NS   = 0.47;
  localparam int  CLOSED_FROM_EDGE = 3;
  localparam int  OPEN_FROM_EDGE   = 4;
  localparam int  RUN_CORE_CYCLES  = 200;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  // The engine links are tied off with fills and read through the instance,
  // so the check takes the engine count of whatever RTL or netlist it is given.
  logic                   clk_core    = 1'b0;
  logic                   clk_recon   = 1'b0;
  logic                   rst_core_n  = 1'bx;
  logic                   rst_recon_n = 1'bx;
  logic                   scan_en     = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in     = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  `RESET_TOP dut (
    .clk_core       (clk_core),
    .clk_recon      (clk_recon),
    .rst_core_n     (rst_core_n),
    .rst_recon_n    (rst_recon_n),
    .se_desc_valid  ('0),
    .se_desc_ready  (),
    .se_desc_data   ('0),
    .se_bits_valid  ('0),
    .se_bits_ready  (),
    .se_bits_data   ('0),
    .se_state_valid (),
    .se_state_ready ('1),
    .se_state_data  (),
    .iq_coef_valid  (),
    .iq_coef_ready  ('1),
    .iq_coef_data   (),
    .iq_coef_info   (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  initial begin
    forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    #(RECON_START_NS);
    forever #(RECON_PERIOD_NS / 2) clk_recon = ~clk_recon;
  end

  // The resets start unknown, as at power-up, and fall together. Both are
  // held for the minimum width, and the reconstruction reset is released a
  // little later, off both clocks' edges.
  initial begin
    #(RESET_FALL_NS);
    rst_core_n  = 1'b0;
    rst_recon_n = 1'b0;
    #(RESET_WIDTH_NS);
    rst_core_n  = 1'b1;
    #(RECON_LATER_NS);
    rst_recon_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Edge counts since each reset changed
  // ---------------------------------------------------------------------------

  int core_edges_in_reset   = 0;
  int core_edges_released   = 0;
  int recon_edges_in_reset  = 0;
  int recon_edges_released  = 0;
  bit core_reset_seen       = 1'b0;
  bit recon_reset_seen      = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_reset_seen     <= 1'b1;
      core_edges_in_reset <= core_edges_in_reset + 1;
    end
    else if (core_reset_seen) begin
      core_edges_released <= core_edges_released + 1;
    end
  end

  always @(posedge clk_recon) begin
    if (rst_recon_n === 1'b0) begin
      recon_reset_seen     <= 1'b1;
      recon_edges_in_reset <= recon_edges_in_reset + 1;
    end
    else if (recon_reset_seen) begin
      recon_edges_released <= recon_edges_released + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks at each falling edge
  // ---------------------------------------------------------------------------

  // In reset, from the third edge on, every handshake output of the domain
  // must be 0. From the release on, no control output may be unknown.
  int core_not_closed   = 0;
  int core_unknown      = 0;
  int recon_not_closed  = 0;
  int recon_unknown     = 0;
  int scan_unknown      = 0;
  int core_samples      = 0;
  int recon_samples     = 0;

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0 && core_edges_in_reset >= CLOSED_FROM_EDGE &&
        {dut.se_desc_ready, dut.se_bits_ready, dut.se_state_valid} !== '0) begin
      core_not_closed++;
    end
    if (rst_core_n === 1'b1 && core_reset_seen) begin
      core_samples++;
      if ($isunknown({dut.se_desc_ready, dut.se_bits_ready, dut.se_state_valid})) begin
        core_unknown++;
      end
      if ($isunknown(scan_out)) begin
        scan_unknown++;
      end
    end
  end

  always @(negedge clk_recon) begin
    if (rst_recon_n === 1'b0 && recon_edges_in_reset >= CLOSED_FROM_EDGE && dut.iq_coef_valid !== '0) begin
      recon_not_closed++;
    end
    if (rst_recon_n === 1'b1 && recon_reset_seen) begin
      recon_samples++;
      if ($isunknown(dut.iq_coef_valid)) begin
        recon_unknown++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  initial begin
    #(RESET_FALL_NS + RESET_WIDTH_NS + RUN_CORE_CYCLES * CORE_PERIOD_NS);
    $display("RESET core  edges_in_reset %0d not_closed %0d samples %0d unknown %0d",
             core_edges_in_reset, core_not_closed, core_samples, core_unknown);
    $display("RESET recon edges_in_reset %0d not_closed %0d samples %0d unknown %0d",
             recon_edges_in_reset, recon_not_closed, recon_samples, recon_unknown);
    $display("RESET scan  samples %0d unknown %0d last %b", core_samples, scan_unknown, scan_out);
    $display("RESET final engines %0d se_desc_ready %b se_bits_ready %b se_state_valid %b iq_coef_valid %b",
             $bits(dut.se_desc_ready), dut.se_desc_ready, dut.se_bits_ready, dut.se_state_valid, dut.iq_coef_valid);
    if (core_edges_in_reset < CLOSED_FROM_EDGE || recon_edges_in_reset < CLOSED_FROM_EDGE ||
        core_edges_released < OPEN_FROM_EDGE || recon_edges_released < OPEN_FROM_EDGE) begin
      $display("RESET FAIL too few edges to judge");
    end
    else if (core_not_closed || recon_not_closed || core_unknown || recon_unknown || scan_unknown) begin
      $display("RESET FAIL");
    end
    else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule

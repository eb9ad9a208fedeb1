// -----------------------------------------------------------------------------
// reset_request.sv : proof of the FIFO's reset requests
// -----------------------------------------------------------------------------

// One coefficient FIFO with the reset synchronizers of cabac_top, both clocks
// free within the interface specification's clock range and the reset inputs
// free within its minimum width. Every other input is free in every step.
module reset_request_proof (
  input  logic        step,
  input  logic        core_tick,
  input  logic        recon_tick,
  input  logic        rst_core_n,
  input  logic        rst_recon_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic [9:0]  wr_info,
  input  logic        iq_coef_ready
);

`ifdef SHORT_RESET
  localparam int RESET_EDGES = `SHORT_RESET;
`else
  localparam int RESET_EDGES = 8;
`endif

`ifdef SHORT_RECON_RESET
  localparam int RECON_RESET_EDGES = `SHORT_RECON_RESET;
`else
  localparam int RECON_RESET_EDGES = RESET_EDGES;
`endif

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // A clock is high in the steps of its rising edges only. Both may rise in
  // one step.
  logic clk_core;
  logic clk_recon;

  assign clk_core  = core_tick;
  assign clk_recon = recon_tick;

  // clk_recon periods from one to just under two clk_core periods: one or two
  // clk_core edges after each clk_recon edge up to the next, and at most one
  // clk_recon edge between two clk_core edges
  logic       started = 1'b0;
  logic [1:0] core_edges = 2'd0;
  logic [1:0] recon_edges = 2'd0;
  logic       core_before = 1'b0;
  logic       recon_before = 1'b0;

  always @(posedge step) begin
    started      <= 1'b1;
    core_before  <= core_tick;
    recon_before <= recon_tick;
    core_edges   <= recon_tick ? 2'd0 : core_edges + {1'b0, core_tick};
    recon_edges  <= core_tick ? 2'd0 : recon_edges + {1'b0, recon_tick};
  end

  always @* begin
    assume (!(core_tick && core_before));
    assume (!(recon_tick && recon_before));
    assume (core_edges + {1'b0, core_tick} <= 2'd2);
    assume (recon_edges + {1'b0, recon_tick} <= 2'd1);
    if (recon_tick && started) begin
      assume (core_edges + {1'b0, core_tick} >= 2'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets are low from the first step. Each low pulse spans at least
  // RESET_EDGES rising edges of clk_recon, RECON_RESET_EDGES for rst_recon_n.
  logic [3:0] core_low_edges = 4'd0;
  logic [3:0] recon_low_edges = 4'd0;
  logic       core_n_before = 1'b0;
  logic       recon_n_before = 1'b0;

  always @(posedge step) begin
    core_n_before   <= rst_core_n;
    recon_n_before  <= rst_recon_n;
    core_low_edges  <= rst_core_n ? 4'd0 : core_low_edges + {3'd0, recon_tick && core_low_edges != 4'd15};
    recon_low_edges <= rst_recon_n ? 4'd0 : recon_low_edges + {3'd0, recon_tick && recon_low_edges != 4'd15};
  end

  always @* begin
    if (!started) begin
      assume (!rst_core_n && !rst_recon_n);
    end
    if (rst_core_n && !core_n_before) begin
      assume (core_low_edges >= 4'(RESET_EDGES));
    end
    if (rst_recon_n && !recon_n_before) begin
      assume (recon_low_edges >= 4'(RECON_RESET_EDGES));
    end
  end

  // Synchronizers and reset flops as in cabac_top
  logic core_released;
  logic recon_released;
  logic rst_core_port;
  logic rst_recon_port;
  logic rst_core;
  logic rst_recon;

  cabac_sync core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_released)
  );

  cabac_sync recon_reset_sync (
    .clk (clk_recon),
    .d   (rst_recon_n),
    .q   (recon_released)
  );

  assign rst_core_port  = ~core_released;
  assign rst_recon_port = ~recon_released;

  always_ff @(posedge clk_core) begin
    rst_core <= rst_core_port;
  end

  always_ff @(posedge clk_recon) begin
    rst_recon <= rst_recon_port;
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic wr_ready;
  logic fifo_in_reset;

  cabac_coef_out fifo (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .rst_core_port  (rst_core_port),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_info        (wr_info),
    .fifo_in_reset  (fifo_in_reset),
    .clk_recon      (clk_recon),
    .rst_recon      (rst_recon),
    .rst_recon_port (rst_recon_port),
    .iq_coef_valid  (),
    .iq_coef_ready  (iq_coef_ready),
    .iq_coef_data   (),
    .iq_coef_info   (),
    .scan_en        (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------

  // Outside the core reset the request is still up only while the handshake
  // can close it at the next clk_core edge. The request then falls at the
  // first edge after the reset, as it would if it followed the reset alone.
  // Registers start from any value, so the property holds once the first
  // core reset has passed the synchronizer, three clk_core edges into it.
  logic       core_reset;
  logic       close_ready;
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen;

  assign core_reset  = fifo.core_reset;
  assign close_ready = fifo.recon_answer_synced && fifo.read_cleared && fifo.write_gray == 4'd0;
  assign reset_seen  = reset_edges == 2'd3;

  always @(posedge step) begin
    if (!reset_seen) begin
      reset_edges <= rst_core_n ? 2'd0 : reset_edges + {1'b0, core_tick};
    end
  end

`ifndef RECON_ONLY
  always @* begin
    if (reset_seen && !core_reset && fifo.core_request) begin
      assert (close_ready);
    end
  end
`endif

  // The reconstruction side in the same way. Outside its reset the request
  // is still up only while the answer and the cleared write pointer have
  // come back, so the request falls at the first edge after the reset at
  // which the read pointer is 0, with or without that term.
  logic       recon_reset;
  logic       answer_back;
  logic [1:0] recon_edges_seen = 2'd0;
  logic       recon_seen;

  assign recon_reset = fifo.recon_reset;
  assign answer_back = fifo.core_answer_synced && fifo.write_cleared;
  assign recon_seen  = recon_edges_seen == 2'd3;

  always @(posedge step) begin
    if (!recon_seen) begin
      recon_edges_seen <= rst_recon_n ? 2'd0 : recon_edges_seen + {1'b0, recon_tick};
    end
  end

  always @* begin
    if (recon_seen && !recon_reset && fifo.recon_request) begin
      assert (answer_back);
    end
  end

  // Non-vacuity: a core reset ends with the request up, after the FIFO held
  // words
  logic words_held = 1'b0;

  always @(posedge step) begin
    if (fifo.write_gray != 4'd0 && fifo.read_gray != 4'd0) begin
      words_held <= 1'b1;
    end
  end

  always @* begin
    cover (reset_seen && words_held && !core_reset && fifo.core_request);
    cover (recon_seen && words_held && !recon_reset && fifo.recon_request);
  end

endmodule

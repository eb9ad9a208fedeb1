// -----------------------------------------------------------------------------
// cabac_coef_out.sv : coefficient FIFO to the reconstruction clock
// -----------------------------------------------------------------------------

module cabac_coef_out (
  // Core side
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_core_port,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic [9:0]  wr_info,
  output logic        fifo_in_reset,

  // Reconstruction side
  input  logic        clk_recon,
  input  logic        rst_recon,
  input  logic        rst_recon_port,
  output logic        iq_coef_valid,
  input  logic        iq_coef_ready,
  output logic [63:0] iq_coef_data,
  output logic [9:0]  iq_coef_info,

  // Test
  input  logic        scan_en
);

  // Reset handshake
  // A side in reset raises its request and freezes its pointer. The other
  // side freezes, clears its own pointer and answers. The requester clears
  // its pointer and drops the request only once the answer is back, so
  // neither side ever sees the other's pointer jump while it is running.
  // Both sides stay frozen until the answer has fallen again.

  logic [73:0] entry [8];

  logic [3:0]  write_count;
  logic [3:0]  write_gray;
  logic [3:0]  read_count;
  logic [3:0]  read_gray;

  logic [3:0]  read_gray_synced;
  logic [3:0]  write_gray_synced;

  logic        core_request;
  logic        core_answer;
  logic        recon_request;
  logic        recon_answer;

  logic        core_request_synced;
  logic        core_answer_synced;
  logic        recon_request_synced;
  logic        recon_answer_synced;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  cabac_sync #(.WIDTH(4)) read_gray_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  cabac_sync recon_request_sync (
    .clk (clk_core),
    .d   (recon_request),
    .q   (recon_request_synced)
  );

  cabac_sync recon_answer_sync (
    .clk (clk_core),
    .d   (recon_answer),
    .q   (recon_answer_synced)
  );

  cabac_sync #(.WIDTH(4)) write_gray_sync (
    .clk (clk_recon),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  cabac_sync core_request_sync (
    .clk (clk_recon),
    .d   (core_request),
    .q   (core_request_synced)
  );

  cabac_sync core_answer_sync (
    .clk (clk_recon),
    .d   (core_answer),
    .q   (core_answer_synced)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic       core_reset;
  logic       core_hold;
  logic       core_clear;
  logic       push;
  logic [3:0] write_count_next;
  logic [3:0] write_gray_next;

  assign core_reset = rst_core | rst_core_port;
  assign core_hold  = core_reset | core_request | recon_answer_synced | recon_request_synced | core_answer;
  assign core_clear = (core_request & recon_answer_synced) | recon_request_synced;
  assign push       = wr_valid & wr_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_request <= 1'b1;
      core_answer  <= 1'b0;
    end
    else begin
      core_request <= core_request & ~recon_answer_synced;
      core_answer  <= recon_request_synced;
    end
  end

  always_comb begin
    write_count_next = write_count + {3'd0, push};
    if (core_clear) begin
      write_count_next = 4'd0;
    end
  end

  assign write_gray_next = write_count_next ^ (write_count_next >> 1);

  always_ff @(posedge clk_core) begin
    write_count   <= write_count_next;
    write_gray    <= write_gray_next;
    wr_ready      <= ~core_hold & (write_gray_next != {~read_gray_synced[3:2], read_gray_synced[1:0]});
    fifo_in_reset <= core_hold;
  end

  // Entries
  // Each entry has its own clock gate, opened by the write to it, in place
  // of a load enable on all of its 74 flops.
  for (genvar k = 0; k < 8; k++) begin : entries
    logic entry_clock;

    cabac_clock_gate write_gate (
      .clk     (clk_core),
      .en      (push & (write_count[2:0] == 3'(k))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry[k] <= {wr_info, wr_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Reconstruction side
  // ---------------------------------------------------------------------------

  logic       recon_reset;
  logic       recon_hold;
  logic       recon_clear;
  logic       pop;
  logic [3:0] read_count_next;

  assign recon_reset = rst_recon | rst_recon_port;
  assign recon_hold  = recon_reset | recon_request | core_answer_synced | core_request_synced | recon_answer;
  assign recon_clear = (recon_request & core_answer_synced) | core_request_synced;
  assign pop         = (read_gray != write_gray_synced) & (~iq_coef_valid | iq_coef_ready) & ~recon_hold;

  always_ff @(posedge clk_recon) begin
    if (recon_reset) begin
      recon_request <= 1'b1;
      recon_answer  <= 1'b0;
    end
    else begin
      recon_request <= recon_request & ~core_answer_synced;
      recon_answer  <= core_request_synced;
    end
  end

  always_comb begin
    read_count_next = read_count + {3'd0, pop};
    if (recon_clear) begin
      read_count_next = 4'd0;
    end
  end

  always_ff @(posedge clk_recon) begin
    read_count <= read_count_next;
    read_gray  <= read_count_next ^ (read_count_next >> 1);
  end

  // Output register
  always_ff @(posedge clk_recon) begin
    if (recon_hold) begin
      iq_coef_valid <= 1'b0;
    end
    else begin
      iq_coef_valid <= pop | (iq_coef_valid & ~iq_coef_ready);
    end
  end

  logic output_clock;

  cabac_clock_gate output_gate (
    .clk     (clk_recon),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {iq_coef_info, iq_coef_data} <= entry[read_count[2:0]];
  end

endmodule

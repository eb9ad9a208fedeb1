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

  logic [7:0][73:0] entry;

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

  // The request and the answer each fall only once the other side's pointer,
  // as synchronized here, reads 0. The pointers and the handshake levels cross
  // through separate synchronizers, so this keeps a stale pointer from being
  // taken as the cleared one.
  logic       core_reset;
  logic       core_hold;
  logic       core_clear;
  logic       write_room;
  logic       push;
  logic       read_cleared;
  logic [3:0] write_count_next;
  logic [3:0] write_gray_next;

  assign core_reset   = rst_core | rst_core_port;
  assign core_hold    = core_reset | core_request | core_answer | recon_request_synced | recon_answer_synced;
  assign core_clear   = recon_request_synced | (core_request & recon_answer_synced);
  assign read_cleared = (read_gray_synced == 4'd0);

  // The registered room flag is still high in the first cycle of a hold, so
  // wr_ready is cut by the hold itself. A word offered then stays with the
  // writer, and a reset never moves the write pointer.
  assign wr_ready = write_room & ~core_hold;
  assign push     = wr_valid & wr_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_request <= 1'b1;
    end
    else if (recon_answer_synced && read_cleared && write_gray == 4'd0) begin
      core_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    core_answer <= recon_request_synced | (core_answer & ~read_cleared);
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
    write_room    <= ~core_hold & (write_gray_next != {~read_gray_synced[3:2], read_gray_synced[1:0]});
    fifo_in_reset <= core_hold;
  end

  // Entries
  // Each entry has its own clock gate, opened by the write to it, in place
  // of a load enable on all of its 74 flops.
  for (genvar k = 0; k < 8; k++) begin : entries
    logic        entry_clock;
    logic [73:0] stored;

    cabac_clock_gate write_gate (
      .clk     (clk_core),
      .en      (push & (write_count[2:0] == 3'(k))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {wr_info, wr_data};
    end

    assign entry[k] = stored;
  end

  // ---------------------------------------------------------------------------
  // Reconstruction side
  // ---------------------------------------------------------------------------

  logic       recon_reset;
  logic       recon_hold;
  logic       recon_clear;
  logic       pop;
  logic       write_cleared;
  logic [3:0] read_count_next;

  assign recon_reset   = rst_recon | rst_recon_port;
  assign recon_hold    = recon_reset | recon_request | recon_answer | core_request_synced | core_answer_synced;
  assign recon_clear   = core_request_synced | (recon_request & core_answer_synced);
  assign write_cleared = (write_gray_synced == 4'd0);
  assign pop           = (read_gray != write_gray_synced) & (~iq_coef_valid | iq_coef_ready) & ~recon_hold;

  always_ff @(posedge clk_recon) begin
    if (recon_reset) begin
      recon_request <= 1'b1;
    end
    else if (core_answer_synced && write_cleared && read_gray == 4'd0) begin
      recon_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_recon) begin
    recon_answer <= core_request_synced | (recon_answer & ~write_cleared);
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

  // ---------------------------------------------------------------------------
  // Pointer checks
  // ---------------------------------------------------------------------------

  // A synchronized pointer may only step forward while its reader runs: by
  // one on clk_core, and by up to two on the slower clk_recon. Any other
  // change must find the reader stopped in this cycle and the one before,
  // and a reader must resume with both pointers equal.
  function automatic logic [3:0] gray_steps(logic [3:0] gray_now, logic [3:0] gray_before);
    logic [3:0] count_now;
    logic [3:0] count_before;
    count_now    = gray_now ^ (gray_now >> 1) ^ (gray_now >> 2) ^ (gray_now >> 3);
    count_before = gray_before ^ (gray_before >> 1) ^ (gray_before >> 2) ^ (gray_before >> 3);
    return count_now - count_before;
  endfunction

  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      assert (gray_steps(read_gray_synced, $past(read_gray_synced)) <= 4'd1 || (core_hold && $past(core_hold)))
        else $error("cabac_coef_out: read pointer moved from %h to %h while the write side ran",
                    $past(read_gray_synced), read_gray_synced);
      assert (core_hold || !$past(core_hold) || write_gray == read_gray_synced)
        else $error("cabac_coef_out: write side resumed with write pointer %h and read pointer %h",
                    write_gray, read_gray_synced);
    end
  end

  always_ff @(posedge clk_recon) begin
    if (!recon_reset) begin
      assert (gray_steps(write_gray_synced, $past(write_gray_synced)) <= 4'd2 || (recon_hold && $past(recon_hold)))
        else $error("cabac_coef_out: write pointer moved from %h to %h while the read side ran",
                    $past(write_gray_synced), write_gray_synced);
      assert (recon_hold || !$past(recon_hold) || read_gray == write_gray_synced)
        else $error("cabac_coef_out: read side resumed with read pointer %h and write pointer %h",
                    read_gray, write_gray_synced);
    end
  end

endmodule

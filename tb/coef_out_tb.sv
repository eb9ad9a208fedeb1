// -----------------------------------------------------------------------------
// coef_out_tb.sv : coefficient FIFO resets against its write handshake
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module coef_out_tb;

  import cabac_tb_pkg::xorshift;

  localparam real RECON_START_NS = 0.3183;
  localparam int  WORDS          = 4000;
  localparam int  RESET_CYCLES   = 8;
  localparam int  QUIET_CYCLES   = 200;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk_core    = 1'b0;
  logic        clk_recon   = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_recon_n = 1'b0;
  logic [1:0]  core_sync   = 2'b00;
  logic [1:0]  recon_sync  = 2'b00;
  logic        rst_core    = 1'b1;
  logic        rst_recon   = 1'b1;
  logic        wr_valid    = 1'b0;
  wire         wr_ready;
  logic [63:0] wr_data     = '0;
  logic [9:0]  wr_info     = '0;
  wire         fifo_in_reset;
  wire         iq_coef_valid;
  logic        iq_coef_ready = 1'b0;
  wire  [63:0] iq_coef_data;
  wire  [9:0]  iq_coef_info;

  wire rst_core_port  = ~core_sync[1];
  wire rst_recon_port = ~recon_sync[1];

  cabac_coef_out dut (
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
    .iq_coef_valid  (iq_coef_valid),
    .iq_coef_ready  (iq_coef_ready),
    .iq_coef_data   (iq_coef_data),
    .iq_coef_info   (iq_coef_info),
    .scan_en        (1'b0)
  );

  // Reset pipeline of cabac_top: two synchronizer flops, then one more
  always @(posedge clk_core) begin
    core_sync <= {core_sync[0], rst_core_n};
    rst_core  <= rst_core_port;
  end

  always @(posedge clk_recon) begin
    recon_sync <= {recon_sync[0], rst_recon_n};
    rst_recon  <= rst_recon_port;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real core_period_ns  = 1.1765;
  real recon_period_ns = 1.4286;

  initial begin : core_clock
    longint half;
    half = 0;
    forever begin
      half++;
      #(half * core_period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : recon_clock
    longint half;
    half = 0;
    #(RECON_START_NS);
    forever begin
      half++;
      #(RECON_START_NS + half * recon_period_ns / 2.0 - $realtime);
      clk_recon = ~clk_recon;
    end
  end

  // ---------------------------------------------------------------------------
  // Writer and reader
  // ---------------------------------------------------------------------------

  // The writer counts a word as written at every edge with wr_valid and
  // wr_ready, as the level buffer does, and offers the next one after it.
  // Both sides sample between edges and drive just after an edge.
  int          errors      = 0;
  int          next_tag    = 1;
  int          offer_gap   = 0;
  int          expect_tag  = 0;
  int          resumed_tag = 0;
  int          held_words  = 0;
  int          taken_words = 0;
  int          read_words  = 0;
  logic [63:0] write_random;
  logic [63:0] read_random;
  bit          write_taken = 1'b0;
  bit          hold_before = 1'b0;
  bit          core_reset_before = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: %0d error(s)", errors);
      $finish;
    end
  endtask

  always @(negedge clk_core) begin
    // A word taken at the edge at which the hold shows was offered in the
    // first cycle of the hold, in which the FIFO stores nothing.
    if (write_taken && fifo_in_reset && !hold_before) begin
      held_words++;
      fail($sformatf("word %0d taken at the clk_core edge at which the FIFO entered its reset hold", next_tag - 1));
    end
    if (hold_before && !fifo_in_reset)
      resumed_tag = next_tag;

    // Core reset against the hold
    // The checks above follow fifo_in_reset, so a hold that starts late would
    // pass them. Judge the write side by the reset itself as well.
    if ((rst_core_port || rst_core) && wr_ready)
      fail("wr_ready is 1 in a clk_core cycle of the core reset");
    if (core_reset_before && !fifo_in_reset)
      fail("fifo_in_reset is 0 in the clk_core cycle after a core reset cycle");
    core_reset_before = rst_core_port || rst_core;

    hold_before = fifo_in_reset;
    write_taken = wr_valid && wr_ready;
    if (write_taken) begin
      taken_words++;
      next_tag++;
    end
  end

  always @(posedge clk_core) begin
    #0.2;
    if (write_taken) begin
      wr_valid = 1'b0;
      write_random = xorshift(write_random);
      offer_gap = write_random[1:0] == 2'd0 ? int'(write_random[5:2]) : 0;
    end
    if (!wr_valid && next_tag <= WORDS) begin
      if (offer_gap > 0) begin
        offer_gap--;
      end else begin
        wr_valid = 1'b1;
        wr_data  = {32'h0, 32'(next_tag)};
      end
    end
  end

  // Words come out in order and once. After a hold the first word out is
  // the first one written after it.
  always @(negedge clk_recon) begin
    if (iq_coef_valid && iq_coef_ready) begin
      int tag;
      tag = int'(iq_coef_data[31:0]);
      read_words++;
      if (tag <= expect_tag)
        fail($sformatf("word %0d read after word %0d", tag, expect_tag));
      else if (tag != expect_tag + 1 && tag != resumed_tag)
        fail($sformatf("word %0d read after word %0d, with no reset between", tag, expect_tag));
      expect_tag = tag;
    end
  end

  always @(posedge clk_recon) begin
    #0.2;
    read_random   = xorshift(read_random);
    iq_coef_ready = read_random[2:0] != 3'd0;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin : sequence_run
    int seed;
    int pulses;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("recon_period_ns=%f", recon_period_ns))
      recon_period_ns = 1.4286;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.1765;
    if (!$value$plusargs("pulses=%d", pulses))
      pulses = 20;
    write_random = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    read_random  = xorshift(~write_random);

    #(20 * recon_period_ns);
    rst_core_n  = 1'b1;
    rst_recon_n = 1'b1;

    // Each reset alone, in mid-traffic, at a random phase of both clocks
    for (int p = 0; p < pulses; p++) begin
      write_random = xorshift(write_random);
      #(40.0 + real'(write_random[12:0]) / 100.0);
      if (p % 2 == 0)
        rst_core_n = 1'b0;
      else
        rst_recon_n = 1'b0;
      #(RESET_CYCLES * recon_period_ns + real'(write_random[20:16]) / 10.0);
      rst_core_n  = 1'b1;
      rst_recon_n = 1'b1;
    end

    while (next_tag <= WORDS)
      @(posedge clk_core);
    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (expect_tag != WORDS)
      fail($sformatf("the last word read is %0d, not %0d", expect_tag, WORDS));
    $display("run: clk_recon %0.4f ns, %0d reset pulses, %0d words written, %0d read, %0d taken in a first hold cycle",
             recon_period_ns, pulses, taken_words, read_words, held_words);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d error(s)", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

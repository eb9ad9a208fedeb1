// -----------------------------------------------------------------------------
// reset_rows.sv : proof of the quiet cycles after a core reset
// -----------------------------------------------------------------------------

// One link, its residual sequencer, level assembly and level buffer behind
// the engine's clock gates, and the whole front. The logic reset follows the
// port reset by one cycle, as in cabac_top. In the first QUIET cycles after
// each core reset, level assembly gets no work and writes no row, the
// buffers hold no finished block, and decoding and row writes point at
// buffer 0.
module reset_rows_proof #(
  parameter int QUIET = 6
) (
  input  logic                  step,
  input  logic                  rst_port,
  input  logic                  se_desc_valid,
  input  logic [63:0]           se_desc_data,
  input  logic                  se_bits_valid,
  input  logic [63:0]           se_bits_data,
  input  logic                  se_state_ready,
  input  logic                  bits_pop,
  input  logic                  decode_other,
  input  logic [1:0]            other_valid,
  input  logic [1:0][63:0]      other_data,
  input  logic [2:0][63:0]      ctx_rdata,
  input  logic                  stall,
  input  logic [1:0]            bypass_bins,
  input  logic [15:0][3:0]      file_level,
  input  logic [15:0]           file_sign,
  input  logic [15:0]           file_qs_high,
  input  logic                  wr_ready,
  input  logic                  fifo_in_reset
);

  import cabac_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always @(posedge step) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    rst <= rst_port;
  end

  // ---------------------------------------------------------------------------
  // Link 0 and its sequencer
  // ---------------------------------------------------------------------------

  logic             pkt_valid;
  logic [63:0]      pkt_data;
  logic             block_start;
  logic             tb_done;
  logic [31:0]      tb_state;
  logic             lvl_free;
  logic [2:0]       front_done;
  logic [2:0][2:0]  front_err;

  assign block_start = pkt_valid & (pkt_data[63:60] == 4'd0);

  cabac_link link (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .se_desc_valid  (se_desc_valid),
    .se_desc_ready  (),
    .se_desc_data   (se_desc_data),
    .se_bits_valid  (se_bits_valid),
    .se_bits_ready  (),
    .se_bits_data   (se_bits_data),
    .se_state_valid (),
    .se_state_ready (se_state_ready),
    .se_state_data  (),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .bits_valid     (),
    .bits_word      (),
    .bits_pop       (bits_pop),
    .bits_flush     (1'b0),
    .lvl_free       (lvl_free),
    .tb_done        (tb_done),
    .tb_state       (tb_state),
    .cfg_done       (front_done[0]),
    .cfg_err        (front_err[0])
  );

  logic                 seq_busy;
  logic                 clk_decode;
  block_t               block;
  step_t                cur;
  logic                 group_enter;
  logic                 group_first;
  logic [2:0]           group_x;
  logic [2:0]           group_y;
  logic                 map_set;
  logic                 zero_group;
  logic [2:0]           zero_x;
  logic [2:0]           zero_y;
  logic                 stretch;
  logic                 stretch_bypass;
  logic                 stretch_bypass_two;
  logic                 stretch_done;
  logic                 level_error;

  // The context memory terms of the gate are replaced by a free one
  cabac_clock_gate decode_gate (
    .clk     (clk),
    .en      (rst | seq_busy | block_start | decode_other),
    .test_en (1'b0),
    .gclk    (clk_decode)
  );

  // Inputs from the arithmetic decoder and context selection are free
  cabac_resid_seq seq (
    .clk                (clk_decode),
    .rst                (rst),
    .block_start        (block_start),
    .descriptor         (pkt_data),
    .stall              (stall),
    .bypass_bins        (bypass_bins),
    .block              (block),
    .cur                (cur),
    .group_enter        (group_enter),
    .group_first        (group_first),
    .group_x            (group_x),
    .group_y            (group_y),
    .group_coded        (map_set),
    .zero_group         (zero_group),
    .zero_x             (zero_x),
    .zero_y             (zero_y),
    .stretch            (stretch),
    .stretch_bypass     (stretch_bypass),
    .stretch_bypass_two (stretch_bypass_two),
    .stretch_done       (stretch_done),
    .level_error        (level_error),
    .tb_done            (tb_done),
    .tb_state           (tb_state),
    .busy               (seq_busy)
  );

  // ---------------------------------------------------------------------------
  // Level assembly and level buffer, with the engine's clock gates
  // ---------------------------------------------------------------------------

  logic                 clk_assembly;
  logic                 clk_buffer;
  logic                 clk_drain;
  logic                 assembly_enable;
  logic                 buffer_enable;
  logic                 buffer_idle;
  logic                 drain_idle;
  edges_t               edges_cur;
  logic                 edges_cur_valid;
  logic [3:0][3:0][5:0] held_clip;
  logic [3:0][3:0]      held_nonzero;
  logic [3:0][3:0]      held_negative;
  logic                 row_write;
  logic [7:0]           row_address;
  logic [63:0]          row_data;
  logic                 write_pending;
  logic                 rows_mapping;

  assign assembly_enable = rst | stretch | write_pending | zero_group | level_error;
  assign buffer_enable   = rst | seq_busy | block_start | write_pending | ~buffer_idle;

  cabac_clock_gate assembly_gate (
    .clk     (clk),
    .en      (assembly_enable),
    .test_en (1'b0),
    .gclk    (clk_assembly)
  );

  cabac_clock_gate buffer_gate (
    .clk     (clk),
    .en      (buffer_enable),
    .test_en (1'b0),
    .gclk    (clk_buffer)
  );

  cabac_clock_gate drain_gate (
    .clk     (clk),
    .en      (rst | block_start | tb_done | ~drain_idle),
    .test_en (1'b0),
    .gclk    (clk_drain)
  );

  cabac_level_asm assembly (
    .clk                (clk_assembly),
    .rst                (rst),
    .block              (block),
    .stretch            (stretch),
    .abort              (level_error),
    .cur                (cur),
    .close_group        (zero_group),
    .close_x            (zero_x),
    .close_y            (zero_y),
    .stretch_bypass     (stretch_bypass),
    .stretch_bypass_two (stretch_bypass_two),
    .stretch_done       (stretch_done),
    .level_error        (level_error),
    .stall              (stall),
    .bypass_bins        (bypass_bins),
    .file_level         (file_level),
    .file_sign          (file_sign),
    .file_qs_high       (file_qs_high),
    .edges              (edges_cur),
    .edges_valid        (edges_cur_valid),
    .held_clip          (held_clip),
    .held_nonzero       (held_nonzero),
    .held_negative      (held_negative),
    .row_write          (row_write),
    .row_address        (row_address),
    .row_data           (row_data),
    .write_pending      (write_pending),
    .rows_mapping       (rows_mapping)
  );

  cabac_level_buf buffer (
    .clk                (clk_buffer),
    .clk_drain          (clk_drain),
    .rst                (rst),
    .block              (block),
    .block_start        (block_start),
    .tb_done            (tb_done),
    .tb_error           (tb_state[26]),
    .group_enter        (group_enter),
    .group_first        (group_first),
    .group_x            (group_x),
    .group_y            (group_y),
    .map_set            (map_set),
    .map_x              (group_x),
    .map_y              (group_y),
    .held_clip          (held_clip),
    .held_nonzero       (held_nonzero),
    .held_negative      (held_negative),
    .row_write          (row_write),
    .row_address        (row_address),
    .row_data           (row_data),
    .write_pending      (write_pending),
    .rows_mapping       (rows_mapping),
    .edges_cur          (edges_cur),
    .edges_cur_sign     (),
    .edges_cur_valid    (edges_cur_valid),
    .edges_cur_side_ok  (),
    .edges_next         (),
    .edges_next_sign    (),
    .edges_next_valid   (),
    .edges_next_side_ok (),
    .next_right_is_cur  (),
    .next_below_is_cur  (),
    .next_x             (),
    .next_y             (),
    .sbf_inc_cur        (),
    .sbf_inc_next       (),
    .sbf_inc_next2      (),
    .lvl_free           (lvl_free),
    .idle               (buffer_idle),
    .drain_idle         (drain_idle),
    .wr_valid           (),
    .wr_ready           (wr_ready),
    .wr_data            (),
    .wr_info            (),
    .fifo_in_reset      (fifo_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Front
  // ---------------------------------------------------------------------------

  logic [2:0]       front_valid;
  logic [2:0][63:0] front_data;

  assign front_valid = {other_valid, pkt_valid & (pkt_data[63:60] != 4'd0)};
  assign front_data  = {other_data, pkt_data};

  cabac_front #(
    .ENGINES (3)
  ) front (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pkt_valid      (front_valid),
    .pkt_data       (front_data),
    .pkt_done       (front_done),
    .pkt_err        (front_err),
    .dep_quant      (),
    .sign_hiding    (),
    .ts_rc_disabled (),
    .ctx_wen        (),
    .ctx_wsel       (),
    .ctx_waddr      (),
    .ctx_wdata      (),
    .ctx_wmask      (),
    .ctx_ren        (),
    .ctx_rsel       (),
    .ctx_raddr      (),
    .ctx_rdata      (ctx_rdata)
  );

  // ---------------------------------------------------------------------------
  // Cycles since the last core reset
  // ---------------------------------------------------------------------------

  // since is 0 in the cycle after the last edge that saw the logic reset,
  // and counts the edges after it
  logic [3:0] since = 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      since <= 4'd0;
    end
    else if (since != 4'd15) begin
      since <= since + 4'd1;
    end
  end

  logic quiet;

  assign quiet = !rst && since < 4'(QUIET);

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  localparam logic [1:0] ST_FULL = 2'd2;

  always @* begin
    if (quiet) begin
      // Level assembly takes no group and writes no row
      assert (!stretch && !zero_group && !level_error);
      assert (!assembly.load_pending && !assembly.rows_pending && !assembly.second_valid && !row_write);
      assert (!write_pending && !rows_mapping);

      // No finished block or drain, and buffer 0 decodes and takes rows
      assert (buffer.state[0] != ST_FULL && buffer.state[1] != ST_FULL && !buffer.drain_active);
      assert (buffer.dec_buf == 1'b0 && buffer.write_buf == 1'b0);

      // No edge store is valid yet, so none takes a row
      assert (buffer.row_valid == 8'd0 && buffer.col_valid == 8'd0);

      // Where the buffer's gate is shut, an edge would change no register
      if (!buffer_enable) begin
        assert (!group_enter && !map_set && !block_start);
        assert (buffer.row_valid == 8'd0 && buffer.col_valid == 8'd0 && !buffer.held_write && !buffer.next2_stale);
        assert (buffer.bypass_cur == 2'b00 && buffer.bypass_next == 2'b00);
        assert (buffer.row_pick_cur == 8'd0 && buffer.col_pick_cur == 8'd0);
        assert (buffer.row_pick_next == 8'd0 && buffer.col_pick_next == 8'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // The first cycle after a reset holds the reset values, so that an
  // induction trace that starts there starts from a reset
  always @* begin
    if (!rst && since == 4'd0) begin
      assert (!pkt_valid && !link.busy);
      assert (!seq.running && !seq.cur_ready && seq.stretch_phase == 2'd0 && seq.cur_class == 3'b000);
      assert (seq.mode_q == 5'd0 && !seq.ts_first_enter && !seq.error_flag && seq.cur_q.kind == K_NONE);
      assert (!seq.cur_avail && seq.next_avail == 2'b00 && seq.suffix_left == 3'd0);
      assert (!assembly.load_pending && !assembly.rows_pending && !assembly.second_valid && !row_write);
      assert (assembly.row == 2'd0 && !assembly.started && assembly.phase == 3'd0);
      assert (buffer.state[0] == 2'd0 && buffer.state[1] == 2'd0 && !buffer.drain_active);
      assert (!buffer.out_valid && !buffer.walk_more);
      assert (buffer.dec_buf == 1'b0 && buffer.write_buf == 1'b0);
      assert (buffer.map[0] == 64'd0 && buffer.map[1] == 64'd0);
      assert (buffer.sbf_inc_cur == 2'b00 && buffer.sbf_inc_next == 2'b00 && buffer.sbf_inc_next2 == 2'b00);
      assert (!buffer.next2_stale && !buffer.held_write && buffer.bypass_cur == 2'b00 && buffer.bypass_next == 2'b00);
      assert (buffer.row_valid == 8'd0 && buffer.col_valid == 8'd0);
      assert (buffer.row_pick_cur == 8'd0 && buffer.col_pick_cur == 8'd0);
      assert (buffer.row_pick_next == 8'd0 && buffer.col_pick_next == 8'd0);
    end
  end

`ifdef REACH
  // Reachability: a block has started and is decoding by the last quiet cycle
  always @* begin
    assert (!(quiet && since == 4'(QUIET - 1) && seq_busy && buffer.state[0] == 2'd1));
  end
`endif

endmodule

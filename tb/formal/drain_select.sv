// -----------------------------------------------------------------------------
// drain_select.sv : proof of the level buffer's drain selection
// -----------------------------------------------------------------------------

// One link, its residual sequencer, its level buffer and the whole front, with
// every other input free in every step. LINK is the link's index at the
// front. While a drain is active and the other
// buffer is full too, older_buf names the buffer being drained, so the drain
// selection (full_buf) always equals drain_buf during a drain.
module drain_select_proof #(
  parameter int LINK = 0
) (
  input  logic                  step,
  input  logic                  rst,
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
  input  cabac_pkg::block_t     block,
  input  logic                  group_enter,
  input  logic                  group_first,
  input  logic [2:0]            group_x,
  input  logic [2:0]            group_y,
  input  logic                  map_set,
  input  logic [3:0][3:0][5:0]  held_clip,
  input  logic [3:0][3:0]       held_nonzero,
  input  logic [3:0][3:0]       held_negative,
  input  logic                  row_write,
  input  logic [7:0]            row_address,
  input  logic [63:0]           row_data,
  input  logic                  write_pending,
  input  logic                  rows_mapping,
  input  logic                  wr_ready,
  input  logic                  fifo_in_reset
);

  import cabac_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  // ---------------------------------------------------------------------------
  // Link 2 and its sequencer
  // ---------------------------------------------------------------------------

  logic             pkt_valid;
  logic [63:0]      pkt_data;
  logic             block_start;
  logic             tb_done;
  logic [31:0]      tb_state;
  logic             lvl_free;
  logic [2:0]       front_done;
  logic [2:0][2:0]  front_err;
  logic             link_done;
  logic [2:0]       link_err;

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
    .cfg_done       (link_done),
    .cfg_err        (link_err)
  );

`ifdef FREE_BLOCK_END
  // Bad input: a block end at any time
  (* anyseq *) logic free_done;
  (* anyseq *) logic free_error;

  assign tb_done  = free_done;
  assign tb_state = {5'd0, free_error, 26'd0};

  logic seq_busy;

  assign seq_busy = 1'b0;
`else
  logic seq_busy;
  logic clk_decode;

  // The engine's other enable terms are replaced by a free one, which lets
  // the gate open in more cycles than it can.
  cabac_clock_gate decode_gate (
    .clk     (clk),
    .en      (rst | seq_busy | block_start | decode_other),
    .test_en (1'b0),
    .gclk    (clk_decode)
  );

  // Inputs left open are free
  cabac_resid_seq seq (
    .clk         (clk_decode),
    .rst         (rst),
    .block_start (block_start),
    .descriptor  (pkt_data),
    .tb_done     (tb_done),
    .tb_state    (tb_state),
    .busy        (seq_busy)
  );
`endif

  // ---------------------------------------------------------------------------
  // Level buffer, with the engine's clock gates
  // ---------------------------------------------------------------------------

  logic clk_buffer;
  logic clk_drain;
  logic buffer_idle;
  logic drain_idle;

  cabac_clock_gate buffer_gate (
    .clk     (clk),
    .en      (rst | seq_busy | block_start | write_pending | ~buffer_idle),
    .test_en (1'b0),
    .gclk    (clk_buffer)
  );

  cabac_clock_gate drain_gate (
    .clk     (clk),
    .en      (rst | block_start | tb_done | ~drain_idle),
    .test_en (1'b0),
    .gclk    (clk_drain)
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
    .edges_cur          (),
    .edges_cur_sign     (),
    .edges_cur_valid    (),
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
  always_comb begin
    int other;
    other = 0;
    for (int i = 0; i < 3; i++) begin
      if (i == LINK) begin
        front_valid[i] = pkt_valid & (pkt_data[63:60] != 4'd0);
        front_data[i]  = pkt_data;
      end
      else begin
        front_valid[i] = other_valid[other];
        front_data[i]  = other_data[other];
        other++;
      end
    end
  end

  assign link_done = front_done[LINK];
  assign link_err  = front_err[LINK];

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
  // Property
  // ---------------------------------------------------------------------------

  localparam logic [1:0] ST_FREE = 2'd0;
  localparam logic [1:0] ST_DEC  = 2'd1;
  localparam logic [1:0] ST_FULL = 2'd2;

  logic [1:0][1:0] state;
  logic            older;
  logic            draining;
  logic            drained;
  logic            decoding;

  assign state    = buffer.state;
  assign older    = buffer.older_buf;
  assign draining = buffer.drain_active;
  assign drained  = buffer.drain_buf;
  assign decoding = buffer.dec_buf;

  always @* begin
    if (draining && state[!drained] == ST_FULL) begin
      assert (older == drained);
    end
    assert (!draining || buffer.full_buf == drained);
  end

`ifdef REACH
  // Reachability: a drain with the other buffer full
  always @* begin
    assert (!(draining && state[!drained] == ST_FULL));
  end
`endif

`ifndef FREE_BLOCK_END
  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  localparam logic [2:0] INIT_TABLE  = 3'd1;
  localparam logic [2:0] INIT_READ   = 3'd2;
  localparam logic [2:0] INIT_DRAIN  = 3'd3;
  localparam logic [2:0] INIT_FINISH = 3'd4;
  localparam logic [2:0] SNAP_FINISH = 3'd5;

  logic [2:0] init_state;
  logic       init_grant;
  logic [2:0] snap_state;
  logic       snap_grant;
  logic [3:0] requests;
  logic       pending;
  logic       in_block;

  assign init_state = front.ctx_init.state;
  assign init_grant = front.ctx_init.grant[LINK];
  assign snap_state = front.snapshot.state;
  assign snap_grant = front.snapshot.grant[LINK];
  assign requests   = {front.init_request[LINK], front.table_request[LINK], front.save_request[LINK], front.restore_request[LINK]};
  assign pending    = (|requests) | front.packet_valid[LINK] | front.finish[LINK] | front_done[LINK];
  assign in_block   = seq.running || seq.error_flag;

  always @* begin
    // Link holds one packet
    if (pending) begin
      assert (link.busy && !in_block);
    end
    if (in_block) begin
      assert (link.busy && pkt_data[63:60] == 4'd0 && !pending && !pkt_valid);
    end
    if (link.se_desc_ready) begin
      assert (!link.busy);
    end
    if (pkt_valid) begin
      assert (link.busy && !link.se_desc_ready && !pending && !in_block);
    end

    // Front input registers
    if (front.packet_valid[LINK]) begin
      assert (link.busy && pkt_data[63:60] != 4'd0 && front.packet_opcode[LINK] == pkt_data[63:60]);
      assert (requests == 4'd0 && !front.finish[LINK] && !front_done[LINK]);
    end

    // Requests and completion
    assert ((requests & (requests - 4'd1)) == 4'd0);
    if (front.finish[LINK] || front_done[LINK]) begin
      assert (requests == 4'd0 && !front.packet_valid[LINK]);
    end
    assert (!(front.finish[LINK] && front_done[LINK]));

    // Shared units serve the link's own request
    if (init_state == INIT_TABLE && init_grant) begin
      assert (front.table_request[LINK]);
    end
    if ((init_state == INIT_READ || init_state == INIT_DRAIN) && init_grant) begin
      assert (front.init_request[LINK]);
    end
    if (front.init_done[LINK]) begin
      assert (front.init_request[LINK] && init_state == INIT_FINISH);
    end
    if (front.table_done[LINK]) begin
      assert (front.table_request[LINK] && init_state == INIT_FINISH);
    end
    if (snap_state >= 3'd1 && snap_state <= 3'd4 && snap_grant) begin
      assert (front.save_request[LINK] || front.restore_request[LINK]);
    end
    if (front.snap_done[LINK]) begin
      assert ((front.save_request[LINK] || front.restore_request[LINK]) && snap_state == SNAP_FINISH);
    end

    // A block decodes in the buffer that it started in, and a descriptor is
    // taken only with a buffer free
    assert (state[0] != 2'd3 && state[1] != 2'd3);
    assert (in_block == (state[decoding] == ST_DEC));
    assert (state[!decoding] != ST_DEC);
    if (link.se_desc_ready || pkt_valid) begin
      assert (state[0] == ST_FREE || state[1] == ST_FREE);
    end

    // The drain holds a full buffer, and a lone full buffer is the older one
    if (draining) begin
      assert (state[drained] == ST_FULL);
    end
    if ((state[0] == ST_FULL) != (state[1] == ST_FULL)) begin
      assert (state[older] == ST_FULL);
    end
  end
`endif

endmodule

// -----------------------------------------------------------------------------
// table_word.sv : proof of link 2's init-table word register
// -----------------------------------------------------------------------------

// Link 2, its residual sequencer and the whole front, with every other input
// free in every step. The front's packet_table[2] must equal the link's packet
// as registered at every edge whenever the shared initializer writes it to the
// init table, which is its only use.
module table_word_proof (
  input  logic             rst,
  input  logic             rst_port,
  input  logic             se_desc_valid,
  input  logic [63:0]      se_desc_data,
  input  logic             se_bits_valid,
  input  logic [63:0]      se_bits_data,
  input  logic             se_state_ready,
  input  logic             lvl_free,
  input  logic             bits_pop,
  input  logic             decode_other,
  input  logic [1:0]       other_valid,
  input  logic [1:0][63:0] other_data,
  input  logic [2:0][63:0] ctx_rdata
);

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  (* gclk *) logic step;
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
    .cfg_done       (front_done[2]),
    .cfg_err        (front_err[2])
  );

`ifdef FREE_BLOCK_END
  // Bad input: a block end at any time
  (* anyseq *) logic free_done;

  assign tb_done  = free_done;
  assign tb_state = 32'd0;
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
  // Front
  // ---------------------------------------------------------------------------

  cabac_front #(
    .ENGINES (3)
  ) front (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pkt_valid      ({pkt_valid & (pkt_data[63:60] != 4'd0), other_valid}),
    .pkt_data       ({pkt_data, other_data}),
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

  // Registers loaded at every edge, as packet_table[2] and packet_fields[2]
  // would be with their load enable stuck at 1
  logic [29:0] every_edge;
  logic [10:0] every_edge_fields;

  always @(posedge clk) begin
    every_edge        <= pkt_data[29:0];
    every_edge_fields <= pkt_data[59:49];
  end

  localparam logic [2:0] INIT_TABLE  = 3'd1;
  localparam logic [2:0] INIT_READ   = 3'd2;
  localparam logic [2:0] INIT_DRAIN  = 3'd3;
  localparam logic [2:0] INIT_FINISH = 3'd4;
  localparam logic [2:0] SNAP_FINISH = 3'd5;

  logic [2:0] init_state;
  logic       init_grant;
  logic [2:0] snap_state;
  logic       snap_grant;

  assign init_state = front.ctx_init.state;
  assign init_grant = front.ctx_init.grant[2];
  assign snap_state = front.snapshot.state;
  assign snap_grant = front.snapshot.grant[2];

  // The fields are read by the link's configuration unit with its packet, and
  // as row and table address while its request is pending
  logic fields_read;

  assign fields_read = front.packet_valid[2] | front.init_request[2] | front.table_request[2]
                     | front.save_request[2] | front.restore_request[2];

  always @* begin
    if (init_state == INIT_TABLE && init_grant) begin
      assert (front.packet_table[2] == every_edge);
    end
    if (fields_read) begin
      assert (front.packet_fields[2] == every_edge_fields);
    end
  end

  // Non-vacuity
  always @* begin
    cover (init_state == INIT_TABLE && init_grant);
    cover (front.packet_table[2] != every_edge && !pkt_valid);
    cover (front.save_request[2] && !pkt_valid);
    cover (front.packet_fields[2] != every_edge_fields && !pkt_valid);
  end

`ifndef FREE_BLOCK_END
  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  logic [3:0] requests;
  logic       pending;

  assign requests = {front.init_request[2], front.table_request[2], front.save_request[2], front.restore_request[2]};
  assign pending  = (|requests) | front.packet_valid[2] | front.finish[2] | front_done[2];

  always @* begin
    // Link holds one packet
    if (pending) begin
      assert (link.busy && !seq.running && !seq.error_flag);
    end
    if (seq.running || seq.error_flag) begin
      assert (link.busy && pkt_data[63:60] == 4'd0 && !pending && !pkt_valid);
    end
    if (link.se_desc_ready) begin
      assert (!link.busy);
    end
    if (pkt_valid) begin
      assert (link.busy && !link.se_desc_ready && !pending);
    end

    // Front input registers
    if (front.packet_valid[2]) begin
      assert (link.busy && pkt_data[63:60] != 4'd0 && front.packet_opcode[2] == pkt_data[63:60]);
      assert (front.packet_table[2] == pkt_data[29:0] && every_edge == pkt_data[29:0]);
      assert (front.packet_fields[2] == pkt_data[59:49] && every_edge_fields == pkt_data[59:49]);
      assert (requests == 4'd0 && !front.finish[2] && !front_done[2]);
    end

    // Requests and completion
    assert ((requests & (requests - 4'd1)) == 4'd0);
    if (requests != 4'd0) begin
      assert (front.packet_fields[2] == pkt_data[59:49] && every_edge_fields == pkt_data[59:49]);
    end
    if (front.table_request[2]) begin
      assert (pkt_data[63:60] == 4'd5 && front.packet_table[2] == pkt_data[29:0] && every_edge == pkt_data[29:0]);
    end
    if (front.finish[2] || front_done[2]) begin
      assert (requests == 4'd0 && !front.packet_valid[2]);
    end
    assert (!(front.finish[2] && front_done[2]));

    // Shared units serve the link's own request
    if (init_state == INIT_TABLE && init_grant) begin
      assert (front.table_request[2]);
    end
    if ((init_state == INIT_READ || init_state == INIT_DRAIN) && init_grant) begin
      assert (front.init_request[2]);
    end
    if (front.init_done[2]) begin
      assert (front.init_request[2] && init_state == INIT_FINISH);
    end
    if (front.table_done[2]) begin
      assert (front.table_request[2] && init_state == INIT_FINISH);
    end
    if (snap_state >= 3'd1 && snap_state <= 3'd4 && snap_grant) begin
      assert (front.save_request[2] || front.restore_request[2]);
    end
    if (front.snap_done[2]) begin
      assert ((front.save_request[2] || front.restore_request[2]) && snap_state == SNAP_FINISH);
    end
  end
`endif

endmodule

// -----------------------------------------------------------------------------
// cabac_link.sv : syntax engine link registers and bitstream buffer
// -----------------------------------------------------------------------------

module cabac_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  // Syntax engine pins
  input  logic        se_desc_valid,
  output logic        se_desc_ready,
  input  logic [63:0] se_desc_data,
  input  logic        se_bits_valid,
  output logic        se_bits_ready,
  input  logic [63:0] se_bits_data,
  output logic        se_state_valid,
  input  logic        se_state_ready,
  output logic [31:0] se_state_data,

  // Accepted packet
  output logic        pkt_valid,
  output logic [63:0] pkt_data,

  // Bitstream buffer head
  output logic        bits_valid,
  output logic [63:0] bits_word,
  input  logic        bits_pop,
  input  logic        bits_flush,

  // Packet completion
  input  logic        lvl_free,
  input  logic        tb_done,
  input  logic [31:0] tb_state,
  input  logic        cfg_done,
  input  logic [2:0]  cfg_err
);

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------

  logic desc_accept;
  logic bits_accept;
  logic state_load;
  logic flush;

  assign desc_accept = se_desc_valid & se_desc_ready;
  assign bits_accept = se_bits_valid & se_bits_ready;
  assign state_load  = tb_done | cfg_done;
  assign flush       = tb_done | bits_flush;

  // ---------------------------------------------------------------------------
  // Packet register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (desc_accept) begin
      pkt_data <= se_desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 1'b0;
    end
    else begin
      pkt_valid <= desc_accept;
    end
  end

  // Busy from acceptance to completion
  logic busy;
  logic busy_next;

  assign busy_next = (busy | desc_accept) & ~state_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end
    else begin
      busy <= busy_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Bitstream buffer
  // ---------------------------------------------------------------------------

  logic [63:0] word_head;
  logic [63:0] word_tail;
  logic [1:0]  word_count;
  logic [1:0]  word_count_kept;
  logic [1:0]  word_count_next;

  // Words held after this cycle's push and pop, before any flush
  always_comb begin
    word_count_kept = word_count;
    if (bits_accept && !bits_pop) begin
      word_count_kept = word_count + 2'd1;
    end
    else if (!bits_accept && bits_pop) begin
      word_count_kept = word_count - 2'd1;
    end
  end

  assign word_count_next = flush ? 2'd0 : word_count_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 2'd0;
    end
    else begin
      word_count <= word_count_next;
    end
  end

  // The head loads while empty or on a pop, from the tail when it holds a
  // word, else from the pin. The tail loads from the pin.
  always_ff @(posedge clk) begin
    if (bits_pop || word_count == 2'd0) begin
      word_head <= word_count[1] ? word_tail : se_bits_data;
    end
  end

  always_ff @(posedge clk) begin
    if (word_count[0] ? !bits_pop : (word_count[1] & bits_pop)) begin
      word_tail <= se_bits_data;
    end
  end

  assign bits_valid = |word_count;
  assign bits_word  = word_head;

  // ---------------------------------------------------------------------------
  // State word register
  // ---------------------------------------------------------------------------

  logic        state_valid_next;
  logic        block_pending_next;
  logic [31:0] block_state;
  logic [31:0] config_state;

  assign state_valid_next   = state_load | (se_state_valid & ~se_state_ready);
  assign block_pending_next = tb_done | (se_state_valid & ~se_state_data[31] & ~se_state_ready);

  // The core counts the unread bits of its window only. Every word still
  // buffered here, or taken in this cycle, is discarded with the block and
  // adds 64. The buffer never holds more than two words, so the sum fits.
  always_comb begin
    block_state = tb_state;
    if (!tb_state[26]) begin
      block_state[25:24] = tb_state[25:24] + word_count_kept;
    end
  end

  assign config_state = {1'b1, 1'b0, cfg_err, |cfg_err, 26'd0};

  always_ff @(posedge clk) begin
    if (state_load) begin
      se_state_data <= tb_done ? block_state : config_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Port handshake flops
  // ---------------------------------------------------------------------------

  logic in_reset;

  assign in_reset = rst | rst_port;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      se_state_valid <= 1'b0;
      se_desc_ready  <= 1'b0;
      se_bits_ready  <= 1'b0;
    end
    else begin
      se_state_valid <= state_valid_next;
      se_desc_ready  <= ~busy_next & ~state_valid_next & lvl_free & (word_count_next != 2'd0);
      se_bits_ready  <= ~block_pending_next & (word_count_next != 2'd2);
    end
  end

endmodule

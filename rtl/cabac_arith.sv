// -----------------------------------------------------------------------------
// cabac_arith.sv : arithmetic decoder and bitstream window
// -----------------------------------------------------------------------------

module cabac_arith (
  input  logic        clk,
  input  logic        rst,

  // Block start and end
  input  logic        start,
  input  logic [8:0]  start_range,
  input  logic [8:0]  start_offset,
  input  logic [5:0]  start_bit,
  input  logic        finish,

  // Bitstream buffer head
  input  logic        bits_valid,
  input  logic [63:0] bits_word,
  output logic        bits_pop,

  // Requests of this cycle
  input  logic        regular,
  input  logic [27:0] context_word,
  input  logic        bypass,
  input  logic        bypass_two,

  // Results
  output logic        stall,
  output logic        bin,
  output logic [1:0]  bypass_bins,
  output logic [27:0] context_next,

  // State for the state word
  output logic [8:0]  range,
  output logic [8:0]  offset,
  output logic [6:0]  unread
);

  logic [63:0] window;
  logic [6:0]  position;
  logic        active;

  // ---------------------------------------------------------------------------
  // Next bits of the stream
  // ---------------------------------------------------------------------------

  logic [127:0] stream;
  logic [127:0] stream_shifted;
  logic [7:0]   peek;
  logic [6:0]   available;

  assign stream         = {window, bits_word};
  assign stream_shifted = stream << position;
  assign peek           = stream_shifted[127:120];
  assign available      = 7'd64 - position;

  // ---------------------------------------------------------------------------
  // Regular bin
  // ---------------------------------------------------------------------------

  logic [9:0]  short_estimate;
  logic [13:0] long_estimate;
  logic [3:0]  shift_index;
  logic [14:0] probability;
  logic        mps;
  logic [5:0]  lps_scaled;
  logic [9:0]  lps_product;
  logic [8:0]  lps_range;
  logic [8:0]  mps_range;
  logic        take_lps;
  logic [8:0]  range_bin;
  logic [8:0]  offset_bin;
  logic [2:0]  renorm;
  logic [8:0]  range_regular;
  logic [8:0]  offset_regular;
  logic [15:0] offset_wide;

  assign short_estimate = context_word[9:0];
  assign long_estimate  = context_word[23:10];
  assign shift_index    = context_word[27:24];
  assign probability    = 15'({1'b0, long_estimate} + {1'b0, short_estimate, 4'd0});
  assign mps            = probability[14];
  assign lps_scaled     = mps ? ~probability[14:9] : probability[14:9];
  assign lps_product    = range[8:5] * lps_scaled;
  assign lps_range      = 9'({1'b0, lps_product[9:1]} + 10'd4);
  assign mps_range      = range - lps_range;
  assign take_lps       = offset >= mps_range;
  assign bin            = take_lps ? ~mps : mps;
  assign range_bin      = take_lps ? lps_range : mps_range;
  assign offset_bin     = take_lps ? offset - mps_range : offset;

  always_comb begin
    if (range_bin[8]) begin
      renorm = 3'd0;
    end
    else if (range_bin[7]) begin
      renorm = 3'd1;
    end
    else if (range_bin[6]) begin
      renorm = 3'd2;
    end
    else if (range_bin[5]) begin
      renorm = 3'd3;
    end
    else if (range_bin[4]) begin
      renorm = 3'd4;
    end
    else if (range_bin[3]) begin
      renorm = 3'd5;
    end
    else begin
      renorm = 3'd6;
    end
  end

  assign range_regular  = range_bin << renorm;
  assign offset_wide    = ({offset_bin, peek[7:1]} << renorm);
  assign offset_regular = offset_wide[15:7];

  // Probability update at the context's two rates
  logic [2:0]  shift_short;
  logic [3:0]  shift_long;
  logic [9:0]  short_next;
  logic [13:0] long_next;

  assign shift_short = {1'b0, shift_index[3:2]} + 3'd2;
  assign shift_long  = {2'b00, shift_index[1:0]} + 4'd3 + {1'b0, shift_short};
  assign short_next  = short_estimate - (short_estimate >> shift_short) + (bin ? (10'd1023 >> shift_short) : 10'd0);
  assign long_next   = long_estimate - (long_estimate >> shift_long) + (bin ? (14'd16383 >> shift_long) : 14'd0);

  assign context_next = {shift_index, long_next, short_next};

  // ---------------------------------------------------------------------------
  // Bypass bins
  // ---------------------------------------------------------------------------

  logic [9:0] first_scaled;
  logic [8:0] first_offset;
  logic [9:0] second_scaled;
  logic [8:0] second_offset;

  assign first_scaled   = {offset, peek[7]};
  assign bypass_bins[0] = first_scaled >= {1'b0, range};
  assign first_offset   = bypass_bins[0] ? 9'(first_scaled - {1'b0, range}) : first_scaled[8:0];
  assign second_scaled  = {first_offset, peek[6]};
  assign bypass_bins[1] = second_scaled >= {1'b0, range};
  assign second_offset  = bypass_bins[1] ? 9'(second_scaled - {1'b0, range}) : second_scaled[8:0];

  // ---------------------------------------------------------------------------
  // Consumption and stall
  // ---------------------------------------------------------------------------

  logic [2:0] consumed;
  logic [6:0] position_next;
  logic       decode;

  always_comb begin
    consumed = 3'd0;
    if (regular) begin
      consumed = renorm;
    end
    else if (bypass) begin
      consumed = bypass_two ? 3'd2 : 3'd1;
    end
  end

  assign stall         = active & ~bits_valid & ({4'd0, consumed} > available);
  assign decode        = active & ~stall;
  assign position_next = position + {4'd0, consumed};

  assign bits_pop = start | (active & bits_valid & (decode ? position_next[6] : position[6]));

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end
    else if (start) begin
      active <= 1'b1;
    end
    else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      range    <= start_range;
      offset   <= start_offset;
      window   <= bits_word;
      position <= {1'b0, start_bit};
    end
    else begin
      if (decode && regular) begin
        range  <= range_regular;
        offset <= offset_regular;
      end
      else if (decode && bypass) begin
        offset <= bypass_two ? second_offset : first_offset;
      end
      if (bits_pop) begin
        window   <= bits_word;
        position <= (decode ? position_next : position) - 7'd64;
      end
      else if (decode) begin
        position <= position_next;
      end
    end
  end

  assign unread = available;

endmodule

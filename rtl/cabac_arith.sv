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
  input  logic [5:0]  context_high,
  input  logic        bypass,
  input  logic        bypass_two,

  // Results
  output logic        stall,
  output logic        bin,
  output logic [1:0]  bypass_bins,
  output logic [27:0] context_next,
  output logic [5:0]  context_next_high,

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
  logic        mps;
  logic [4:0]  lps_scaled;
  logic [8:0]  lps_product;
  logic [8:0]  lps_range;
  logic [8:0]  mps_range;
  logic        take_lps;
  logic [2:0]  renorm_lps;
  logic        renorm_mps;
  logic [8:0]  range_lps;
  logic [8:0]  range_mps;
  logic [8:0]  offset_lps;
  logic [8:0]  offset_mps;
  logic [8:0]  offset_lps_base;
  logic [15:0] offset_lps_wide;
  logic [8:0]  range_regular;
  logic [8:0]  offset_regular;

  assign short_estimate = context_word[9:0];
  assign long_estimate  = context_word[23:10];
  assign shift_index    = context_word[27:24];

  // The upper bits of the probability come registered with the context
  assign mps = context_high[5];

  // The scaled LPS estimate never exceeds 31, so the product takes five bits
  assign lps_scaled  = mps ? ~context_high[4:0] : context_high[4:0];
  assign lps_product = range[8:5] * lps_scaled;
  assign lps_range   = 9'({1'b0, lps_product[8:1]} + 9'd4);
  assign mps_range   = range - lps_range;

  // The LPS is taken where offset >= range - lps_range, which is compared
  // as lps_product / 2 >= range - offset - 4 so that the gap is formed
  // beside the product and no adder follows it
  logic [10:0] gap;
  logic [10:0] gap_less_4;

  assign gap        = {2'b00, range} - {2'b00, offset};
  assign gap_less_4 = gap - 11'd4;
  assign take_lps   = gap_less_4[10] | ({3'b000, lps_product[8:1]} >= gap_less_4);
  assign bin        = take_lps ? ~mps : mps;

  // Both outcomes are renormalized apart, the LPS by the leading zeros of
  // its range. The MPS shifts by one bit at most, which holds only for a
  // range of 256 or more, start range included.
  always_comb begin
    if (lps_range[8]) begin
      renorm_lps = 3'd0;
    end
    else if (lps_range[7]) begin
      renorm_lps = 3'd1;
    end
    else if (lps_range[6]) begin
      renorm_lps = 3'd2;
    end
    else if (lps_range[5]) begin
      renorm_lps = 3'd3;
    end
    else if (lps_range[4]) begin
      renorm_lps = 3'd4;
    end
    else if (lps_range[3]) begin
      renorm_lps = 3'd5;
    end
    else begin
      renorm_lps = 3'd6;
    end
  end

  assign renorm_mps      = ~mps_range[8];
  assign range_mps       = renorm_mps ? {mps_range[7:0], 1'b0} : mps_range;
  assign offset_mps      = renorm_mps ? {offset[7:0], peek[7]} : offset;
  assign range_lps       = lps_range << renorm_lps;
  assign offset_lps_base = offset - mps_range;
  assign offset_lps_wide = {offset_lps_base, peek[7:1]} << renorm_lps;
  assign offset_lps      = offset_lps_wide[15:7];

  assign range_regular  = take_lps ? range_lps : range_mps;
  assign offset_regular = take_lps ? offset_lps : offset_mps;

  // Probability update at the context's two rates, for both outcomes
  logic [2:0]  shift_short;
  logic [3:0]  shift_long;
  logic [9:0]  short_kept;
  logic [13:0] long_kept;
  logic [9:0]  short_up;
  logic [13:0] long_up;
  logic [9:0]  short_next;
  logic [13:0] long_next;

  assign shift_short = {1'b0, shift_index[3:2]} + 3'd2;
  assign shift_long  = {2'b00, shift_index[1:0]} + 4'd3 + {1'b0, shift_short};
  assign short_kept  = short_estimate - (short_estimate >> shift_short);
  assign long_kept   = long_estimate - (long_estimate >> shift_long);
  assign short_up    = short_estimate - (short_estimate >> shift_short) + (10'd1023 >> shift_short);
  assign long_up     = long_estimate - (long_estimate >> shift_long) + (14'd16383 >> shift_long);
  assign short_next  = bin ? short_up : short_kept;
  assign long_next   = bin ? long_up : long_kept;

  // Probability of the updated context, each summed in one tree from the
  // estimates rather than after the updates
  logic [14:0] probability_kept;
  logic [14:0] probability_up;

  assign probability_kept = {1'b0, long_estimate} - {1'b0, long_estimate >> shift_long}
                          + {1'b0, short_estimate, 4'd0} - {1'b0, short_estimate >> shift_short, 4'd0};
  assign probability_up   = {1'b0, long_estimate} - {1'b0, long_estimate >> shift_long} + {1'b0, 14'd16383 >> shift_long}
                          + {1'b0, short_estimate, 4'd0} - {1'b0, short_estimate >> shift_short, 4'd0}
                          + {1'b0, 10'd1023 >> shift_short, 4'd0};

  assign context_next      = {shift_index, long_next, short_next};
  assign context_next_high = bin ? probability_up[14:9] : probability_kept[14:9];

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

  logic [6:0] position_one;
  logic [6:0] position_two;
  logic [6:0] position_lps;
  logic [6:0] position_mps;
  logic [6:0] position_next;
  logic       decode;
  logic       window_low;

  // Every next position is summed ahead, so the late bin and bypass count
  // only select
  assign position_one = position + 7'd1;
  assign position_two = position + 7'd2;
  assign position_lps = position + {4'd0, renorm_lps};
  assign position_mps = position + {6'd0, renorm_mps};

  always_comb begin
    position_next = position;
    if (regular) begin
      position_next = take_lps ? position_lps : position_mps;
    end
    else if (bypass) begin
      position_next = bypass_two ? position_two : position_one;
    end
  end

  // A bin waits while fewer than 6 bits are unread and no word is buffered,
  // whatever it turns out to consume. The stall then comes from registers
  // and not from the bin, at the cost of a wait that the bin may not need.
  // The window level (window_low) is registered beside the position.
  assign stall  = active & ~bits_valid & window_low & (regular | bypass);
  assign decode = active & ~stall;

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

  // A pop leaves at most 6 bits consumed of the new window
  always_ff @(posedge clk) begin
    if (start) begin
      window_low <= (start_bit > 6'd58);
    end
    else if (bits_pop) begin
      window_low <= 1'b0;
    end
    else if (decode) begin
      window_low <= (position_next > 7'd58);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && active) begin
      assert (window_low == (position > 7'd58))
        else $error("cabac_arith: window level %0d does not match position %0d", window_low, position);
    end
  end

  assign unread = available;

endmodule

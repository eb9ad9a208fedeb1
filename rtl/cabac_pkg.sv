// -----------------------------------------------------------------------------
// cabac_pkg.sv : shared constants of the residual decoder
// -----------------------------------------------------------------------------

package cabac_pkg;

  // Packet opcodes
  localparam logic [3:0] OP_BLOCK      = 4'd0;
  localparam logic [3:0] OP_SLICE      = 4'd1;
  localparam logic [3:0] OP_INIT       = 4'd2;
  localparam logic [3:0] OP_SAVE       = 4'd3;
  localparam logic [3:0] OP_RESTORE    = 4'd4;
  localparam logic [3:0] OP_TABLE      = 4'd5;

  // Error codes of the state word
  localparam logic [2:0] ERR_NONE       = 3'd0;
  localparam logic [2:0] ERR_DESCRIPTOR = 3'd1;
  localparam logic [2:0] ERR_OVERFLOW   = 3'd3;
  localparam logic [2:0] ERR_OPCODE     = 3'd4;
  localparam logic [2:0] ERR_RESTORE    = 3'd5;
  localparam logic [2:0] ERR_INIT_TYPE  = 3'd6;

  // Context map bases
  localparam int CTX_SIG      = 0;
  localparam int CTX_LAST_X   = 63;
  localparam int CTX_LAST_Y   = 86;
  localparam int CTX_SB_CODED = 109;
  localparam int CTX_GTX      = 128;
  localparam int CTX_PAR      = 200;
  localparam int CTX_SIGN     = 233;

  // ---------------------------------------------------------------------------
  // Decoding steps
  // ---------------------------------------------------------------------------

  // Step kinds
  localparam logic [3:0] K_NONE  = 4'd0;
  localparam logic [3:0] K_LASTX = 4'd1;
  localparam logic [3:0] K_LASTY = 4'd2;
  localparam logic [3:0] K_LPOS  = 4'd3;
  localparam logic [3:0] K_SBF   = 4'd4;
  localparam logic [3:0] K_SIG   = 4'd5;
  localparam logic [3:0] K_GT1   = 4'd6;
  localparam logic [3:0] K_PAR   = 4'd7;
  localparam logic [3:0] K_GT3   = 4'd8;
  localparam logic [3:0] K_SGN   = 4'd9;
  localparam logic [3:0] K_GTX   = 4'd10;
  localparam logic [3:0] K_BYP   = 4'd11;
  localparam logic [3:0] K_END   = 4'd12;

  // One step of the residual syntax, with what the steps after it need
  typedef struct packed {
    logic [3:0]  kind;
    logic [2:0]  xs;
    logic [2:0]  ys;
    logic [3:0]  pos;
    logic [1:0]  qs;
    logic [10:0] budget;
    logic [3:0]  lvl;
    logic        nz;
    logic        infer;
    logic        is_last;
    logic        big;
    logic        dec;
    logic        sgn;
    logic [3:0]  cnt;
    logic [3:0]  pfx;
    logic [2:0]  plvl;
    logic [2:0]  plvl2;
    logic        psgn;
    logic        psgn2;
    logic [4:0]  gofs;
    logic [4:0]  pass1_end;
    logic [4:0]  pass2_end;
    logic [15:0] gt1_mask;
    logic        none_coded;
  } step_t;

  // Block settings fixed at the descriptor
  typedef struct packed {
    logic       luma;
    logic       ts;
    logic       bdpcm;
    logic       dep_quant;
    logic       sign_hiding;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [1:0] groups_x_log2;
    logic [1:0] groups_y_log2;
    logic [3:0] last_max_x;
    logic [3:0] last_max_y;
    logic [4:0] last_offset_x;
    logic [4:0] last_offset_y;
    logic [1:0] last_shift_x;
    logic [1:0] last_shift_y;
  } block_t;

  // Neighbor levels outside the current 4x4 group, clipped to 6 bits. For the
  // regular scan: right group columns 0 and 1, lower group rows 0 and 1, and
  // the corner of the lower-right group. Transform skip keeps the left group's
  // column 3 and the upper group's row 3 as 15-bit magnitudes, with bits 5:0
  // in right[0] and below[0], bits 11:6 in right[1] and below[1], and bits
  // 14:12 in right_high and below_high.
  typedef struct packed {
    logic [1:0][3:0][5:0] right;
    logic [1:0][3:0][5:0] below;
    logic [5:0]           corner;
    logic [3:0][2:0]      right_high;
    logic [3:0][2:0]      below_high;
  } edges_t;

  // ---------------------------------------------------------------------------
  // Scan helpers
  // ---------------------------------------------------------------------------

  function automatic logic [1:0] scan_x(input logic [3:0] pos);
    logic [31:0] table_x;
    table_x = 32'hFB9E_4910;
    return table_x[2*pos +: 2];
  endfunction

  function automatic logic [1:0] scan_y(input logic [3:0] pos);
    logic [31:0] table_y;
    table_y = 32'hEDB1_B184;
    return table_y[2*pos +: 2];
  endfunction

  function automatic logic [3:0] scan_pos(input logic [1:0] x, input logic [1:0] y);
    logic [63:0] table_pos;
    table_pos = 64'hFDA6_EB73_C841_9520;
    return table_pos[4*{y, x} +: 4];
  endfunction

  // Template neighbors as {dx, dy}: right, two right, below, two below, diagonal
  function automatic logic [3:0] template_offset(input int k);
    logic [19:0] table_offset;
    table_offset = 20'b0101_0010_0001_1000_0100;
    return table_offset[4*k +: 4];
  endfunction

  // Upper six bits of a context's probability, the sum of its two estimates
  function automatic logic [5:0] probability_high(input logic [27:0] word);
    logic [14:0] probability;
    probability = 15'({1'b0, word[23:10]} + {1'b0, word[9:0], 4'd0});
    return probability[14:9];
  endfunction

  // Level as counted by the context templates
  function automatic logic [2:0] tmpl_clip(input logic [5:0] level);
    return (level > 6'd4) ? {2'b10, level[0]} : level[2:0];
  endfunction

  // Quantizer state transition
  function automatic logic [1:0] qs_next(input logic [1:0] qs, input logic parity);
    logic [15:0] table_qs;
    table_qs = 16'h7D28;
    return table_qs[{qs, parity}*2 +: 2];
  endfunction

  // Rice parameter from a clipped template sum
  function automatic logic [1:0] rice_param(input logic [4:0] sum);
    logic [1:0] rice;
    if (sum < 5'd7) begin
      rice = 2'd0;
    end
    else if (sum < 5'd14) begin
      rice = 2'd1;
    end
    else if (sum < 5'd28) begin
      rice = 2'd2;
    end
    else begin
      rice = 2'd3;
    end
    return rice;
  endfunction

  // ---------------------------------------------------------------------------
  // Group order
  // ---------------------------------------------------------------------------

  // Previous group in the diagonal scan, as the regular scan walks it
  function automatic logic [6:0] group_before(input logic [2:0] xs, input logic [2:0] ys, input block_t blk);
    logic [2:0] width_m1;
    logic [3:0] diag;
    logic [2:0] x;
    logic [2:0] y;
    logic       none;
    width_m1 = 3'((4'd1 << blk.groups_x_log2) - 4'd1);
    none     = 1'b0;
    if (xs != 3'd0 && 4'(ys) + 4'd1 < (4'd1 << blk.groups_y_log2)) begin
      x = xs - 3'd1;
      y = ys + 3'd1;
    end
    else begin
      diag = 4'(xs) + 4'(ys) - 4'd1;
      none = (xs == 3'd0) && (ys == 3'd0);
      x    = (diag > 4'(width_m1)) ? width_m1 : diag[2:0];
      y    = 3'(diag - 4'(x));
    end
    return {none, x, y};
  endfunction

  // Next group in the diagonal scan, as transform skip walks it
  function automatic logic [6:0] group_after(input logic [2:0] xs, input logic [2:0] ys, input block_t blk);
    logic [2:0] height_m1;
    logic [3:0] diag;
    logic [2:0] x;
    logic [2:0] y;
    logic       none;
    height_m1 = 3'((4'd1 << blk.groups_y_log2) - 4'd1);
    diag      = 4'(xs) + 4'(ys) + 4'd1;
    none      = (xs == 3'((4'd1 << blk.groups_x_log2) - 4'd1)) && (ys == height_m1);
    if (ys != 3'd0 && 4'(xs) + 4'd1 < (4'd1 << blk.groups_x_log2)) begin
      x = xs + 3'd1;
      y = ys - 3'd1;
    end
    else begin
      y = (diag > 4'(height_m1)) ? height_m1 : diag[2:0];
      x = 3'(diag - 4'(y));
    end
    return {none, x, y};
  endfunction

  function automatic logic is_last_group_ts(input logic [2:0] xs, input logic [2:0] ys, input block_t blk);
    return (xs == 3'((4'd1 << blk.groups_x_log2) - 4'd1)) && (ys == 3'((4'd1 << blk.groups_y_log2) - 4'd1));
  endfunction

endpackage

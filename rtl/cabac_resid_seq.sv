// -----------------------------------------------------------------------------
// cabac_resid_seq.sv : residual syntax sequencer and read-ahead control
// -----------------------------------------------------------------------------

module cabac_resid_seq
  import cabac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Transform block descriptor
  input  logic                 block_start,
  input  logic [63:0]          descriptor,
  input  logic                 dep_quant,
  input  logic                 sign_hiding,
  input  logic                 ts_rc_disabled,

  // Arithmetic decoder
  output logic                 arith_start,
  output logic                 arith_finish,
  output logic                 arith_regular,
  output logic                 arith_bypass,
  output logic                 arith_bypass_two,
  input  logic                 stall,
  input  logic                 bin,
  input  logic [1:0]           bypass_bins,

  // Steps for context selection
  output block_t               block,
  output step_t                cur,
  output step_t                anchor,
  output logic                 restart,
  output step_t [1:0][1:0]     candidate,
  output step_t [1:0]          base,
  input  logic [1:0][1:0][7:0] candidate_index,
  input  logic [1:0][1:0]      candidate_valid,
  input  logic [1:0][1:0][4:0] candidate_gofs,
  input  logic [7:0]           cur_index_fresh,
  input  logic                 cur_valid_fresh,
  input  logic [4:0]           cur_gofs_fresh,

  // Context store
  output logic                 select,
  output logic [1:0]           read_a_enable,
  output logic [1:0][5:0]      read_a_address,
  output logic [1:0]           read_b_enable,
  output logic [1:0][5:0]      read_b_address,
  output logic                 load,
  output logic [1:0][7:0]      load_index,
  output logic                 write,

  // Level file writes
  output logic                 commit,
  output logic [3:0]           commit_pos,
  output logic [3:0]           commit_level,
  output logic                 commit_sign,
  output logic                 commit_qs_high,
  output logic                 commit_add,

  // Group changes
  output logic                 group_enter,
  output logic                 group_first,
  output logic [2:0]           group_x,
  output logic [2:0]           group_y,
  output logic                 group_coded,
  output logic                 zero_group,
  output logic [2:0]           zero_x,
  output logic [2:0]           zero_y,

  // Bypass stretch run by level assembly
  output logic                 stretch,
  input  logic                 stretch_bypass,
  input  logic                 stretch_bypass_two,
  input  logic                 stretch_done,
  input  logic                 level_error,

  // End of block
  output logic                 tb_done,
  output logic [31:0]          tb_state,
  output logic [3:0]           block_flags,
  input  logic [8:0]           arith_range,
  input  logic [8:0]           arith_offset,
  input  logic [6:0]           arith_unread,
  output logic                 busy
);

  logic       ts_first_enter;
  logic       error_flag;
  step_t      first_step;
  logic [7:0] first_index;

  // ---------------------------------------------------------------------------
  // Descriptor decode
  // ---------------------------------------------------------------------------

  logic [1:0] desc_c_idx;
  logic [2:0] desc_log2_width;
  logic [2:0] desc_log2_height;
  logic       desc_ts;
  logic       desc_bdpcm;
  logic       desc_sbt_mts;
  logic       desc_illegal;
  logic [2:0] zo_width;
  logic [2:0] zo_height;
  block_t     block_decoded;
  logic [10:0] budget_start;

  assign desc_c_idx       = descriptor[59:58];
  assign desc_log2_width  = descriptor[57:55];
  assign desc_log2_height = descriptor[54:52];
  assign desc_ts          = descriptor[51];
  assign desc_bdpcm       = descriptor[50];
  assign desc_sbt_mts     = descriptor[49];

  assign desc_illegal = (desc_c_idx == 2'd3)
                      | (desc_log2_width < 3'd2) | (desc_log2_width > 3'd6)
                      | (desc_log2_height < 3'd2) | (desc_log2_height > 3'd6);

  // Coded region, with the subblock transform zero-out of luma. The transform
  // skip residual syntax has no zero-out.
  logic sbt_zero_out;

  assign sbt_zero_out = desc_sbt_mts & (desc_c_idx == 2'd0) & ~(desc_ts & ~ts_rc_disabled);

  always_comb begin
    zo_width  = (desc_log2_width > 3'd5) ? 3'd5 : desc_log2_width;
    zo_height = (desc_log2_height > 3'd5) ? 3'd5 : desc_log2_height;
    if (sbt_zero_out && desc_log2_width == 3'd5 && desc_log2_height != 3'd6) begin
      zo_width = 3'd4;
    end
    if (sbt_zero_out && desc_log2_height == 3'd5 && desc_log2_width != 3'd6) begin
      zo_height = 3'd4;
    end
  end

  // Luma last-position context offsets per log2 size (2 to 6)
  function automatic logic [4:0] last_offset_luma(input logic [2:0] log2_size);
    logic [4:0] offset;
    case (log2_size)
      3'd3:    offset = 5'd3;
      3'd4:    offset = 5'd6;
      3'd5:    offset = 5'd10;
      3'd6:    offset = 5'd15;
      default: offset = 5'd0;
    endcase
    return offset;
  endfunction

  always_comb begin
    block_decoded.luma          = (desc_c_idx == 2'd0);
    block_decoded.ts            = desc_ts & ~ts_rc_disabled;
    block_decoded.bdpcm         = desc_ts & desc_bdpcm;
    block_decoded.dep_quant     = dep_quant;
    block_decoded.sign_hiding   = sign_hiding;
    block_decoded.log2_width    = zo_width;
    block_decoded.log2_height   = zo_height;
    block_decoded.groups_x_log2 = 2'(zo_width - 3'd2);
    block_decoded.groups_y_log2 = 2'(zo_height - 3'd2);
    block_decoded.last_max_x    = {zo_width, 1'b0} - 4'd1;
    block_decoded.last_max_y    = {zo_height, 1'b0} - 4'd1;
    if (desc_c_idx == 2'd0) begin
      block_decoded.last_offset_x = last_offset_luma(desc_log2_width);
      block_decoded.last_offset_y = last_offset_luma(desc_log2_height);
      block_decoded.last_shift_x  = 2'((desc_log2_width + 3'd1) >> 2);
      block_decoded.last_shift_y  = 2'((desc_log2_height + 3'd1) >> 2);
    end
    else begin
      block_decoded.last_offset_x = 5'd20;
      block_decoded.last_offset_y = 5'd20;
      block_decoded.last_shift_x  = (desc_log2_width > 3'd3) ? 2'd2 : 2'(desc_log2_width - 3'd2);
      block_decoded.last_shift_y  = (desc_log2_height > 3'd3) ? 2'd2 : 2'(desc_log2_height - 3'd2);
    end
  end

  assign budget_start = 11'((13'd7 << ({1'b0, zo_width} + {1'b0, zo_height})) >> 2);

  // ---------------------------------------------------------------------------
  // Step transition
  // ---------------------------------------------------------------------------

  // Group order from the last group column and row ({x, y}), which are
  // registered with the block. Each returns {none, x, y}.
  function automatic logic [6:0] group_earlier(input logic [2:0] xs, input logic [2:0] ys, input logic [5:0] last_group);
    logic [3:0] diag;
    logic [2:0] x;
    logic [2:0] y;
    if (xs != 3'd0 && ys < last_group[2:0]) begin
      x = xs - 3'd1;
      y = ys + 3'd1;
    end
    else begin
      diag = 4'(xs) + 4'(ys) - 4'd1;
      x    = (diag > 4'(last_group[5:3])) ? last_group[5:3] : diag[2:0];
      y    = 3'(diag - 4'(x));
    end
    return {(xs == 3'd0) && (ys == 3'd0), x, y};
  endfunction

  function automatic logic [6:0] group_later(input logic [2:0] xs, input logic [2:0] ys, input logic [5:0] last_group);
    logic [3:0] diag;
    logic [2:0] x;
    logic [2:0] y;
    diag = 4'(xs) + 4'(ys) + 4'd1;
    if (ys != 3'd0 && xs < last_group[5:3]) begin
      x = xs + 3'd1;
      y = ys - 3'd1;
    end
    else begin
      y = (diag > 4'(last_group[2:0])) ? last_group[2:0] : diag[2:0];
      x = 3'(diag - 4'(y));
    end
    return {{xs, ys} == last_group, x, y};
  endfunction

  // Enter the pass of a coded group (regular scan, from position 15)
  function automatic step_t enter_group(input step_t s, input logic infer);
    step_t r;
    r         = s;
    r.pos     = 4'd15;
    r.nz      = 1'b0;
    r.big     = 1'b0;
    r.infer   = infer;
    r.is_last = 1'b0;
    r.lvl     = 4'd0;
    r.plvl    = 3'd0;
    r.plvl2   = 3'd0;
    r.dec     = 1'b0;
    if (s.budget < 11'd4) begin
      r.kind = K_BYP;
      r.dec  = 1'b1;
    end
    else begin
      r.kind = K_SIG;
    end
    return r;
  endfunction

  function automatic logic [6:0] group_follow(input logic [2:0] xs, input logic [2:0] ys, input logic ts,
                                             input logic [5:0] last_group);
    return ts ? group_later(xs, ys, last_group) : group_earlier(xs, ys, last_group);
  endfunction

  // The group after a step's own comes in with the last group of the block
  // ({after, last}), from registers that follow the current group, so no
  // group arithmetic lies between a step and its successors.

  // Move to the group after the current one (regular scan)
  function automatic step_t leave_group(input step_t s, input logic [12:0] groups);
    step_t      r;
    logic [6:0] earlier;
    r      = s;
    earlier = groups[12:6];
    if (earlier[6]) begin
      r.kind = K_END;
    end
    else begin
      r.xs = earlier[5:3];
      r.ys = earlier[2:0];
      if (earlier[5:0] == 6'd0) begin
        r = enter_group(r, 1'b0);
      end
      else begin
        r.kind = K_SBF;
        r.pos  = 4'd15;
      end
    end
    return r;
  endfunction

  // Enter a coded group in transform skip (forward scan, from position 0)
  function automatic step_t enter_group_ts(input step_t s);
    step_t r;
    r           = s;
    r.pos       = 4'd0;
    r.nz        = 1'b0;
    r.big       = 1'b0;
    r.infer     = 1'b1;
    r.lvl       = 4'd0;
    r.plvl      = 3'd0;
    r.plvl2     = 3'd0;
    r.psgn      = 1'b0;
    r.psgn2     = 1'b0;
    r.sgn       = 1'b0;
    r.dec       = 1'b0;
    r.gt1_mask  = 16'd0;
    r.pass1_end = 5'd15;
    r.pass2_end = 5'h1F;
    if (s.budget < 11'd4) begin
      r.kind      = K_BYP;
      r.dec       = 1'b1;
      r.big       = 1'b1;
      r.pass1_end = 5'h1F;
    end
    else begin
      r.kind = K_SIG;
    end
    return r;
  endfunction

  // Move to the group after the current one (transform skip)
  function automatic step_t leave_group_ts(input step_t s, input logic [12:0] groups);
    step_t      r;
    logic [6:0] after;
    r     = s;
    after = groups[12:6];
    if (after[6]) begin
      r.kind = K_END;
    end
    else begin
      r.xs   = after[5:3];
      r.ys   = after[2:0];
      r.kind = K_SBF;
      r.pos  = 4'd0;
      if (after[5:0] == groups[5:0] && s.none_coded) begin
        r = enter_group_ts(r);
      end
    end
    return r;
  endfunction

  // First coefficient after a position that takes gtx bins (16 if none).
  // The position 31 stands for the start of the group. A mask of the
  // positions after it replaces an increment and sixteen compares.
  function automatic logic [4:0] next_gt1(input logic [15:0] mask, input logic [4:0] after);
    logic [15:0] later;
    logic [15:0] found_mask;
    logic [4:0]  found;
    if (after == 5'h1F) begin
      later = 16'hFFFF;
    end
    else if (after[4]) begin
      later = 16'd0;
    end
    else begin
      later = 16'hFFFE << after[3:0];
    end
    found_mask = mask & later;
    found      = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (found_mask[i]) begin
        found = 5'(i);
      end
    end
    return found;
  endfunction

  // Transform skip: bypass pass of the group, or the next group when empty
  function automatic step_t ts_pass3(input step_t s, input logic [12:0] groups);
    step_t      r;
    logic [4:0] beyond;
    r      = s;
    beyond = next_gt1(s.gt1_mask, s.pass2_end);
    if (s.big || s.pass1_end != 5'd15 || beyond != 5'd16) begin
      r.kind = K_BYP;
      r.big  = 1'b1;
    end
    else begin
      r = leave_group_ts(s, groups);
    end
    return r;
  endfunction

  // Transform skip: second pass after a position (31 for the whole group)
  function automatic step_t ts_pass2(input step_t s, input logic [4:0] after, input logic [12:0] groups);
    step_t      r;
    logic [4:0] found;
    r     = s;
    found = next_gt1(s.gt1_mask, after);
    if (s.budget < 11'd4) begin
      r.pass2_end = after;
      r = ts_pass3(r, groups);
    end
    else if (found == 5'd16) begin
      r.pass2_end = 5'd15;
      r = ts_pass3(r, groups);
    end
    else begin
      r.kind = K_GTX;
      r.pos  = found[3:0];
      r.cnt  = 4'd1;
    end
    return r;
  endfunction

  // A coefficient of the regular scan ends with its first-pass level
  function automatic step_t finish_regular(input step_t s, input logic [2:0] level, input block_t blk, input logic [12:0] groups);
    step_t r;
    logic  nz_next;
    r         = s;
    nz_next   = s.nz | (level != 3'd0);
    r.nz      = nz_next;
    r.qs      = blk.dep_quant ? qs_next(s.qs, level[0]) : 2'd0;
    r.plvl2   = s.plvl;
    r.plvl    = level;
    r.lvl     = 4'd0;
    r.is_last = 1'b0;
    r.big     = s.big | (level > 3'd3);
    if (s.pos == 4'd0) begin
      if (nz_next) begin
        r.kind = K_BYP;
        r.dec  = 1'b0;
      end
      else begin
        r = leave_group(r, groups);
      end
    end
    else if (s.budget < 11'd4) begin
      r.kind = K_BYP;
      r.dec  = 1'b1;
      r.pos  = s.pos - 4'd1;
    end
    else begin
      r.pos = s.pos - 4'd1;
      if (s.pos == 4'd1 && s.infer && level == 3'd0) begin
        r.kind = K_GT1;
        r.lvl  = 4'd1;
      end
      else begin
        r.kind = K_SIG;
      end
    end
    return r;
  endfunction

  // Transform skip: the first pass of a coefficient ends
  function automatic step_t finish_ts_pass1(input step_t s, input logic [3:0] level, input logic sign, input logic [12:0] groups);
    step_t r;
    r           = s;
    r.nz        = s.nz | (level != 4'd0);
    r.plvl2     = s.plvl;
    r.plvl      = (level != 4'd0) ? 3'd1 : 3'd0;
    r.psgn2     = s.psgn;
    r.psgn      = sign;
    r.lvl       = 4'd0;
    r.sgn       = 1'b0;
    r.pass1_end = {1'b0, s.pos};
    if (level > 4'd1) begin
      r.gt1_mask[s.pos] = 1'b1;
    end
    if (s.pos == 4'd15 || s.budget < 11'd4) begin
      r = ts_pass2(r, 5'h1F, groups);
    end
    else begin
      r.pos  = s.pos + 4'd1;
      r.kind = K_SIG;
      if (s.pos == 4'd14 && s.infer && level == 4'd0) begin
        r.kind = K_SGN;
        r.lvl  = 4'd1;
      end
    end
    return r;
  endfunction

  function automatic step_t step_next(input step_t s, input logic b, input block_t blk, input logic [12:0] groups);
    step_t      r;
    logic [3:0] prefix;
    r = s;
    case (s.kind)
      K_LASTX: begin
        if (b && (s.cnt + 4'd1 < blk.last_max_x)) begin
          r.cnt = s.cnt + 4'd1;
        end
        else begin
          r.kind = K_LASTY;
          r.pfx  = s.cnt + 4'(b);
          r.cnt  = 4'd0;
        end
      end
      K_LASTY: begin
        if (b && (s.cnt + 4'd1 < blk.last_max_y)) begin
          r.cnt = s.cnt + 4'd1;
        end
        else begin
          prefix = s.cnt + 4'(b);
          r.kind = K_LPOS;
          r.cnt  = prefix;
          // A last position inside the first group needs no suffix and no
          // position step
          if (s.pfx < 4'd4 && prefix < 4'd4) begin
            r.kind    = K_GT1;
            r.lvl     = 4'd1;
            r.is_last = 1'b1;
            r.infer   = 1'b0;
            r.nz      = 1'b0;
            r.big     = 1'b0;
            r.plvl    = 3'd0;
            r.plvl2   = 3'd0;
            r.xs      = 3'd0;
            r.ys      = 3'd0;
            r.pos     = scan_pos(s.pfx[1:0], prefix[1:0]);
            r.gofs    = blk.luma ? 5'd0 : 5'd21;
          end
        end
      end
      K_LPOS: begin
        r.kind    = K_GT1;
        r.lvl     = 4'd1;
        r.is_last = 1'b1;
        r.infer   = 1'b0;
        r.nz      = 1'b0;
        r.big     = 1'b0;
        r.plvl    = 3'd0;
        r.plvl2   = 3'd0;
      end
      K_SBF: begin
        if (blk.ts) begin
          if (b) begin
            r = enter_group_ts(s);
            r.none_coded = 1'b0;
          end
          else begin
            r = leave_group_ts(s, groups);
          end
        end
        else if (b) begin
          r = enter_group(s, 1'b1);
        end
        else begin
          r = leave_group(s, groups);
        end
      end
      K_SIG: begin
        r.budget = s.budget - 11'd1;
        if (blk.ts) begin
          if (b) begin
            r.kind  = K_SGN;
            r.lvl   = 4'd1;
            r.infer = 1'b0;
          end
          else begin
            r = finish_ts_pass1(r, 4'd0, 1'b0, groups);
          end
        end
        else if (b) begin
          r.kind  = K_GT1;
          r.lvl   = 4'd1;
          r.infer = 1'b0;
        end
        else begin
          r = finish_regular(r, 3'd0, blk, groups);
        end
      end
      K_SGN: begin
        r.budget = s.budget - 11'd1;
        r.kind   = K_GT1;
        r.sgn    = b;
      end
      K_GT1: begin
        r.budget = s.budget - 11'd1;
        if (b) begin
          r.kind = K_PAR;
          r.lvl  = 4'd2;
        end
        else if (blk.ts) begin
          r = finish_ts_pass1(r, 4'd1, s.sgn, groups);
        end
        else begin
          r = finish_regular(r, 3'd1, blk, groups);
        end
      end
      K_PAR: begin
        r.budget = s.budget - 11'd1;
        if (blk.ts) begin
          r = finish_ts_pass1(r, 4'd2 + 4'(b), s.sgn, groups);
        end
        else begin
          r.kind = K_GT3;
          r.lvl  = 4'd2 + 4'(b);
        end
      end
      K_GT3: begin
        r.budget = s.budget - 11'd1;
        r = finish_regular(r, 3'(s.lvl) + {1'b0, b, 1'b0}, blk, groups);
      end
      K_GTX: begin
        r.budget = s.budget - 11'd1;
        if (b && s.cnt == 4'd4) begin
          r.big = 1'b1;
        end
        if (b && s.cnt != 4'd4) begin
          r.cnt = s.cnt + 4'd1;
        end
        else begin
          r = ts_pass2(r, {1'b0, s.pos}, groups);
        end
      end
      K_BYP: begin
        if (blk.ts) begin
          r = leave_group_ts(s, groups);
        end
        else begin
          r = leave_group(s, groups);
        end
      end
      default: begin
        r = s;
      end
    endcase
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  block_t          block_q;
  logic [5:0]      group_last_q;
  step_t           cur_q;
  logic            cur_ready;
  logic            cur_avail;
  step_t [1:0]     next_q;
  logic [1:0][7:0] next_index;
  logic [1:0]      next_avail;
  logic [1:0]      next_conflict;
  logic [1:0]      stretch_phase;
  logic            running;
  logic [2:0]      suffix_left;
  logic [5:0]      suffix_bits;
  logic [2:0]      cur_class;

  assign block = block_q;
  assign cur   = cur_q;
  assign busy  = running | error_flag | ts_first_enter;

  // Coded-group flags and bin 0 of the y prefix take their contexts from
  // registers in the context store, never from a read-ahead word
  function automatic logic held_context(input step_t s);
    return (s.kind == K_SBF) | ((s.kind == K_LASTY) & (s.cnt == 4'd0));
  endfunction

  function automatic logic needs_context(input step_t s);
    return (s.kind == K_LASTX) | (s.kind == K_LASTY) | (s.kind == K_SBF) | (s.kind == K_SIG)
         | (s.kind == K_GT1) | (s.kind == K_PAR) | (s.kind == K_GT3) | (s.kind == K_SGN) | (s.kind == K_GTX);
  endfunction

  // Returns {context step, bypass stretch, last position}
  function automatic logic [2:0] kind_class(input logic [3:0] kind);
    step_t s;
    s      = '0;
    s.kind = kind;
    return {needs_context(s), kind == K_BYP, kind == K_LPOS};
  endfunction

  // ---------------------------------------------------------------------------
  // Last position
  // ---------------------------------------------------------------------------

  // Group and scan position of the last coefficient from the prefixes and
  // the suffix bits taken so far. It is registered with every suffix bit, so
  // the cycle after the suffix starts from a register.
  function automatic logic [9:0] last_place(input step_t s, input logic [5:0] bits);
    logic [2:0] x_length;
    logic [2:0] y_length;
    logic [5:0] bits_x;
    logic [5:0] bits_y;
    logic [4:0] x;
    logic [4:0] y;
    x_length = (s.pfx > 4'd3) ? 3'((s.pfx >> 1) - 4'd1) : 3'd0;
    y_length = (s.cnt > 4'd3) ? 3'((s.cnt >> 1) - 4'd1) : 3'd0;
    bits_x   = bits >> y_length;
    bits_y   = bits & ((6'd1 << y_length) - 6'd1);
    // The suffix never reaches the prefix bits, so an OR places it
    x        = (s.pfx > 4'd3) ? 5'(({4'd0, 1'b1, s.pfx[0]} << x_length) | bits_x) : {1'b0, s.pfx};
    y        = (s.cnt > 4'd3) ? 5'(({4'd0, 1'b1, s.cnt[0]} << y_length) | bits_y) : {1'b0, s.cnt};
    return {x[4:2], y[4:2], scan_pos(x[1:0], y[1:0])};
  endfunction

  logic [5:0] suffix_bits_next;
  logic [9:0] last_place_q;
  step_t      last_first;

  assign suffix_bits_next = arith_bypass_two ? {suffix_bits[3:0], bypass_bins[0], bypass_bins[1]}
                                             : {suffix_bits[4:0], bypass_bins[0]};

  // The gt1 step of the last coefficient, built as step_next builds it from
  // the position step. It is used only while the position step is current.
  always_comb begin
    last_first         = cur_q;
    last_first.kind    = K_GT1;
    last_first.lvl     = 4'd1;
    last_first.is_last = 1'b1;
    last_first.infer   = 1'b0;
    last_first.nz      = 1'b0;
    last_first.big     = 1'b0;
    last_first.plvl    = 3'd0;
    last_first.plvl2   = 3'd0;
    last_first.xs      = last_place_q[9:7];
    last_first.ys      = last_place_q[6:4];
    last_first.pos     = last_place_q[3:0];
    last_first.gofs    = block_q.luma ? 5'd0 : 5'd21;
  end

  // ---------------------------------------------------------------------------
  // Cycle modes
  // ---------------------------------------------------------------------------

  logic mode_decode;
  logic mode_restart;
  logic mode_stretch;
  logic mode_last;
  logic last_ready;

  // The cycle mode selects the base of every candidate lookup, so it is
  // registered one-hot from the next state of the registers it depends on.
  // The kind of the current step is held decoded for it (cur_class).
  // Returns {decode, restart, stretch at its first step, stretch after it,
  // last position}
  function automatic logic [4:0] cycle_mode(input logic run, input logic [2:0] class_bits, input logic ready,
                                            input logic [1:0] phase);
    return {run & class_bits[2] & ready, run & class_bits[2] & ~ready, run & class_bits[1] & (phase == 2'd0),
            run & class_bits[1] & (phase != 2'd0), run & class_bits[0]};
  endfunction

  logic [4:0] mode_q;

  assign mode_decode  = mode_q[4];
  assign mode_restart = mode_q[3];
  assign mode_stretch = mode_q[2] | mode_q[1];
  assign mode_last    = mode_q[0];
  assign last_ready   = mode_last & (suffix_left == 3'd0);

  assign restart = mode_restart;
  assign stretch = mode_stretch;
  assign anchor  = mode_last ? last_first : cur_q;

  // Steps whose successors are looked up in this cycle

  always_comb begin
    base = next_q;
    if (mode_q[3] || mode_q[2]) begin
      base[0] = cur_q;
      base[1] = cur_q;
    end
    else if (mode_q[1]) begin
      base[1] = next_q[0];
    end
    else if (mode_last) begin
      base[0] = last_first;
      base[1] = last_first;
    end
  end

  // Group after each base. A base lies in the current group or the one
  // after it, except the first coefficient after the last position.
  logic [6:0]      follow_one;
  logic [6:0]      follow_two;
  logic [6:0]      last_follow;
  logic [1:0][6:0] base_follow;

  assign last_follow = group_follow(last_place_q[9:7], last_place_q[6:4], 1'b0, group_last_q);

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (mode_last) begin
        base_follow[a] = last_follow;
      end
      else if (base[a].xs == cur_q.xs && base[a].ys == cur_q.ys) begin
        base_follow[a] = follow_one;
      end
      else begin
        base_follow[a] = follow_two;
      end
    end
  end

  step_t [1:0][1:0] candidate_full;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        candidate[a][x]           = step_next(base[a], x[0], block_q, {base_follow[a], group_last_q});
        candidate_full[a][x]      = candidate[a][x];
        candidate_full[a][x].gofs = candidate_gofs[a][x];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read addresses for the step after next
  // ---------------------------------------------------------------------------

  logic [1:0][1:0] candidate_need;
  logic [1:0]      path_a_enable;
  logic [1:0][5:0] path_a_address;
  logic [1:0]      path_b_enable;
  logic [1:0][5:0] path_b_address;
  logic [1:0][1:0] path_avail;
  logic [1:0][1:0] path_conflict;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        candidate_need[a][x] = needs_context(candidate[a][x]) & ~held_context(candidate[a][x]);
      end
    end
  end

  // One candidate word per memory and outcome; a second word in one memory
  // is left for an idle cycle. After a coded-group flag the word of the
  // coded outcome is taken first, otherwise that of outcome 0.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic       swap;
      logic       take0;
      logic       take1;
      logic [7:0] index0;
      logic [7:0] index1;
      logic [1:0] avail;
      logic       conflict;
      swap   = (base[a].kind == K_SBF);
      index0 = swap ? candidate_index[a][1] : candidate_index[a][0];
      index1 = swap ? candidate_index[a][0] : candidate_index[a][1];
      take0  = swap ? (candidate_need[a][1] & candidate_valid[a][1]) : (candidate_need[a][0] & candidate_valid[a][0]);
      take1  = swap ? (candidate_need[a][0] & candidate_valid[a][0]) : (candidate_need[a][1] & candidate_valid[a][1]);
      avail[0] = swap ? ~candidate_need[a][1] : ~candidate_need[a][0];
      avail[1] = swap ? ~candidate_need[a][0] : ~candidate_need[a][1];
      conflict = 1'b0;
      path_a_enable[a]  = 1'b0;
      path_b_enable[a]  = 1'b0;
      path_a_address[a] = index0[6:1];
      path_b_address[a] = index0[6:1];
      if (take0) begin
        avail[0] = 1'b1;
        if (index0[7]) begin
          path_b_enable[a] = 1'b1;
        end
        else begin
          path_a_enable[a] = 1'b1;
        end
      end
      if (take1) begin
        if (index1[7]) begin
          if (!path_b_enable[a]) begin
            path_b_enable[a]  = 1'b1;
            path_b_address[a] = index1[6:1];
            avail[1]          = 1'b1;
          end
          else begin
            avail[1] = (path_b_address[a] == index1[6:1]);
            conflict = (path_b_address[a] != index1[6:1]);
          end
        end
        else begin
          if (!path_a_enable[a]) begin
            path_a_enable[a]  = 1'b1;
            path_a_address[a] = index1[6:1];
            avail[1]          = 1'b1;
          end
          else begin
            avail[1] = (path_a_address[a] == index1[6:1]);
            conflict = (path_a_address[a] != index1[6:1]);
          end
        end
      end
      path_avail[a]    = swap ? {avail[0], avail[1]} : avail;
      path_conflict[a] = swap ? {1'b0, conflict} : {conflict, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Per-cycle control
  // ---------------------------------------------------------------------------

  logic            next_ok;
  logic            restart_hit;
  logic [7:0]      cur_read_index;
  logic [1:0]      byp_count;

  assign next_ok     = ~needs_context(next_q[bin]) | held_context(next_q[bin]) | next_avail[bin];
  assign restart_hit = cur_valid_fresh & ((cur_q.kind == K_SBF)
                                          | (cur_avail & (cur_read_index[7:1] == cur_index_fresh[7:1])));

  always_comb begin
    select          = 1'b0;
    read_a_enable   = 2'b00;
    read_b_enable   = 2'b00;
    read_a_address  = path_a_address;
    read_b_address  = path_b_address;
    load            = 1'b0;
    load_index      = next_index;
    arith_regular   = 1'b0;
    arith_bypass    = 1'b0;
    arith_bypass_two = 1'b0;

    if (block_start) begin
      read_a_enable[0]  = ~first_index[7];
      read_b_enable[0]  = first_index[7];
      read_a_address[0] = first_index[6:1];
      read_b_address[0] = first_index[6:1];
    end
    else if (mode_decode) begin
      select        = bin;
      arith_regular = 1'b1;
      load          = ~stall;
      for (int a = 0; a < 2; a++) begin
        if (~needs_context(next_q[a]) | held_context(next_q[a]) | next_avail[a]) begin
          read_a_enable[a] = path_a_enable[a];
          read_b_enable[a] = path_b_enable[a];
        end
        else begin
          read_a_enable[a]  = ~next_index[a][7];
          read_b_enable[a]  = next_index[a][7];
          read_a_address[a] = next_index[a][6:1];
          read_b_address[a] = next_index[a][6:1];
        end
      end
      // A bin that waits for bitstream keeps the words read for it, so the
      // memories are not read again until it is decoded
      if (stall) begin
        read_a_enable = 2'b00;
        read_b_enable = 2'b00;
      end
    end
    else if (mode_restart) begin
      load_index[0] = cur_index_fresh;
      if (restart_hit) begin
        load             = 1'b1;
        read_a_enable[0] = path_a_enable[0];
        read_b_enable[0] = path_b_enable[0];
      end
      else if (cur_valid_fresh) begin
        read_a_enable[0]  = ~cur_index_fresh[7];
        read_b_enable[0]  = cur_index_fresh[7];
        read_a_address[0] = cur_index_fresh[6:1];
        read_b_address[0] = cur_index_fresh[6:1];
      end
    end
    else if (mode_stretch) begin
      arith_bypass     = stretch_bypass;
      arith_bypass_two = stretch_bypass_two;
      if (stretch_phase == 2'd0) begin
        read_a_enable[0]  = path_a_enable[0];
        read_b_enable[0]  = path_b_enable[0];
      end
      else begin
        load             = (stretch_phase == 2'd1);
        read_a_enable[0] = path_a_enable[1];
        read_b_enable[0] = path_b_enable[1];
        read_a_address[0] = path_a_address[1];
        read_b_address[0] = path_b_address[1];
      end
    end
    else if (mode_last) begin
      if (suffix_left != 3'd0) begin
        arith_bypass     = 1'b1;
        arith_bypass_two = (suffix_left != 3'd1);
      end
      else begin
        load             = 1'b1;
        load_index[0]    = {1'b1, 7'(CTX_GTX - 128)} + {3'd0, last_first.gofs};
        read_a_enable[0] = path_a_enable[0];
        read_b_enable[0] = path_b_enable[0];
      end
    end
  end

  assign byp_count = arith_bypass_two ? 2'd2 : 2'd1;
  assign write     = mode_decode & ~stall;

  // ---------------------------------------------------------------------------
  // Level file writes
  // ---------------------------------------------------------------------------

  always_comb begin
    commit         = 1'b0;
    commit_pos     = cur_q.pos;
    commit_level   = cur_q.lvl;
    commit_sign    = cur_q.sgn;
    commit_qs_high = cur_q.qs[1];
    commit_add     = 1'b0;
    if (mode_decode && !stall) begin
      case (cur_q.kind)
        K_SIG: begin
          commit       = ~bin;
          commit_level = 4'd0;
        end
        K_GT1: begin
          commit       = ~bin | block_q.ts;
          commit_level = block_q.ts ? {3'd0, 1'b1} + 4'(bin) : 4'd1;
        end
        K_PAR: begin
          commit       = block_q.ts;
          commit_level = 4'd2 + 4'(bin);
        end
        K_GT3: begin
          commit       = 1'b1;
          commit_level = cur_q.lvl + {2'd0, bin, 1'b0};
        end
        K_SGN: begin
          commit       = 1'b1;
          commit_level = 4'd1;
          commit_sign  = bin;
        end
        K_GTX: begin
          commit       = bin;
          commit_add   = 1'b1;
        end
        default: begin
          commit = 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic  advance;
  step_t cur_next;
  step_t after_bypass;
  logic  enter_check;
  logic  early_last;

  assign advance = ~stall;

  // Step after a stretch taken straight from the current one, so that only
  // its context offset goes through the candidate lookup
  always_comb begin
    after_bypass      = block_q.ts ? leave_group_ts(cur_q, {follow_one, group_last_q})
                                     : leave_group(cur_q, {follow_one, group_last_q});
    after_bypass.gofs = candidate_gofs[0][0];
  end

  always_comb begin
    cur_next = cur_q;
    if (mode_decode) begin
      cur_next = next_q[bin];
    end
    else if (mode_stretch && stretch_done) begin
      cur_next = (stretch_phase == 2'd0) ? after_bypass : next_q[0];
    end
    else if (last_ready) begin
      cur_next = last_first;
    end
  end

  assign early_last  = mode_decode & (cur_q.kind == K_LASTY) & (cur_next.kind == K_GT1);
  assign enter_check = running & advance & ~ts_first_enter & (cur_next.kind != K_END)
                     & ((cur_next.xs != cur_q.xs) | (cur_next.ys != cur_q.ys) | last_ready | early_last);

  assign group_enter = enter_check | ts_first_enter;
  assign group_first = last_ready | ts_first_enter | early_last;
  assign group_x     = ts_first_enter ? 3'd0 : cur_next.xs;
  assign group_y     = ts_first_enter ? 3'd0 : cur_next.ys;

  // A coded group left without a bypass stretch still writes its rows
  assign zero_group = mode_decode & ~stall & (cur_next.kind != K_BYP)
                    & ((cur_q.kind == K_SIG) | (cur_q.kind == K_GT1) | (cur_q.kind == K_GT3)
                       | (cur_q.kind == K_PAR) | (cur_q.kind == K_SGN) | (cur_q.kind == K_GTX))
                    & ((cur_next.xs != cur_q.xs) | (cur_next.ys != cur_q.ys) | (cur_next.kind == K_END));
  assign zero_x     = cur_q.xs;
  assign zero_y     = cur_q.ys;
  assign group_coded = running & advance & ((cur_next.kind == K_SIG) | (cur_next.kind == K_GT1) | (cur_next.kind == K_SGN)
                                          | (cur_next.kind == K_BYP) | (cur_next.kind == K_GTX));

  logic [5:0] group_last_decoded;

  assign group_last_decoded = {3'((4'd1 << block_decoded.groups_x_log2) - 4'd1),
                               3'((4'd1 << block_decoded.groups_y_log2) - 4'd1)};

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_q      <= block_decoded;
      group_last_q <= group_last_decoded;
    end
  end

  // Groups after the current one, moved along as the current group changes
  logic [6:0] start_one;
  logic [6:0] last_two;
  logic       group_moves;

  assign start_one   = group_follow(3'd0, 3'd0, block_decoded.ts, group_last_decoded);
  assign last_two    = group_follow(last_follow[5:3], last_follow[2:0], 1'b0, group_last_q);
  assign group_moves = (cur_next.xs != cur_q.xs) | (cur_next.ys != cur_q.ys);

  always_ff @(posedge clk) begin
    if (block_start) begin
      follow_one <= start_one;
      follow_two <= group_follow(start_one[5:3], start_one[2:0], block_decoded.ts, group_last_decoded);
    end
    else if (running && advance && !tb_done && !level_error) begin
      if (last_ready) begin
        follow_one <= last_follow;
        follow_two <= last_two;
      end
      else if (group_moves) begin
        follow_one <= follow_two;
        follow_two <= group_follow(follow_two[5:3], follow_two[2:0], block_q.ts, group_last_q);
      end
    end
  end

  // Block start: the first step and its word

  always_comb begin
    first_step        = '0;
    first_step.budget = budget_start;
    if (block_decoded.ts) begin
      first_step.kind       = K_SBF;
      first_step.none_coded = 1'b1;
      if (zo_width == 3'd2 && zo_height == 3'd2) begin
        first_step = enter_group_ts(first_step);
      end
      first_index = first_step.kind == K_SBF ? 8'(CTX_SB_CODED + 4) : 8'(CTX_SIG + 60);
    end
    else begin
      first_step.kind = K_LASTX;
      first_index     = 8'(CTX_LAST_X) + {3'd0, block_decoded.last_offset_x};
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      ts_first_enter <= 1'b0;
    end
    else begin
      ts_first_enter <= block_start & ~desc_illegal & block_decoded.ts;
    end
  end

  // Next state of the registers that set the cycle mode, so that the mode
  // itself can be registered
  logic       running_next;
  logic       cur_ready_next;
  logic [1:0] stretch_phase_next;
  logic [2:0] cur_class_next;

  always_comb begin
    running_next       = running;
    cur_ready_next     = cur_ready;
    stretch_phase_next = stretch_phase;
    cur_class_next     = cur_class;
    if (rst) begin
      running_next       = 1'b0;
      cur_ready_next     = 1'b0;
      stretch_phase_next = 2'd0;
      cur_class_next     = 3'b000;
    end
    else if (block_start) begin
      running_next       = ~desc_illegal;
      cur_ready_next     = 1'b0;
      stretch_phase_next = 2'd0;
      cur_class_next     = desc_illegal ? 3'b000 : kind_class(first_step.kind);
    end
    else if (tb_done) begin
      running_next   = 1'b0;
      cur_class_next = 3'b000;
    end
    else if (running && level_error) begin
      cur_class_next = 3'b000;
    end
    else if (running && advance) begin
      cur_class_next = kind_class(cur_next.kind);
      if (mode_decode) begin
        cur_ready_next     = next_ok;
        stretch_phase_next = (next_ok && path_avail[bin][0]) ? 2'd1 : 2'd0;
      end
      else if (mode_restart) begin
        if (restart_hit) begin
          cur_ready_next = 1'b1;
        end
      end
      else if (mode_stretch) begin
        if (stretch_phase == 2'd0) begin
          if (candidate_valid[0][0] || !candidate_need[0][0]) begin
            stretch_phase_next = 2'd1;
          end
          if (stretch_done) begin
            cur_ready_next = ~candidate_need[0][0];
          end
        end
        else begin
          stretch_phase_next = 2'd2;
          if (stretch_done) begin
            cur_ready_next     = 1'b1;
            stretch_phase_next = 2'd0;
          end
        end
      end
      else if (mode_last) begin
        if (suffix_left == 3'd0) begin
          cur_ready_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    running       <= running_next;
    cur_ready     <= cur_ready_next;
    stretch_phase <= stretch_phase_next;
    cur_class     <= cur_class_next;
    mode_q        <= cycle_mode(running_next, cur_class_next, cur_ready_next, stretch_phase_next);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_avail     <= 1'b0;
      next_avail    <= 2'b00;
      suffix_left   <= 3'd0;
      cur_q.kind    <= K_NONE;
      error_flag    <= 1'b0;
    end
    else if (block_start) begin
      cur_q         <= desc_illegal ? '0 : first_step;
      if (desc_illegal) begin
        cur_q.kind <= K_END;
      end
      cur_avail      <= ~desc_illegal;
      cur_read_index <= first_index;
      next_avail     <= 2'b00;
      suffix_bits    <= 6'd0;
      last_place_q   <= 10'd0;
      error_flag     <= desc_illegal;
    end
    else if (tb_done) begin
      cur_q.kind <= K_NONE;
      error_flag <= 1'b0;
    end
    else if (running && level_error) begin
      cur_q.kind <= K_END;
      error_flag <= 1'b1;
    end
    else if (running && advance) begin
      cur_q     <= cur_next;

      if (mode_decode) begin
        cur_avail      <= ~next_ok;
        cur_read_index <= next_index[bin];
        next_q     <= candidate_full[bin];
        next_index <= candidate_index[bin];
        next_avail <= next_ok ? path_avail[bin] : 2'b00;
        next_conflict <= next_ok ? path_conflict[bin] : 2'b00;
        if (next_q[bin].kind == K_LPOS) begin
          suffix_left <= 3'((next_q[bin].pfx > 4'd3 ? (next_q[bin].pfx >> 1) - 4'd1 : 4'd0)
                          + (next_q[bin].cnt > 4'd3 ? (next_q[bin].cnt >> 1) - 4'd1 : 4'd0));
        end
      end
      else if (mode_restart) begin
        if (restart_hit) begin
          cur_avail  <= 1'b0;
          next_q     <= candidate_full[0];
          next_index <= candidate_index[0];
          next_avail <= path_avail[0];
          next_conflict <= path_conflict[0];
          cur_q.gofs <= cur_gofs_fresh;
        end
        else begin
          cur_avail      <= cur_valid_fresh;
          cur_read_index <= cur_index_fresh;
        end
      end
      else if (mode_stretch) begin
        if (stretch_phase == 2'd0) begin
          next_q     <= candidate_full[0];
          next_index <= candidate_index[0];
          next_avail <= path_avail[0];
          if (stretch_done) begin
            cur_avail      <= candidate_need[0][0] & path_avail[0][0];
            cur_read_index <= candidate_index[0][0];
          end
        end
        else begin
          next_avail    <= path_avail[1];
          next_conflict <= path_conflict[1];
          if (stretch_done) begin
            cur_avail     <= 1'b0;
            next_q        <= candidate_full[1];
            next_index    <= candidate_index[1];
          end
        end
      end
      else if (mode_last) begin
        if (suffix_left != 3'd0) begin
          suffix_left <= suffix_left - 3'(byp_count);
          suffix_bits  <= suffix_bits_next;
          last_place_q <= last_place(cur_q, suffix_bits_next);
        end
        else begin
          cur_avail     <= 1'b0;
          next_q        <= candidate_full[0];
          next_index    <= candidate_index[0];
          next_avail    <= path_avail[0];
          next_conflict <= path_conflict[0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of block
  // ---------------------------------------------------------------------------

  logic [2:0] end_code;
  logic       desc_illegal_q;

  assign tb_done      = (running | error_flag) & (cur_q.kind == K_END) & ~(block_start);
  assign arith_start  = block_start & ~desc_illegal;
  assign arith_finish = tb_done;
  assign end_code     = desc_illegal_q ? ERR_DESCRIPTOR : ERR_OVERFLOW;

  always_ff @(posedge clk) begin
    if (block_start) begin
      desc_illegal_q <= desc_illegal;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle cycles
  // ---------------------------------------------------------------------------

  // An idle cycle is allowed only where the two candidates of the step after
  // next lie in two words of one memory (T3): within one group, or after the
  // coded-group flag of the group before the first, whose outcome 0 leads to
  // position 15 of the first group (the model counts no idle there). Any
  // other idle cycle of a decoding or stretch cycle is flagged. The cycle
  // after a last-position suffix is not checked. It never has a bin, since it
  // loads the context of the last coefficient, and the model counts it.
  logic idle_listed;
  logic idle_now;

  assign idle_listed = next_conflict[bin]
                     & (((next_q[bin].xs == cur_q.xs) & (next_q[bin].ys == cur_q.ys) & (cur_q.kind != K_SBF))
                        | ((cur_q.kind == K_SBF) & (next_q[bin].xs == 3'd0) & (next_q[bin].ys == 3'd0)));
  assign idle_now    = (mode_decode & ~stall & ~next_ok & ~idle_listed)
                     | (mode_stretch & ~stall & stretch_done & (stretch_phase == 2'd0) & candidate_need[0][0]);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (mode_q == cycle_mode(running, cur_class, cur_ready, stretch_phase))
        else $error("cabac_resid_seq: registered cycle mode %b differs from the state", mode_q);
    end
  end

  // Every move of the current group outside the last position goes to the
  // group held as the next one
  always_ff @(posedge clk) begin
    if (!rst && running && advance && !tb_done && !level_error && !block_start && !last_ready && group_moves) begin
      assert (!follow_one[6] && cur_next.xs == follow_one[5:3] && cur_next.ys == follow_one[2:0])
        else $error("cabac_resid_seq: group %0d,%0d entered where %0d,%0d was expected",
                    cur_next.xs, cur_next.ys, follow_one[5:3], follow_one[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!idle_now)
        else $error("cabac_resid_seq: idle cycle before step kind %0d at group %0d,%0d position %0d",
                  next_q[bin].kind, next_q[bin].xs, next_q[bin].ys, next_q[bin].pos);
    end
  end

  // ---------------------------------------------------------------------------
  // LFNST and MTS parsing flags
  // ---------------------------------------------------------------------------

  // Each bit tells that the block clears one of LfnstDcOnly,
  // LfnstZeroOutSigCoeffFlag, MtsDcOnly and MtsZeroOutSigCoeffFlag (bits 0 to
  // 3). The last position is taken while its coefficient is decoded.
  logic transform_skip_q;
  logic last_group_later;
  logic last_pos_later;
  logic last_pos_high;
  logic far_group_coded;
  logic coded_kind;
  logic small_square;

  assign coded_kind = (cur_q.kind == K_SIG) | (cur_q.kind == K_GT1) | (cur_q.kind == K_PAR) | (cur_q.kind == K_GT3)
                    | (cur_q.kind == K_SGN) | (cur_q.kind == K_GTX) | (cur_q.kind == K_BYP);

  always_ff @(posedge clk) begin
    if (block_start) begin
      transform_skip_q <= desc_ts;
      far_group_coded  <= 1'b0;
    end
    else begin
      if (cur_q.is_last) begin
        last_group_later <= (cur_q.xs != 3'd0) | (cur_q.ys != 3'd0);
        last_pos_later   <= (cur_q.pos != 4'd0);
        last_pos_high    <= cur_q.pos[3];
      end
      if (running && coded_kind && (cur_q.xs[2] || cur_q.ys[2])) begin
        far_group_coded <= 1'b1;
      end
    end
  end

  assign small_square = (block_q.log2_width == block_q.log2_height) & (block_q.log2_width[2:1] == 2'b01);

  always_comb begin
    block_flags    = 4'd0;
    block_flags[0] = ~last_group_later & last_pos_later & ~transform_skip_q;
    block_flags[1] = last_group_later | (last_pos_high & small_square);
    block_flags[2] = (last_group_later | last_pos_later) & block_q.luma;
    block_flags[3] = far_group_coded & block_q.luma;
    if (error_flag || block_q.ts) begin
      block_flags = 4'd0;
    end
  end

  always_comb begin
    if (error_flag) begin
      tb_state = {1'b0, 1'b0, end_code, 1'b1, 26'd0};
    end
    else begin
      tb_state = {1'b0, 1'b0, 3'd0, 1'b0, 1'b0, arith_unread, arith_offset, arith_range};
    end
  end

endmodule

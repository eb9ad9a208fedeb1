// -----------------------------------------------------------------------------
// cabac_ctx_select.sv : context indices of the candidate steps
// -----------------------------------------------------------------------------

module cabac_ctx_select
  import cabac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 block_start,

  // Steps
  input  block_t               block,
  input  step_t                anchor,
  input  logic                 restart,
  input  step_t [1:0][1:0]     candidate,
  input  step_t [1:0]          base,

  // First-pass levels of the current group
  input  logic                 file_clear,
  input  logic                 commit,
  input  logic [3:0]           commit_pos,
  input  logic [3:0]           commit_level,
  input  logic                 commit_sign,
  input  logic                 commit_qs_high,
  input  logic                 commit_add,
  output logic [15:0][3:0]     file_level,
  output logic [15:0]          file_sign,
  output logic [15:0]          file_qs_high,

  // Neighbor groups
  input  edges_t               edges_cur,
  input  logic [7:0]           edges_cur_sign,
  input  logic                 edges_cur_valid,
  input  logic [1:0]           edges_cur_side_ok,
  input  edges_t               edges_next,
  input  logic [7:0]           edges_next_sign,
  input  logic                 edges_next_valid,
  input  logic [1:0]           edges_next_side_ok,
  input  logic                 next_right_is_cur,
  input  logic                 next_below_is_cur,
  input  logic [2:0]           next_x,
  input  logic [2:0]           next_y,
  input  logic [1:0]           sbf_inc_cur,
  input  logic [1:0]           sbf_inc_next,
  input  logic [1:0]           sbf_inc_next2,

  // Results
  output logic [1:0][1:0][7:0] candidate_index,
  output logic [1:0][1:0]      candidate_valid,
  output logic [1:0][1:0][4:0] candidate_gofs,
  output logic [7:0]           cur_index,
  output logic                 cur_valid,
  output logic [4:0]           cur_gofs
);

  // ---------------------------------------------------------------------------
  // Level file
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (file_clear) begin
        file_level[i] <= 4'd0;
        file_sign[i]  <= 1'b0;
      end
      else if (commit && commit_add && commit_pos == 4'(i)) begin
        file_level[i] <= file_level[i] + 4'd2;
      end
      else if (commit && commit_pos == 4'(i)) begin
        file_level[i]   <= commit_level;
        file_sign[i]    <= commit_sign;
        file_qs_high[i] <= commit_qs_high;
      end
    end
  end

  // Transform skip: nonzero flags and signs of the right column and bottom
  // row of the last coded group left, for the groups after it until the
  // level buffer holds them
  logic       keep_valid;
  logic [2:0] keep_x;
  logic [2:0] keep_y;
  logic [3:0] keep_col_nz;
  logic [3:0] keep_col_neg;
  logic [3:0] keep_row_nz;
  logic [3:0] keep_row_neg;
  logic       file_coded;

  always_comb begin
    file_coded = 1'b0;
    for (int i = 0; i < 16; i++) begin
      file_coded = file_coded | (file_level[i] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      keep_valid <= 1'b0;
    end
    else if (file_clear && block.ts && file_coded) begin
      keep_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (file_clear && block.ts && file_coded) begin
      keep_x <= anchor.xs;
      keep_y <= anchor.ys;
      for (int i = 0; i < 4; i++) begin
        keep_col_nz[i]  <= (file_level[scan_pos(2'd3, 2'(i))] != 4'd0);
        keep_col_neg[i] <= file_sign[scan_pos(2'd3, 2'(i))];
        keep_row_nz[i]  <= (file_level[scan_pos(2'(i), 2'd3)] != 4'd0);
        keep_row_neg[i] <= file_sign[scan_pos(2'(i), 2'd3)];
      end
    end
  end

  // Left and above groups of the current and the next group that the kept
  // edges cover
  logic keep_left_next;
  logic keep_above_next;
  logic keep_left_cur;
  logic keep_above_cur;
  logic ts_cover_next;
  logic ts_cover_cur;

  assign keep_left_next  = keep_valid & (keep_x + 3'd1 == next_x) & (keep_y == next_y);
  assign keep_above_next = keep_valid & (keep_x == next_x) & (keep_y + 3'd1 == next_y);
  assign keep_left_cur   = keep_valid & (keep_x + 3'd1 == anchor.xs) & (keep_y == anchor.ys);
  assign keep_above_cur  = keep_valid & (keep_x == anchor.xs) & (keep_y + 3'd1 == anchor.ys);
  assign ts_cover_next   = block.ts & (~sbf_inc_next[1] | next_right_is_cur | keep_left_next | edges_next_side_ok[1])
                         & (~sbf_inc_next[0] | next_below_is_cur | keep_above_next | edges_next_side_ok[0]);
  assign ts_cover_cur    = block.ts & (~sbf_inc_cur[1] | keep_left_cur | edges_cur_side_ok[1])
                         & (~sbf_inc_cur[0] | keep_above_cur | edges_cur_side_ok[0]);

  // Current group's edges in transform skip, with the kept edges and with
  // zeros for uncoded neighbors
  edges_t     edges_cur_ts;
  logic [7:0] cur_sign_ts;

  always_comb begin
    edges_cur_ts = edges_cur;
    cur_sign_ts  = edges_cur_sign;
    for (int i = 0; i < 4; i++) begin
      if (keep_left_cur || !sbf_inc_cur[1]) begin
        edges_cur_ts.right[0][i]   = {5'd0, keep_left_cur & keep_col_nz[i]};
        edges_cur_ts.right[1][i]   = 6'd0;
        edges_cur_ts.right_high[i] = 3'd0;
        cur_sign_ts[i]             = keep_left_cur & keep_col_neg[i];
      end
      if (keep_above_cur || !sbf_inc_cur[0]) begin
        edges_cur_ts.below[0][i]   = {5'd0, keep_above_cur & keep_row_nz[i]};
        edges_cur_ts.below[1][i]   = 6'd0;
        edges_cur_ts.below_high[i] = 3'd0;
        cur_sign_ts[4 + i]         = keep_above_cur & keep_row_neg[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Template of the regular scan
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] level_excess(input logic [2:0] value);
    return (value == 3'd0) ? 3'd0 : value - 3'd1;
  endfunction

  // Contexts use the sum only below 6 and the excess only below 5, so both
  // are kept in three bits and saturate at 7. Operands are summed at full
  // width and saturated once, to keep the adder a tree.
  function automatic logic [2:0] saturate(input logic [4:0] total);
    return (total > 5'd7) ? 3'd7 : total[2:0];
  endfunction

  // Sum over the five neighbors to the right and below, leaving out the two
  // scan positions after m, which the step itself carries. The excess (each
  // nonzero level less one) is summed beside it, so that the gtx offset needs
  // no subtraction after the sum.
  function automatic logic [5:0] template_regular(input logic [3:0] m, input logic [15:0][2:0] group,
                                                  input edges_t edges);
    logic [1:0] x;
    logic [1:0] y;
    logic [2:0] nx;
    logic [2:0] ny;
    logic [3:0] offset;
    logic [2:0] value;
    logic [4:0] sum;
    logic [4:0] excess;
    logic [3:0] q;
    x      = scan_x(m);
    y      = scan_y(m);
    sum    = 5'd0;
    excess = 5'd0;
    for (int k = 0; k < 5; k++) begin
      offset = template_offset(k);
      nx     = {1'b0, x} + {1'b0, offset[3:2]};
      ny     = {1'b0, y} + {1'b0, offset[1:0]};
      value = 3'd0;
      if (nx < 3'd4 && ny < 3'd4) begin
        q = scan_pos(nx[1:0], ny[1:0]);
        if (q != m + 4'd1 && q != m + 4'd2) begin
          value = group[q];
        end
      end
      else if (ny < 3'd4) begin
        value = tmpl_clip(edges.right[nx[0]][ny[1:0]]);
      end
      else if (nx < 3'd4) begin
        value = tmpl_clip(edges.below[ny[0]][nx[1:0]]);
      end
      else begin
        value = tmpl_clip(edges.corner);
      end
      sum    = sum + {2'd0, value};
      excess = excess + {2'd0, level_excess(value)};
    end
    return {saturate(excess), saturate(sum)};
  endfunction

  logic [15:0][2:0] group_clip;
  logic [15:0][2:0] zero_group;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      group_clip[i] = (file_level[i] > 4'd5) ? {2'b10, file_level[i][0]} : file_level[i][2:0];
    end
    zero_group = '0;
  end

  // Template sums of the current group. The neighbors inside the group are
  // added as their levels are written, so the position of this cycle only
  // selects a register. The neighbors in the edge registers are summed for
  // every position in parallel.
  function automatic logic template_member(input int m, input logic [3:0] q);
    logic [1:0] x;
    logic [1:0] y;
    logic [2:0] nx;
    logic [2:0] ny;
    logic [3:0] offset;
    logic [3:0] neighbor;
    logic       hit;
    x   = scan_x(4'(m));
    y   = scan_y(4'(m));
    hit = 1'b0;
    for (int k = 0; k < 5; k++) begin
      offset   = template_offset(k);
      nx       = {1'b0, x} + {1'b0, offset[3:2]};
      ny       = {1'b0, y} + {1'b0, offset[1:0]};
      neighbor = scan_pos(nx[1:0], ny[1:0]);
      if (nx < 3'd4 && ny < 3'd4 && neighbor != 4'(m + 1) && neighbor != 4'(m + 2) && q == neighbor) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic [5:0] template_add(input logic [5:0] a, input logic [5:0] b);
    return {saturate({2'd0, a[5:3]} + {2'd0, b[5:3]}), saturate({2'd0, a[2:0]} + {2'd0, b[2:0]})};
  endfunction

  // Positions 13 to 15 have no neighbor inside the group that the step does
  // not carry itself
  logic [12:0][5:0] inner_kept;
  logic [15:0][5:0] inner_sum;
  logic [15:0][5:0] edge_sum;
  logic [2:0]       commit_clip;

  assign commit_clip = (commit_level > 4'd5) ? {2'b10, commit_level[0]} : commit_level[2:0];
  assign inner_sum   = {18'd0, inner_kept};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 13; m++) begin
      if (file_clear) begin
        inner_kept[m] <= 6'd0;
      end
      else if (commit && !commit_add && template_member(m, commit_pos)) begin
        inner_kept[m] <= template_add(inner_kept[m], {level_excess(commit_clip), commit_clip});
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      edge_sum[m] = template_regular(4'(m), zero_group, edges_cur);
    end
  end

  // Next group's edges with the current group's levels where it is a neighbor.
  // Only the regular scan takes template sums, so its view leaves out the
  // transform skip corrections, which wait on the coded-group map.
  edges_t edges_next_regular;
  edges_t edges_next_view;

  always_comb begin
    edges_next_regular = edges_next;
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 2; c++) begin
        if (next_right_is_cur) begin
          edges_next_regular.right[c][i] = {3'd0, group_clip[scan_pos(2'(c), 2'(i))]};
        end
        if (next_below_is_cur) begin
          edges_next_regular.below[c][i] = {3'd0, group_clip[scan_pos(2'(i), 2'(c))]};
        end
      end
    end
  end

  always_comb begin
    edges_next_view = edges_next_regular;
    if (block.ts) begin
      for (int i = 0; i < 4; i++) begin
        if (keep_left_next || !sbf_inc_next[1]) begin
          edges_next_view.right[0][i]   = {5'd0, keep_left_next & keep_col_nz[i]};
          edges_next_view.right[1][i]   = 6'd0;
          edges_next_view.right_high[i] = 3'd0;
        end
        if (keep_above_next || !sbf_inc_next[0]) begin
          edges_next_view.below[0][i]   = {5'd0, keep_above_next & keep_row_nz[i]};
          edges_next_view.below[1][i]   = 6'd0;
          edges_next_view.below_high[i] = 3'd0;
        end
        if (next_right_is_cur) begin
          edges_next_view.right[0][i]   = {2'd0, file_level[scan_pos(2'd3, 2'(i))]};
          edges_next_view.right[1][i]   = 6'd0;
          edges_next_view.right_high[i] = 3'd0;
        end
        if (next_below_is_cur) begin
          edges_next_view.below[0][i]   = {2'd0, file_level[scan_pos(2'(i), 2'd3)]};
          edges_next_view.below[1][i]   = 6'd0;
          edges_next_view.below_high[i] = 3'd0;
        end
      end
    end
  end

  logic [7:0] next_sign_view;

  always_comb begin
    next_sign_view = edges_next_sign;
    for (int i = 0; i < 4; i++) begin
      if (block.ts && (keep_left_next || !sbf_inc_next[1])) begin
        next_sign_view[i] = keep_left_next & keep_col_neg[i];
      end
      if (block.ts && (keep_above_next || !sbf_inc_next[0])) begin
        next_sign_view[4 + i] = keep_above_next & keep_row_neg[i];
      end
      if (next_right_is_cur) begin
        next_sign_view[i] = file_sign[scan_pos(2'd3, 2'(i))];
      end
      if (next_below_is_cur) begin
        next_sign_view[4 + i] = file_sign[scan_pos(2'(i), 2'd3)];
      end
    end
  end

  // Template positions of this cycle, the two after the anchor in the
  // reverse scan, or the anchor itself and the one after it where the
  // anchor's own context is due (restart, coded-group flag). Transform skip
  // takes no template sums.
  logic       shifted;
  logic [3:0] m1;
  logic [3:0] m2;
  logic [3:0] anchor_minus_1;
  logic [3:0] anchor_minus_2;
  logic [5:0] t1;
  logic [5:0] t2;
  logic [5:0] t15;
  logic [5:0] t14;

  assign shifted        = restart | (anchor.kind == K_SBF);
  assign anchor_minus_1 = anchor.pos - 4'd1;
  assign anchor_minus_2 = anchor.pos - 4'd2;
  assign m1             = shifted ? anchor.pos : anchor_minus_1;
  assign m2             = shifted ? anchor_minus_1 : anchor_minus_2;

  assign t1  = template_add(inner_sum[m1], edge_sum[m1]);
  assign t2  = template_add(inner_sum[m2], edge_sum[m2]);
  assign t15 = template_regular(4'd15, zero_group, edges_next_regular);
  assign t14 = template_regular(4'd14, zero_group, edges_next_regular);

  // Position 15 of the first group after an uncoded flag of the group before
  // it: the neighbors lie in the group being left (right), the uncoded group
  // (below, zero) and the next group's right edge (corner).
  logic [5:0] t_first;
  logic       first_ok;

  always_comb begin
    logic       two_d;
    logic       coded;
    logic [2:0] v1;
    logic [2:0] v2;
    logic [2:0] v3;
    two_d    = (block.groups_x_log2 != 2'd0) & (block.groups_y_log2 != 2'd0);
    coded    = two_d & (anchor.kind == K_BYP);
    v1       = coded ? group_clip[scan_pos(2'd0, 2'd3)] : 3'd0;
    v2       = coded ? group_clip[scan_pos(2'd1, 2'd3)] : 3'd0;
    v3       = two_d ? tmpl_clip(edges_next_regular.right[0][0]) : 3'd0;
    t_first  = {saturate({2'd0, level_excess(v1)} + {2'd0, level_excess(v2)} + {2'd0, level_excess(v3)}),
                saturate({2'd0, v1} + {2'd0, v2} + {2'd0, v3})};
    first_ok = ~two_d | (edges_next_valid & (next_x == 3'd0) & (next_y == 3'd1)
                         & (anchor.xs == 3'd1) & (anchor.ys == 3'd0));
  end

  // ---------------------------------------------------------------------------
  // Transform skip neighbors: left and above
  // ---------------------------------------------------------------------------

  // Returns {left nonzero, left negative, above nonzero, above negative}.
  // An edge view holds the nonzero flags of the left column (0 to 3) and of
  // the upper row (4 to 7), then their signs.
  function automatic logic [3:0] neighbors_ts(input step_t s, input logic [15:0] level_nz,
                                              input logic [15:0] sign, input logic [15:0] view,
                                              input logic in_group_file);
    logic [1:0] x;
    logic [1:0] y;
    logic [3:0] q;
    logic       left_nz;
    logic       left_neg;
    logic       above_nz;
    logic       above_neg;
    x = scan_x(s.pos);
    y = scan_y(s.pos);
    if (x != 2'd0) begin
      q        = scan_pos(x - 2'd1, y);
      left_nz  = in_group_file & level_nz[q];
      left_neg = in_group_file & sign[q];
      // In the diagonal scan the left neighbor is never the position just
      // before, but may be the one before that
      if (q == s.pos - 4'd2) begin
        left_nz  = (s.plvl2 != 3'd0);
        left_neg = s.psgn2;
      end
    end
    else begin
      left_nz  = view[{2'd0, y}];
      left_neg = view[{2'b10, y}];
    end
    if (y != 2'd0) begin
      q         = scan_pos(x, y - 2'd1);
      above_nz  = in_group_file & level_nz[q];
      above_neg = in_group_file & sign[q];
      if (q == s.pos - 4'd1) begin
        above_nz  = (s.plvl != 3'd0);
        above_neg = s.psgn;
      end
      else if (q == s.pos - 4'd2) begin
        above_nz  = (s.plvl2 != 3'd0);
        above_neg = s.psgn2;
      end
    end
    else begin
      above_nz  = view[{2'b01, x}];
      above_neg = view[{2'b11, x}];
    end
    return {left_nz, left_neg & left_nz, above_nz, above_neg & above_nz};
  endfunction

  // Edge views of the current and the next group
  function automatic logic [15:0] edge_view(input edges_t edges, input logic [7:0] edge_sign);
    logic [15:0] view;
    for (int i = 0; i < 4; i++) begin
      view[i]     = (edges.right[0][i] != 6'd0) | (edges.right[1][i] != 6'd0) | (edges.right_high[i] != 3'd0);
      view[4 + i] = (edges.below[0][i] != 6'd0) | (edges.below[1][i] != 6'd0) | (edges.below_high[i] != 3'd0);
    end
    view[15:8] = edge_sign;
    return view;
  endfunction

  // ---------------------------------------------------------------------------
  // Context index of one step
  // ---------------------------------------------------------------------------

  // Returns {valid, gofs, index}
  function automatic logic [13:0] context_of(input step_t s, input logic fresh, input block_t blk,
                                             input step_t anc, input logic [3:0] pos1, input logic [3:0] pos2,
                                             input logic [5:0] tmpl1, input logic [5:0] tmpl2,
                                             input logic [5:0] tmpl15, input logic [5:0] tmpl14,
                                             input logic [5:0] tmpl_first, input logic tmpl_first_ok,
                                             input logic cur_ok, input logic next_ok,
                                             input logic [1:0] inc_cur, input logic [1:0] inc_next,
                                             input logic [1:0] inc_next2, input logic [2:0] nx, input logic [2:0] ny,
                                             input logic [3:0] ts_nb,
                                             input step_t b);
    logic       in_cur;
    logic       valid;
    logic       use_tmpl;
    logic [5:0] tmpl;
    logic [4:0] sum;
    logic [4:0] excess;
    logic [3:0] group_sum;
    logic       diag_zero;
    logic       diag_below_2;
    logic       diag_below_3;
    logic       diag_below_5;
    logic       diag_below_10;
    logic [1:0] qs_class;
    logic [1:0] sig_ofs;
    logic [2:0] gt_ofs;
    logic [4:0] gofs;
    logic [7:0] index;
    logic [1:0] inc;
    logic [3:0] nb;
    logic [1:0] sign_ctx;

    in_cur   = (s.xs == anc.xs) && (s.ys == anc.ys);
    valid    = 1'b1;
    gofs     = s.gofs;
    index    = 8'd0;
    tmpl     = 6'd0;
    use_tmpl = (s.kind == K_SIG) || (((s.kind == K_GT1) || (s.kind == K_PAR) || (s.kind == K_GT3)) && !s.is_last
                                     && (fresh || !in_cur || s.pos != anc.pos));

    // Template of the step's position; before the first group nothing is
    // decoded, so only the levels the step carries count
    if (anc.kind == K_LASTY) begin
      tmpl = 6'd0;
    end
    else if (in_cur) begin
      if (s.pos == pos1) begin
        tmpl = tmpl1;
      end
      else if (s.pos == pos2) begin
        tmpl = tmpl2;
      end
      else begin
        valid = !use_tmpl;
      end
      valid = valid & (cur_ok | !use_tmpl);
    end
    else begin
      if (s.pos == 4'd15) begin
        tmpl = tmpl15;
      end
      else if (s.pos == 4'd14) begin
        tmpl = tmpl14;
      end
      else begin
        valid = !use_tmpl;
      end
      // Only the group right after the current one has its edges fetched,
      // and the first group where the flag before it is decoded
      if (!blk.ts && b.kind == K_SBF && s.xs == 3'd0 && s.ys == 3'd0 && s.pos == 4'd15
          && (nx != 3'd0 || ny != 3'd0)) begin
        tmpl  = tmpl_first;
        valid = tmpl_first_ok | !use_tmpl;
      end
      else begin
        valid = valid & ((next_ok & (s.xs == nx) & (s.ys == ny)) | !use_tmpl);
      end
    end

    // Levels of the two positions just before in the scan come with the step
    sum    = {2'd0, tmpl[2:0]};
    excess = {2'd0, tmpl[5:3]};
    nb     = {scan_nb2(s.pos), scan_nb1(s.pos), 2'b00};
    if (nb[2]) begin
      sum    = sum + {2'd0, s.plvl};
      excess = excess + {2'd0, level_excess(s.plvl)};
    end
    if (nb[3]) begin
      sum    = sum + {2'd0, s.plvl2};
      excess = excess + {2'd0, level_excess(s.plvl2)};
    end

    // Diagonal classes from the group sum and the scan position
    group_sum     = {1'b0, s.xs} + {1'b0, s.ys};
    diag_zero     = (group_sum == 4'd0) && (s.pos == 4'd0);
    diag_below_2  = (group_sum == 4'd0) && (s.pos < 4'd3);
    diag_below_3  = (group_sum == 4'd0) && (s.pos < 4'd6);
    diag_below_5  = ((group_sum == 4'd0) && (s.pos < 4'd13)) || ((group_sum == 4'd1) && (s.pos == 4'd0));
    diag_below_10 = (group_sum == 4'd0) || ((group_sum == 4'd1) && (s.pos != 4'd15))
                 || ((group_sum == 4'd2) && (s.pos < 4'd3));
    qs_class  = (s.qs == 2'd3) ? 2'd2 : ((s.qs == 2'd2) ? 2'd1 : 2'd0);
    sig_ofs   = (sum > 5'd5) ? 2'd3 : 2'((sum + 5'd1) >> 1);
    gt_ofs    = (excess > 5'd4) ? 3'd4 : excess[2:0];

    if (s.is_last) begin
      gofs = blk.luma ? 5'd0 : 5'd21;
    end
    else if (use_tmpl && !blk.ts) begin
      if (blk.luma) begin
        gofs = 5'd1 + {2'd0, gt_ofs} + (diag_zero ? 5'd15 : diag_below_3 ? 5'd10 : diag_below_10 ? 5'd5 : 5'd0);
      end
      else begin
        gofs = 5'd22 + {2'd0, gt_ofs} + (diag_zero ? 5'd5 : 5'd0);
      end
    end

    // Transform skip neighbors. The first sig of an inferred last group
    // outside the current group has only uncoded groups beside it.
    nb = (s.none_coded && !in_cur) ? 4'd0 : ts_nb;
    if (nb[3] && nb[1]) begin
      sign_ctx = (nb[2] != nb[0]) ? 2'd0 : (nb[2] ? 2'd2 : 2'd1);
    end
    else if (nb[3]) begin
      sign_ctx = nb[2] ? 2'd2 : 2'd1;
    end
    else if (nb[1]) begin
      sign_ctx = nb[0] ? 2'd2 : 2'd1;
    end
    else begin
      sign_ctx = 2'd0;
    end

    if (s.kind == K_SBF) begin
      if (s.xs == anc.xs && s.ys == anc.ys) begin
        inc = inc_cur;
      end
      else if (s.xs == nx && s.ys == ny) begin
        inc = inc_next;
      end
      else begin
        inc = inc_next2;
      end
      // The step before it may be in a group just found coded, whose flag is
      // not in the map yet
      if (b.kind == K_SIG || b.kind == K_GT1 || b.kind == K_PAR || b.kind == K_GT3 || b.kind == K_SGN
          || b.kind == K_GTX || b.kind == K_BYP) begin
        if (blk.ts) begin
          if (b.xs + 3'd1 == s.xs && b.ys == s.ys) begin
            inc[1] = 1'b1;
          end
          if (b.xs == s.xs && b.ys + 3'd1 == s.ys) begin
            inc[0] = 1'b1;
          end
        end
        else begin
          if (b.xs == s.xs + 3'd1 && b.ys == s.ys) begin
            inc[1] = 1'b1;
          end
          if (b.xs == s.xs && b.ys == s.ys + 3'd1) begin
            inc[0] = 1'b1;
          end
        end
      end
    end
    else begin
      inc = 2'd0;
    end

    case (s.kind)
      K_LASTX: index = 8'(CTX_LAST_X) + {3'd0, blk.last_offset_x} + {4'd0, s.cnt >> blk.last_shift_x};
      K_LASTY: index = 8'(CTX_LAST_Y) + {3'd0, blk.last_offset_y} + {4'd0, s.cnt >> blk.last_shift_y};
      K_SBF: begin
        if (blk.ts) begin
          index = 8'(CTX_SB_CODED + 4) + {7'd0, inc[1]} + {7'd0, inc[0]};
        end
        else begin
          index = 8'(CTX_SB_CODED) + (blk.luma ? 8'd0 : 8'd2) + {7'd0, inc != 2'd0};
        end
      end
      K_SIG: begin
        if (blk.ts) begin
          index = 8'(CTX_SIG + 60) + {7'd0, nb[3]} + {7'd0, nb[1]};
        end
        else if (blk.luma) begin
          index = 8'(CTX_SIG) + {4'd0, qs_class, 2'b00} + {3'd0, qs_class, 3'b000}
                + (diag_below_2 ? 8'd8 : diag_below_5 ? 8'd4 : 8'd0) + {6'd0, sig_ofs};
        end
        else begin
          index = 8'(CTX_SIG + 36) + {3'd0, qs_class, 3'b000}
                + (diag_below_2 ? 8'd4 : 8'd0) + {6'd0, sig_ofs};
        end
      end
      K_SGN: index = 8'(CTX_SIGN) + {6'd0, sign_ctx} + (blk.bdpcm ? 8'd3 : 8'd0);
      K_GT1: begin
        if (blk.ts) begin
          index = blk.bdpcm ? 8'(CTX_GTX + 67) : 8'(CTX_GTX + 64) + {7'd0, nb[3]} + {7'd0, nb[1]};
        end
        else begin
          index = 8'(CTX_GTX) + {3'd0, gofs};
        end
      end
      K_PAR: index = blk.ts ? 8'(CTX_PAR + 32) : 8'(CTX_PAR) + {3'd0, gofs};
      K_GT3: index = 8'(CTX_GTX + 32) + {3'd0, gofs};
      K_GTX: index = 8'(CTX_GTX + 67) + {4'd0, s.cnt};
      default: index = 8'd0;
    endcase

    if (blk.ts) begin
      valid = (s.kind == K_SIG || s.kind == K_SGN || s.kind == K_GT1)
            ? (in_cur ? cur_ok : ((next_ok & (s.xs == nx) & (s.ys == ny)) | s.none_coded)) : 1'b1;
    end

    return {valid, gofs, index};
  endfunction

  function automatic logic scan_nb1(input logic [3:0] pos);
    logic [15:0] mask;
    mask = 16'h4001;
    return mask[pos];
  endfunction

  function automatic logic scan_nb2(input logic [3:0] pos);
    logic [15:0] mask;
    mask = 16'h3807;
    return mask[pos];
  endfunction

  // ---------------------------------------------------------------------------
  // Candidates and the current step
  // ---------------------------------------------------------------------------

  // One neighbor lookup per candidate, on the view of its own group
  logic [15:0]          file_nz;
  logic [15:0]          view_cur;
  logic [15:0]          view_next;
  logic [1:0][1:0][3:0] ts_candidate;
  logic [3:0]           ts_anchor;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      file_nz[i] = (file_level[i] != 4'd0);
    end
    view_cur  = edge_view(edges_cur_ts, cur_sign_ts);
    view_next = edge_view(edges_next_view, next_sign_view);
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        logic in_cur;
        in_cur = (candidate[a][x].xs == anchor.xs) && (candidate[a][x].ys == anchor.ys);
        ts_candidate[a][x] = neighbors_ts(candidate[a][x], file_nz, file_sign, in_cur ? view_cur : view_next, in_cur);
      end
    end
    ts_anchor = neighbors_ts(anchor, file_nz, file_sign, view_cur, 1'b1);
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        logic [13:0] result;
        result = context_of(candidate[a][x], restart, block, anchor, m1, m2, t1, t2, t15, t14, t_first, first_ok,
                            edges_cur_valid | ts_cover_cur, edges_next_valid | ts_cover_next,
                            sbf_inc_cur, sbf_inc_next, sbf_inc_next2,
                            next_x, next_y, ts_candidate[a][x], base[a]);
        candidate_index[a][x] = result[7:0];
        candidate_gofs[a][x]  = result[12:8];
        candidate_valid[a][x] = result[13];
      end
    end
  end

  always_comb begin
    logic [13:0] result;
    result    = context_of(anchor, 1'b1, block, anchor, m1, m2, t1, t2, t15, t14, t_first, first_ok,
                           edges_cur_valid | ts_cover_cur, edges_next_valid | ts_cover_next,
                           sbf_inc_cur, sbf_inc_next, sbf_inc_next2,
                           next_x, next_y, ts_anchor, anchor);
    cur_index = result[7:0];
    cur_gofs  = result[12:8];
    cur_valid = result[13];
  end

endmodule

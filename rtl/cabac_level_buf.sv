// -----------------------------------------------------------------------------
// cabac_level_buf.sv : level buffers, template edges and drain
// -----------------------------------------------------------------------------

module cabac_level_buf
  import cabac_pkg::*;
(
  input  logic             clk,
  input  logic             clk_drain,
  input  logic             rst,

  // Blocks
  input  block_t           block,
  input  logic             block_start,
  input  logic             tb_done,
  input  logic             tb_error,

  // Groups of the block being decoded
  input  logic             group_enter,
  input  logic             group_first,
  input  logic [2:0]       group_x,
  input  logic [2:0]       group_y,
  input  logic             map_set,
  input  logic [2:0]       map_x,
  input  logic [2:0]       map_y,

  // Level assembly
  input  logic             row_write,
  input  logic [7:0]       row_address,
  input  logic [63:0]      row_data,
  input  logic             write_pending,
  output logic             row_accept,
  input  logic [15:0][5:0] level_clip,
  input  logic [15:0]      level_negative,
  input  logic [15:0][5:0] held_clip,
  input  logic [15:0]      held_negative,
  input  logic [3:0][11:0] last_column,
  input  logic [3:0][11:0] last_row,
  input  logic             rows_done,
  input  logic [2:0]       rows_x,
  input  logic [2:0]       rows_y,
  input  logic             rows_final,
  input  logic             rows_loading,

  // Template edges
  output edges_t           edges_cur,
  output logic [7:0]       edges_cur_sign,
  output logic             edges_cur_valid,
  output logic [1:0]       edges_cur_side_ok,
  output edges_t           edges_next,
  output logic [7:0]       edges_next_sign,
  output logic             edges_next_valid,
  output logic [1:0]       edges_next_side_ok,
  output logic             next_right_is_cur,
  output logic             next_below_is_cur,
  output logic [2:0]       next_x,
  output logic [2:0]       next_y,
  output logic [1:0]       sbf_inc_cur,
  output logic [1:0]       sbf_inc_next,
  output logic [1:0]       sbf_inc_next2,

  // Link and clock gating
  output logic             lvl_free,
  output logic             idle,
  output logic             drain_idle,

  // Drain
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [63:0]      wr_data,
  output logic [9:0]       wr_info,
  input  logic             fifo_in_reset
);

  localparam logic [1:0] ST_FREE = 2'd0;
  localparam logic [1:0] ST_DEC  = 2'd1;
  localparam logic [1:0] ST_FULL = 2'd2;

  logic [1:0][1:0]  state;
  logic [1:0][63:0] map;
  logic             dec_buf;
  logic             write_buf;
  logic [1:0][63:0] rdata;

  // ---------------------------------------------------------------------------
  // Group neighbors
  // ---------------------------------------------------------------------------

  logic [2:0] cur_x;
  logic [2:0] cur_y;
  logic [6:0] after_cur;
  logic [6:0] after_next;

  always_comb begin
    if (block.ts) begin
      after_cur  = group_after(cur_x, cur_y, block);
      after_next = group_after(after_cur[5:3], after_cur[2:0], block);
    end
    else begin
      after_cur  = group_before(cur_x, cur_y, block);
      after_next = group_before(after_cur[5:3], after_cur[2:0], block);
    end
  end

  assign next_x = after_cur[5:3];
  assign next_y = after_cur[2:0];

  function automatic logic group_coded(input logic [63:0] m, input logic [3:0] x, input logic [3:0] y,
                                       input block_t blk);
    logic in_grid;
    in_grid = (x < (4'd1 << blk.groups_x_log2)) && (y < (4'd1 << blk.groups_y_log2));
    return in_grid & m[{y[2:0], x[2:0]}];
  endfunction

  // Neighbor groups of a group: right (left in transform skip) and below (above)
  function automatic logic [1:0] coded_neighbors(input logic [63:0] m, input logic [2:0] x, input logic [2:0] y,
                                                 input block_t blk);
    logic first_side;
    logic second_side;
    if (blk.ts) begin
      first_side  = (x != 3'd0) && group_coded(m, {1'b0, x} - 4'd1, {1'b0, y}, blk);
      second_side = (y != 3'd0) && group_coded(m, {1'b0, x}, {1'b0, y} - 4'd1, blk);
    end
    else begin
      first_side  = group_coded(m, {1'b0, x} + 4'd1, {1'b0, y}, blk);
      second_side = group_coded(m, {1'b0, x}, {1'b0, y} + 4'd1, blk);
    end
    return {first_side, second_side};
  endfunction

  assign sbf_inc_next  = coded_neighbors(map[dec_buf], after_cur[5:3], after_cur[2:0], block);
  assign sbf_inc_next2 = coded_neighbors(map[dec_buf], after_next[5:3], after_next[2:0], block);

  always_comb begin
    if (block.ts) begin
      next_right_is_cur = (after_cur[5:3] == cur_x + 3'd1) && (after_cur[2:0] == cur_y);
      next_below_is_cur = (after_cur[5:3] == cur_x) && (after_cur[2:0] == cur_y + 3'd1);
    end
    else begin
      next_right_is_cur = (after_cur[5:3] + 3'd1 == cur_x) && (after_cur[2:0] == cur_y);
      next_below_is_cur = (after_cur[5:3] == cur_x) && (after_cur[2:0] + 3'd1 == cur_y);
    end
  end

  // ---------------------------------------------------------------------------
  // Edge prefetch
  // ---------------------------------------------------------------------------

  // Slots: regular 0-3 right group rows, 4-5 lower group rows, 6 corner;
  // transform skip 0-3 left group rows, 4 upper group row 3. Four targets
  // are fetched ahead, so that groups left after their coded flag alone
  // cost no wait.
  function automatic logic [9:0] slot_source(input logic [2:0] s, input logic [2:0] tx, input logic [2:0] ty,
                                             input block_t blk);
    logic [3:0] gx;
    logic [3:0] gy;
    logic [1:0] row;
    if (blk.ts) begin
      if (s < 3'd4) begin
        gx  = {1'b0, tx} - 4'd1;
        gy  = {1'b0, ty};
        row = s[1:0];
      end
      else begin
        gx  = {1'b0, tx};
        gy  = {1'b0, ty} - 4'd1;
        row = 2'd3;
      end
    end
    else begin
      if (s < 3'd4) begin
        gx  = {1'b0, tx} + 4'd1;
        gy  = {1'b0, ty};
        row = s[1:0];
      end
      else if (s < 3'd6) begin
        gx  = {1'b0, tx};
        gy  = {1'b0, ty} + 4'd1;
        row = {1'b0, s[0]};
      end
      else begin
        gx  = {1'b0, tx} + 4'd1;
        gy  = {1'b0, ty} + 4'd1;
        row = 2'd0;
      end
    end
    return {gx[3], gy[3], gy[2:0], gx[2:0], row[1:0]};
  endfunction

  // Neighbor groups of a target as {x, y}, four bits each: right (left in
  // transform skip), below (above) and corner. Transform skip has no corner,
  // so it gets a group outside every grid.
  function automatic logic [2:0][7:0] neighbor_groups(input logic [2:0] tx, input logic [2:0] ty, input block_t blk);
    logic [2:0][7:0] n;
    if (blk.ts) begin
      n[0] = {{1'b0, tx} - 4'd1, {1'b0, ty}};
      n[1] = {{1'b0, tx}, {1'b0, ty} - 4'd1};
      n[2] = 8'hFF;
    end
    else begin
      n[0] = {{1'b0, tx} + 4'd1, {1'b0, ty}};
      n[1] = {{1'b0, tx}, {1'b0, ty} + 4'd1};
      n[2] = {{1'b0, tx} + 4'd1, {1'b0, ty} + 4'd1};
    end
    return n;
  endfunction

  function automatic logic [2:0] neighbors_at(input logic [2:0][7:0] n, input logic [2:0] x, input logic [2:0] y);
    logic [2:0] hit;
    for (int g = 0; g < 3; g++) begin
      hit[g] = (n[g] == {1'b0, x, 1'b0, y});
    end
    return hit;
  endfunction

  function automatic logic [2:0] neighbors_coded(input logic [63:0] m, input logic [2:0][7:0] n, input block_t blk);
    logic [2:0] coded;
    for (int g = 0; g < 3; g++) begin
      coded[g] = group_coded(m, n[g][7:4], n[g][3:0], blk);
    end
    return coded;
  endfunction

  // Slots that the neighbor groups fill
  function automatic logic [6:0] group_slots(input logic [2:0] groups, input block_t blk);
    if (blk.ts) begin
      return {2'b00, groups[1], {4{groups[0]}}};
    end
    return {groups[2], {2{groups[1]}}, {4{groups[0]}}};
  endfunction

  // Last slot of the neighbor group of a slot
  function automatic logic [2:0] group_last(input logic [2:0] s);
    return (s < 3'd4) ? 3'd3 : ((s < 3'd6) ? 3'd5 : 3'd6);
  endfunction

  // Edges of a target from a base set, with the slots of one source group
  // taken from level assembly
  function automatic logic [$bits(edges_t)+7:0] join_edges(input edges_t base, input logic [7:0] base_sign,
                                                        input logic [2:0] tx, input logic [2:0] ty,
                                                        input logic [2:0] sx, input logic [2:0] sy,
                                                        input logic source_coded, input logic wide,
                                                        input logic [15:0][5:0] clip,
                                                        input logic [15:0] negative,
                                                        input logic [3:0][11:0] column,
                                                        input logic [3:0][11:0] bottom,
                                                        input block_t blk);
    edges_t     e;
    logic [7:0] sign;
    logic       right_of;
    logic       below_of;
    logic       left_of;
    logic       above_of;
    logic       corner_of;
    e         = base;
    sign      = base_sign;
    right_of  = source_coded & ~blk.ts & (sx == tx + 3'd1) & (sy == ty);
    below_of  = source_coded & ~blk.ts & (sx == tx) & (sy == ty + 3'd1);
    corner_of = source_coded & ~blk.ts & (sx == tx + 3'd1) & (sy == ty + 3'd1);
    left_of   = source_coded & blk.ts & (sx + 3'd1 == tx) & (sy == ty);
    above_of  = source_coded & blk.ts & (sx == tx) & (sy + 3'd1 == ty);
    for (int i = 0; i < 4; i++) begin
      if (left_of) begin
        e.right[0][i] = wide ? column[i][5:0] : clip[scan_pos(2'd3, 2'(i))];
        e.right[1][i] = wide ? column[i][11:6] : 6'd0;
        sign[i]       = negative[scan_pos(2'd3, 2'(i))];
      end
      if (above_of) begin
        e.below[0][i] = wide ? bottom[i][5:0] : clip[scan_pos(2'(i), 2'd3)];
        e.below[1][i] = wide ? bottom[i][11:6] : 6'd0;
        sign[4 + i]   = negative[scan_pos(2'(i), 2'd3)];
      end
      for (int c = 0; c < 2; c++) begin
        if (right_of) begin
          e.right[c][i] = clip[scan_pos(2'(c), 2'(i))];
        end
        if (below_of) begin
          e.below[c][i] = clip[scan_pos(2'(i), 2'(c))];
        end
      end
    end
    if (corner_of) begin
      e.corner = clip[0];
    end
    return {sign, e};
  endfunction

  // Targets: the groups after the current one, kept in scan order. A target
  // is built from the one before it, one per cycle, so that no group change
  // waits on a chain of group steps. Its coded neighbor groups are looked up
  // once and then follow the map writes.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][2:0] target_x;
  logic [DEPTH-1:0][2:0] target_y;
  logic [DEPTH-1:0]      target_valid;
  logic [DEPTH-1:0]      target_built;
  logic [DEPTH-1:0][2:0] target_coded;
  logic                  chain_from_cur;
  edges_t [DEPTH-1:0]    prefetch;
  logic [DEPTH-1:0][7:0] prefetch_sign;
  logic [DEPTH-1:0][6:0] filled;
  logic             transfer_pending;
  logic             capture;
  logic [1:0]       capture_set;
  logic [2:0]       capture_slot;

  // Target builder
  logic [2:0] build_index;
  logic [2:0] build_x;
  logic [2:0] build_y;
  logic       build_valid;
  logic [2:0] build_coded_now;
  logic [2:0] build_coded;

  always_comb begin
    logic [2:0] base_x;
    logic [2:0] base_y;
    logic       base_valid;
    logic [6:0] step;
    logic [2:0][7:0] around;
    build_index = 3'(DEPTH);
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!target_built[k]) begin
        build_index = 3'(k);
      end
    end
    base_x     = cur_x;
    base_y     = cur_y;
    base_valid = 1'b1;
    for (int k = 1; k <= DEPTH; k++) begin
      if (build_index == 3'(k)) begin
        base_x     = target_x[k - 1];
        base_y     = target_y[k - 1];
        base_valid = target_valid[k - 1];
      end
    end
    step            = block.ts ? group_after(base_x, base_y, block) : group_before(base_x, base_y, block);
    build_x         = step[5:3];
    build_y         = step[2:0];
    build_valid     = base_valid & ~step[6];
    // The first target comes straight from the current group, the group
    // itself while it waits for its edges
    if (build_index == 3'd0) begin
      build_x     = chain_from_cur ? cur_x : after_cur[5:3];
      build_y     = chain_from_cur ? cur_y : after_cur[2:0];
      build_valid = chain_from_cur | ~after_cur[6];
    end
    around          = neighbor_groups(build_x, build_y, block);
    build_coded_now = neighbors_coded(map[dec_buf], around, block);
    build_coded     = build_coded_now | (map_set ? neighbors_at(around, map_x, map_y) : 3'd0);
  end

  // Targets as seen this cycle: an unbuilt first target is the builder's
  logic [DEPTH-1:0][2:0] view_x;
  logic [DEPTH-1:0][2:0] view_y;
  logic [DEPTH-1:0]      view_valid;
  logic [DEPTH-1:0][2:0] view_coded;
  logic [DEPTH-1:0][2:0] view_cur;
  logic [DEPTH-1:0][2:0] coded_next;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [2:0][7:0] around;
      view_x[k]     = target_x[k];
      view_y[k]     = target_y[k];
      view_valid[k] = target_valid[k] & target_built[k];
      view_coded[k] = target_coded[k];
      if (k == 0 && !target_built[0]) begin
        view_x[k]     = build_x;
        view_y[k]     = build_y;
        view_valid[k] = build_valid;
        view_coded[k] = build_coded_now;
      end
      around        = neighbor_groups(view_x[k], view_y[k], block);
      view_cur[k]   = neighbors_at(around, cur_x, cur_y);
      around        = neighbor_groups(target_x[k], target_y[k], block);
      coded_next[k] = target_coded[k] | (map_set ? neighbors_at(around, map_x, map_y) : 3'd0);
    end
  end

  // Group whose levels level assembly holds: the one ending now, else the
  // last one it finished
  logic [2:0] source_x;
  logic [2:0] source_y;
  logic       source_ok;
  logic       source_wide;

  always_comb begin
    if (rows_loading) begin
      source_x = cur_x;
      source_y = cur_y;
    end
    else begin
      source_x = rows_x;
      source_y = rows_y;
    end
    source_ok   = rows_loading | rows_final;
    source_wide = ~rows_loading & ~(block.ts & write_pending);
  end

  // Work of this cycle, on two resources at once: the first slot left that
  // the group held by level assembly fills is copied from there, and the
  // first other slot left is read from the buffer. A slot of a group whose
  // rows are being written waits for them; prefetch reads have the port
  // before row writes. A waiting group takes all work for its own set.
  logic [DEPTH-1:0][6:0] needed;
  logic [DEPTH-1:0][6:0] missing;
  logic [DEPTH-1:0]      set_done;
  logic [1:0]            copy_set;
  logic [2:0]            copy_slot;
  logic [1:0]            read_set;
  logic [2:0]            read_slot;
  logic                  work_any;
  logic [9:0]            source;
  logic                  copy_prefetch;
  logic                  read_prefetch;

  always_comb begin
    logic [DEPTH-1:0][6:0] copyable;
    logic [DEPTH-1:0][6:0] readable;
    logic                  held_usable;
    held_usable = rows_final & ~(block.ts & write_pending);
    work_any    = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      logic [2:0][7:0] around;
      logic [6:0]      held_slots;
      needed[k]   = view_valid[k] ? group_slots(view_coded[k] & ~view_cur[k], block) : 7'd0;
      missing[k]  = needed[k] & ~filled[k]
                  & ~((capture && capture_set == 2'(k)) ? (7'd1 << capture_slot) : 7'd0);
      set_done[k] = (missing[k] == 7'd0) & ~(capture & (capture_set == 2'(k)));
      around      = neighbor_groups(view_x[k], view_y[k], block);
      held_slots  = group_slots(neighbors_at(around, rows_x, rows_y), block);
      copyable[k] = missing[k] & (held_usable ? held_slots : 7'd0);
      readable[k] = missing[k] & ~copyable[k] & ~(write_pending ? held_slots : 7'd0);
      if (transfer_pending && k != 0) begin
        copyable[k] = 7'd0;
        readable[k] = 7'd0;
      end
      else begin
        work_any = work_any | (missing[k] != 7'd0);
      end
    end
    copy_set = 2'd0;
    read_set = 2'd0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (copyable[k] != 7'd0) begin
        copy_set = 2'(k);
      end
      if (readable[k] != 7'd0) begin
        read_set = 2'(k);
      end
    end
    copy_slot = 3'd0;
    read_slot = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (copyable[copy_set][i]) begin
        copy_slot = 3'(i);
      end
      if (readable[read_set][i]) begin
        read_slot = 3'(i);
      end
    end
    copy_prefetch = (copyable[copy_set] != 7'd0);
    read_prefetch = (readable[read_set] != 7'd0);
    source        = slot_source(read_slot, view_x[read_set], view_y[read_set], block);
  end

  assign row_accept    = ~(read_prefetch & (write_buf == dec_buf));

  // Group being entered: its edges from the first set and from level assembly
  logic       enter_hit;
  logic       enter_ok;
  logic [6:0] enter_missing;
  logic       enter_capture;

  logic [2:0] enter_coded;
  logic [2:0] enter_coded_next;

  // A group entered as the first target has its coded neighbor groups at
  // hand, so that only the compare with the target waits on the group change
  always_comb begin
    logic [2:0][7:0] around;
    logic [2:0][7:0] around_first;
    logic [6:0]      hit_missing;
    logic [6:0]      miss_missing;
    around           = neighbor_groups(group_x, group_y, block);
    around_first     = neighbor_groups(view_x[0], view_y[0], block);
    enter_coded      = neighbors_coded(map[dec_buf], around, block);
    enter_coded_next = enter_coded | (map_set ? neighbors_at(around, map_x, map_y) : 3'd0);
    enter_hit        = view_valid[0] & (view_x[0] == group_x) & (view_y[0] == group_y);
    hit_missing      = group_slots(view_coded[0], block) & ~filled[0]
                     & ~(source_ok ? group_slots(view_coded[0] & neighbors_at(around_first, source_x, source_y), block)
                                   : 7'd0);
    miss_missing     = group_slots(enter_coded, block)
                     & ~(source_ok ? group_slots(enter_coded & neighbors_at(around, source_x, source_y), block) : 7'd0);
    enter_missing    = enter_hit ? hit_missing : miss_missing;
    enter_capture    = capture & enter_hit & (capture_set == 2'd0);
    enter_ok         = (enter_missing == 7'd0) & ~enter_capture;
  end

  // Current group's edges at a group change, or once its set completes
  logic       pending_ok;
  edges_t     joined_edges;
  logic [7:0] joined_sign;

  always_comb begin
    logic [$bits(edges_t)+7:0] joined;
    logic                      base_kept;
    logic [2:0]                join_x;
    logic [2:0]                join_y;
    pending_ok   = transfer_pending & set_done[0];
    join_x       = cur_x;
    join_y       = cur_y;
    if (group_enter) begin
      join_x = enter_hit ? view_x[0] : group_x;
      join_y = enter_hit ? view_y[0] : group_y;
    end
    base_kept    = ~group_enter | enter_hit;
    joined       = join_edges(base_kept ? prefetch[0] : '0, base_kept ? prefetch_sign[0] : 8'd0,
                              join_x, join_y,
                              source_x, source_y, source_ok & map[dec_buf][{source_y, source_x}], source_wide,
                              level_clip, level_negative, last_column, last_row, block);
    joined_edges = joined[$bits(edges_t)-1:0];
    joined_sign  = joined[$bits(edges_t)+7:$bits(edges_t)];
  end

  // Write images of a copied group and of a captured row, with the fields
  // that each one fills; one datapath serves every set
  localparam int SET_BITS = $bits(edges_t) + 8;

  logic [SET_BITS-1:0] copy_image;
  logic [SET_BITS-1:0] copy_mask;
  logic [SET_BITS-1:0] capture_image;
  logic [SET_BITS-1:0] capture_mask;

  always_comb begin
    edges_t     image;
    edges_t     mask;
    logic [7:0] image_sign;
    logic [7:0] mask_sign;
    image      = '0;
    mask       = '0;
    image_sign = 8'd0;
    mask_sign  = 8'd0;
    for (int i = 0; i < 4; i++) begin
      if (block.ts) begin
        image.right[0][i] = last_column[i][5:0];
        image.right[1][i] = last_column[i][11:6];
        image_sign[i]     = held_negative[scan_pos(2'd3, 2'(i))];
        image.below[0][i] = last_row[i][5:0];
        image.below[1][i] = last_row[i][11:6];
        image_sign[4 + i] = held_negative[scan_pos(2'(i), 2'd3)];
        mask.right[0][i]  = {6{copy_slot < 3'd4}};
        mask.right[1][i]  = {6{copy_slot < 3'd4}};
        mask_sign[i]      = copy_slot < 3'd4;
        mask.below[0][i]  = {6{copy_slot >= 3'd4}};
        mask.below[1][i]  = {6{copy_slot >= 3'd4}};
        mask_sign[4 + i]  = copy_slot >= 3'd4;
      end
      else begin
        for (int c = 0; c < 2; c++) begin
          image.right[c][i] = held_clip[scan_pos(2'(c), 2'(i))];
          image.below[c][i] = held_clip[scan_pos(2'(i), 2'(c))];
          mask.right[c][i]  = {6{copy_slot < 3'd4}};
          mask.below[c][i]  = {6{(copy_slot == 3'd4) || (copy_slot == 3'd5)}};
        end
      end
    end
    image.corner  = held_clip[0];
    mask.corner   = {6{~block.ts & (copy_slot == 3'd6)}};
    copy_image    = {image_sign, image};
    copy_mask     = {mask_sign, mask};
  end

  always_comb begin
    edges_t           image;
    edges_t           mask;
    logic [7:0]       image_sign;
    logic [7:0]       mask_sign;
    logic [3:0][11:0] wide;
    logic [3:0][5:0]  clipped;
    logic [3:0]       negative;
    for (int i = 0; i < 4; i++) begin
      logic [15:0] value;
      logic [15:0] magnitude;
      value       = rdata[dec_buf][16*i +: 16];
      magnitude   = value[15] ? -value : value;
      negative[i] = value[15];
      if (block.dep_quant && !block.ts) begin
        magnitude = (magnitude + 16'd1) >> 1;
      end
      wide[i]    = (magnitude > 16'd4095) ? 12'd4095 : magnitude[11:0];
      clipped[i] = (magnitude > 16'd63) ? {5'b11111, magnitude[0]} : magnitude[5:0];
    end
    image      = '0;
    mask       = '0;
    image_sign = 8'd0;
    mask_sign  = 8'd0;
    for (int i = 0; i < 4; i++) begin
      if (block.ts) begin
        image.right[0][i] = wide[3][5:0];
        image.right[1][i] = wide[3][11:6];
        image_sign[i]     = negative[3];
        image.below[0][i] = wide[i][5:0];
        image.below[1][i] = wide[i][11:6];
        image_sign[4 + i] = negative[i];
        mask.right[0][i]  = {6{(capture_slot < 3'd4) && (capture_slot[1:0] == 2'(i))}};
        mask.right[1][i]  = {6{(capture_slot < 3'd4) && (capture_slot[1:0] == 2'(i))}};
        mask_sign[i]      = (capture_slot < 3'd4) && (capture_slot[1:0] == 2'(i));
        mask.below[0][i]  = {6{capture_slot == 3'd4}};
        mask.below[1][i]  = {6{capture_slot == 3'd4}};
        mask_sign[4 + i]  = capture_slot == 3'd4;
      end
      else begin
        for (int c = 0; c < 2; c++) begin
          image.right[c][i] = clipped[c];
          image.below[c][i] = clipped[i];
          mask.right[c][i]  = {6{(capture_slot < 3'd4) && (capture_slot[1:0] == 2'(i))}};
          mask.below[c][i]  = {6{capture_slot == 3'd4 + 3'(c)}};
        end
      end
    end
    image.corner  = clipped[0];
    mask.corner   = {6{~block.ts & (capture_slot == 3'd6)}};
    capture_image = {image_sign, image};
    capture_mask  = {mask_sign, mask};
  end

  // Set updates
  logic shift;
  logic restart;

  assign shift   = group_enter ? (enter_hit & (group_first | enter_ok)) : pending_ok;
  assign restart = group_enter & ~shift & (group_first | enter_ok | ~enter_hit);

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      target_valid     <= '0;
      target_built     <= '1;
      chain_from_cur   <= 1'b0;
      transfer_pending <= 1'b0;
      capture          <= 1'b0;
      filled           <= '0;
    end
    else begin
      // A read in flight follows its set when the sets move up
      capture      <= read_prefetch & ~restart & ~(shift & (read_set == 2'd0));
      capture_set  <= shift ? read_set - 2'd1 : read_set;
      capture_slot <= read_slot;

      // Set contents: moved up, then written by a copy or a captured read
      for (int k = 0; k < DEPTH; k++) begin
        logic [$bits(edges_t)+7:0] merged;
        logic [6:0]                fill;
        logic [2:0]                from;
        from   = shift ? 3'(k + 1) : 3'(k);
        merged = '0;
        fill   = 7'd0;
        for (int j = 0; j < DEPTH; j++) begin
          if (from == 3'(j)) begin
            merged = {prefetch_sign[j], prefetch[j]};
            fill   = filled[j];
          end
        end
        if (copy_prefetch && copy_set == from[1:0] && from != 3'(DEPTH)) begin
          merged = (merged & ~copy_mask) | (copy_image & copy_mask);
          for (int i = 0; i < 7; i++) begin
            if (3'(i) >= copy_slot && 3'(i) <= group_last(copy_slot)) begin
              fill[i] = 1'b1;
            end
          end
        end
        if (capture && capture_set == from[1:0] && from != 3'(DEPTH)) begin
          merged = (merged & ~capture_mask) | (capture_image & capture_mask);
          fill[capture_slot] = 1'b1;
        end
        if (restart) begin
          merged = '0;
          fill   = 7'd0;
        end
        prefetch[k]      <= merged[$bits(edges_t)-1:0];
        prefetch_sign[k] <= merged[$bits(edges_t)+7:$bits(edges_t)];
        filled[k]        <= fill;
      end

      if (shift) begin
        // The next sets move up, and the builder's target lands one place up
        transfer_pending <= 1'b0;
        chain_from_cur   <= 1'b0;
        for (int k = 0; k < DEPTH; k++) begin
          if (k + 1 < DEPTH) begin
            target_x[k]      <= target_x[k + 1];
            target_y[k]      <= target_y[k + 1];
            target_valid[k]  <= target_valid[k + 1];
            target_built[k]  <= target_built[k + 1];
            target_coded[k]  <= coded_next[k + 1];
          end
          else begin
            target_built[k]  <= 1'b0;
          end
          if (build_index == 3'(k + 1)) begin
            target_x[k]     <= build_x;
            target_y[k]     <= build_y;
            target_valid[k] <= build_valid;
            target_built[k] <= 1'b1;
            target_coded[k] <= build_coded;
          end
        end
      end
      else if (restart) begin
        // A group outside the chain: the targets are built anew, from the
        // group itself while it waits for its edges
        transfer_pending <= ~(group_first | enter_ok);
        chain_from_cur   <= ~(group_first | enter_ok);
        target_built     <= '0;
      end
      else begin
        if (group_enter) begin
          // The group waits for its own set, which stays first
          transfer_pending <= 1'b1;
          chain_from_cur   <= 1'b1;
        end
        for (int k = 0; k < DEPTH; k++) begin
          target_coded[k] <= coded_next[k];
          if (build_index == 3'(k)) begin
            target_x[k]     <= build_x;
            target_y[k]     <= build_y;
            target_valid[k] <= build_valid;
            target_built[k] <= 1'b1;
            target_coded[k] <= build_coded;
          end
        end
      end
    end
  end

  // Current group's edges
  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      edges_cur_valid   <= 1'b1;
      edges_cur_side_ok <= 2'b11;
      edges_cur         <= '0;
      edges_cur_sign    <= 8'd0;
    end
    else if (group_enter && group_first) begin
      edges_cur_valid   <= 1'b1;
      edges_cur_side_ok <= 2'b11;
      edges_cur         <= '0;
      edges_cur_sign    <= 8'd0;
    end
    else if (group_enter) begin
      edges_cur_valid   <= enter_ok;
      edges_cur_side_ok <= {(enter_missing[3:0] == 4'd0), ~enter_missing[4]} & {2{~enter_capture}};
      edges_cur         <= joined_edges;
      edges_cur_sign    <= joined_sign;
    end
    else if (pending_ok) begin
      edges_cur_valid   <= 1'b1;
      edges_cur_side_ok <= 2'b11;
      edges_cur       <= joined_edges;
      edges_cur_sign  <= joined_sign;
    end
    else if (rows_done && block.ts) begin
      // Mapped magnitudes of the group just written replace its early ones.
      // The last row comes from the row being written, since level assembly
      // gives its last column and row from registers only.
      for (int i = 0; i < 4; i++) begin
        logic [15:0] value;
        logic [15:0] magnitude;
        logic [11:0] bottom;
        logic [11:0] column;
        value     = row_data[16*i +: 16];
        magnitude = value[15] ? -value : value;
        bottom    = (magnitude > 16'd4095) ? 12'd4095 : magnitude[11:0];
        column    = (i == 3) ? bottom : last_column[i];
        if (rows_x + 3'd1 == cur_x && rows_y == cur_y) begin
          edges_cur.right[0][i] <= column[5:0];
          edges_cur.right[1][i] <= column[11:6];
        end
        if (rows_x == cur_x && rows_y + 3'd1 == cur_y) begin
          edges_cur.below[0][i] <= bottom[5:0];
          edges_cur.below[1][i] <= bottom[11:6];
        end
      end
    end
  end

  // Coded neighbor groups of the current group, for its coded-group flag:
  // looked up at the group change, then following the map writes
  logic [2:0] cur_coded;
  logic [2:0] cur_coded_writes;

  always_comb begin
    logic [2:0][7:0] around;
    around           = neighbor_groups(cur_x, cur_y, block);
    cur_coded_writes = map_set ? neighbors_at(around, map_x, map_y) : 3'd0;
  end

  logic [2:0] first_coded_next;

  assign first_coded_next = target_built[0] ? coded_next[0] : build_coded;
  assign sbf_inc_cur      = {cur_coded[0], cur_coded[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_x     <= 3'd0;
      cur_y     <= 3'd0;
      cur_coded <= 3'd0;
    end
    else if (block_start) begin
      cur_coded <= 3'd0;
    end
    else if (group_enter) begin
      cur_x     <= group_x;
      cur_y     <= group_y;
      cur_coded <= enter_hit ? first_coded_next : enter_coded_next;
    end
    else begin
      cur_coded <= cur_coded | cur_coded_writes;
    end
  end

  // Next group's edges; slots of the current group come from its file in
  // context selection, and slots still missing may come from the group that
  // level assembly holds
  edges_t     next_joined;
  logic [7:0] next_joined_sign;
  logic [6:0] next_missing;

  always_comb begin
    logic [$bits(edges_t)+7:0] joined;
    logic [2:0][7:0]           around;
    logic [6:0]                source_slots;
    logic                      rows_usable;
    around           = neighbor_groups(view_x[0], view_y[0], block);
    source_slots     = group_slots(view_coded[0] & ~view_cur[0] & neighbors_at(around, rows_x, rows_y), block);
    rows_usable      = rows_final & ~(block.ts & write_pending);
    next_missing     = missing[0] & ~((view_valid[0] & rows_usable) ? source_slots : 7'd0);
    joined           = join_edges(prefetch[0], prefetch_sign[0], view_x[0], view_y[0], rows_x, rows_y,
                                  rows_usable & map[dec_buf][{rows_y, rows_x}]
                                  & ~((rows_x == cur_x) & (rows_y == cur_y)), 1'b1,
                                  held_clip, held_negative, last_column, last_row, block);
    next_joined      = joined[$bits(edges_t)-1:0];
    next_joined_sign = joined[$bits(edges_t)+7:$bits(edges_t)];
  end

  logic next_base_ok;

  assign edges_next       = next_joined;
  assign edges_next_sign  = next_joined_sign;
  assign next_base_ok     = ~transfer_pending & view_valid[0] & ~(capture & (capture_set == 2'd0))
                          & (view_x[0] == after_cur[5:3]) & (view_y[0] == after_cur[2:0]);
  assign edges_next_valid = next_base_ok & (next_missing == 7'd0);

  // Transform skip: the left and the above group on their own
  assign edges_next_side_ok = {next_base_ok & (next_missing[3:0] == 4'd0), next_base_ok & ~next_missing[4]};

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  logic free_found;
  logic free_buf;
  logic drain_active;
  logic drain_buf;
  logic older_buf;
  logic drop;
  logic reset_seen;

  assign free_found = (state[0] == ST_FREE) | (state[1] == ST_FREE);
  assign free_buf   = (state[0] == ST_FREE) ? 1'b0 : 1'b1;
  assign lvl_free   = free_found;

  always_ff @(posedge clk_drain) begin
    if (rst) begin
      reset_seen <= 1'b0;
    end
    else begin
      reset_seen <= fifo_in_reset;
    end
  end

  assign drop = fifo_in_reset & ~reset_seen & drain_active;

  // Drain walk over the coded groups in raster order
  logic [5:0] walk_group;
  logic [1:0] walk_row;
  logic       walk_first;
  logic       walk_more;
  logic       out_valid;
  logic       read_drain;
  logic [5:0] following;
  logic       following_found;
  logic [5:0] first_coded;
  logic       any_full;
  logic       full_buf;
  logic       drain_last;

  // One encoder serves both: the first coded group of a buffer before its
  // drain starts, and the next one after the walk during it
  always_comb begin
    logic [63:0] rest;
    if (drain_active) begin
      rest = map[drain_buf] & ~((64'd2 << walk_group) - 64'd1);
    end
    else begin
      rest = map[full_buf];
    end
    following       = 6'd0;
    following_found = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      if (rest[i]) begin
        following       = 6'(i);
        following_found = 1'b1;
      end
    end
  end

  assign first_coded = following;

  assign any_full   = ((state[older_buf] == ST_FULL) | (state[~older_buf] == ST_FULL)) & ~write_pending;
  assign full_buf   = (state[older_buf] == ST_FULL) ? older_buf : ~older_buf;
  assign drain_last = ~following_found & (walk_row == 2'd3);
  assign read_drain = drain_active & walk_more & (~out_valid | wr_ready) & ~drop;

  // Maps and the buffer being decoded
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_buf   <= 1'b0;
      write_buf <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        map[b] <= 64'd0;
      end
    end
    else begin
      if (!write_pending) begin
        write_buf <= dec_buf;
      end
      if (block_start) begin
        dec_buf       <= free_buf;
        map[free_buf] <= 64'd0;
      end
      if (map_set) begin
        map[dec_buf][{map_y, map_x}] <= 1'b1;
      end
    end
  end

  // Buffer states and the drain
  always_ff @(posedge clk_drain) begin
    if (rst) begin
      state[0]     <= ST_FREE;
      state[1]     <= ST_FREE;
      older_buf    <= 1'b0;
      drain_buf    <= 1'b0;
      drain_active <= 1'b0;
      out_valid    <= 1'b0;
      walk_more    <= 1'b0;
    end
    else begin
      if (block_start) begin
        state[free_buf] <= ST_DEC;
      end
      else if (tb_done) begin
        state[dec_buf] <= tb_error ? ST_FREE : ST_FULL;
        if (state[~dec_buf] != ST_FULL) begin
          older_buf <= dec_buf;
        end
      end

      if (drop) begin
        drain_active     <= 1'b0;
        out_valid        <= 1'b0;
        walk_more        <= 1'b0;
        state[drain_buf] <= ST_FREE;
        older_buf        <= ~drain_buf;
      end
      else if (!drain_active) begin
        if (any_full) begin
          drain_active <= 1'b1;
          drain_buf    <= full_buf;
          walk_group   <= first_coded;
          walk_row     <= 2'd0;
          walk_first   <= 1'b1;
          walk_more    <= 1'b1;
        end
      end
      else begin
        if (read_drain) begin
          out_valid  <= 1'b1;
          walk_first <= 1'b0;
          wr_info    <= {walk_row, walk_group[5:3], walk_group[2:0], drain_last, walk_first};
          if (walk_row == 2'd3) begin
            walk_row   <= 2'd0;
            walk_group <= following;
            walk_more  <= following_found;
          end
          else begin
            walk_row <= walk_row + 2'd1;
          end
        end
        else if (out_valid && wr_ready) begin
          out_valid <= 1'b0;
          if (!walk_more) begin
            drain_active     <= 1'b0;
            state[drain_buf] <= ST_FREE;
            older_buf        <= ~drain_buf;
          end
        end
      end
    end
  end

  assign wr_valid = out_valid;
  assign drain_idle = ~drain_active & (state[0] != ST_FULL) & (state[1] != ST_FULL) & (fifo_in_reset == reset_seen);
  assign idle       = ~drain_active & ~work_any & ~capture & ~transfer_pending;
  assign wr_data  = rdata[drain_buf];

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : buffer
    logic       ce;
    logic       we;
    logic [7:0] addr;

    always_comb begin
      ce   = 1'b0;
      we   = 1'b0;
      addr = row_address;
      if (dec_buf == 1'(b) && read_prefetch) begin
        ce   = 1'b1;
        addr = {source[7:5], source[4:2], source[1:0]};
      end
      else if (write_buf == 1'(b) && row_write) begin
        ce = 1'b1;
        we = 1'b1;
      end
      else if (drain_buf == 1'(b) && read_drain) begin
        ce   = 1'b1;
        addr = {walk_group, walk_row};
      end
    end

    cabac_level_ram ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (row_data),
      .rdata (rdata[b])
    );
  end

endmodule

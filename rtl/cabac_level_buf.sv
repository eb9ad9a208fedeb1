// -----------------------------------------------------------------------------
// cabac_level_buf.sv : level buffers, template edges and drain
// -----------------------------------------------------------------------------

module cabac_level_buf
  import cabac_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_drain,
  input  logic                  rst,

  // Blocks
  input  block_t                block,
  input  logic                  block_start,
  input  logic                  tb_done,
  input  logic                  tb_error,

  // Groups of the block being decoded
  input  logic                  group_enter,
  input  logic                  group_first,
  input  logic [2:0]            group_x,
  input  logic [2:0]            group_y,
  input  logic                  map_set,
  input  logic [2:0]            map_x,
  input  logic [2:0]            map_y,

  // Level assembly
  input  logic [3:0][3:0][5:0]  held_clip,
  input  logic [3:0][3:0]       held_nonzero,
  input  logic [3:0][3:0]       held_negative,
  input  logic                  row_write,
  input  logic [7:0]            row_address,
  input  logic [63:0]           row_data,
  input  logic                  write_pending,
  input  logic                  rows_mapping,

  // Template edges
  output edges_t                edges_cur,
  output logic [7:0]            edges_cur_sign,
  output logic                  edges_cur_valid,
  output logic [1:0]            edges_cur_side_ok,
  output edges_t                edges_next,
  output logic [7:0]            edges_next_sign,
  output logic                  edges_next_valid,
  output logic [1:0]            edges_next_side_ok,
  output logic                  next_right_is_cur,
  output logic                  next_below_is_cur,
  output logic [2:0]            next_x,
  output logic [2:0]            next_y,
  output logic [1:0]            sbf_inc_cur,
  output logic [1:0]            sbf_inc_next,
  output logic [1:0]            sbf_inc_next2,

  // Link and clock gating
  output logic                  lvl_free,
  output logic                  idle,
  output logic                  drain_idle,

  // Drain
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [63:0]           wr_data,
  output logic [9:0]            wr_info,
  input  logic                  fifo_in_reset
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
  // Group order
  // ---------------------------------------------------------------------------

  // Groups are entered in scan order, so the current group, the next one and
  // the one after it are kept in registers and move up at each group change.
  // The sequencer's group change comes late in the cycle, so it only selects
  // between values prepared from registers. Only the first group of a block
  // starts the chain from the sequencer's position.
  logic [2:0] cur_x;
  logic [2:0] cur_y;
  logic [2:0] next2_x;
  logic [2:0] next2_y;
  logic       leave;
  logic       first;
  logic       next2_stale;

  function automatic logic [5:0] group_step(input logic [5:0] g, input block_t blk);
    logic [6:0] step;
    step = blk.ts ? group_after(g[5:3], g[2:0], blk) : group_before(g[5:3], g[2:0], blk);
    return step[5:0];
  endfunction

  function automatic logic group_coded(input logic [63:0] m, input logic [3:0] x, input logic [3:0] y,
                                       input block_t blk);
    logic in_grid;
    in_grid = (x < (4'd1 << blk.groups_x_log2)) && (y < (4'd1 << blk.groups_y_log2));
    return in_grid & m[{y[2:0], x[2:0]}];
  endfunction

  // Coded neighbor groups: right (left in transform skip) and below (above)
  function automatic logic [1:0] coded_neighbors(input logic [63:0] m, input logic [5:0] g, input block_t blk);
    logic [2:0] x;
    logic [2:0] y;
    x = g[5:3];
    y = g[2:0];
    if (blk.ts) begin
      return {(x != 3'd0) && group_coded(m, {1'b0, x} - 4'd1, {1'b0, y}, blk),
              (y != 3'd0) && group_coded(m, {1'b0, x}, {1'b0, y} - 4'd1, blk)};
    end
    return {group_coded(m, {1'b0, x} + 4'd1, {1'b0, y}, blk), group_coded(m, {1'b0, x}, {1'b0, y} + 4'd1, blk)};
  endfunction

  // The same flags once the group coded at this edge is added
  function automatic logic [1:0] coded_update(input logic [1:0] coded, input logic [5:0] g, input logic set,
                                              input logic [5:0] set_group, input block_t blk);
    logic [2:0] x;
    logic [2:0] y;
    x = g[5:3];
    y = g[2:0];
    if (blk.ts) begin
      return coded | {set && x != 3'd0 && set_group == {x - 3'd1, y},
                      set && y != 3'd0 && set_group == {x, y - 3'd1}};
    end
    return coded | {set && x != 3'd7 && set_group == {x + 3'd1, y},
                    set && y != 3'd7 && set_group == {x, y + 3'd1}};
  endfunction

  // Whether group a lies right of (left of in transform skip) or below
  // (above) group b, in the wrapping arithmetic of the group fields
  function automatic logic [1:0] beside(input logic [5:0] a, input logic [5:0] b, input block_t blk);
    if (blk.ts) begin
      return {(b[5:3] == a[5:3] + 3'd1) && (b[2:0] == a[2:0]), (b[5:3] == a[5:3]) && (b[2:0] == a[2:0] + 3'd1)};
    end
    return {(b[5:3] + 3'd1 == a[5:3]) && (b[2:0] == a[2:0]), (b[5:3] == a[5:3]) && (b[2:0] + 3'd1 == a[2:0])};
  endfunction

  assign first = group_enter & group_first;
  assign leave = group_enter & ~group_first;

  // Positions and flags as they stand after a group change and without one
  logic [5:0]  first_cur;
  logic [5:0]  first_next;
  logic [5:0]  first_next2;
  logic [5:0]  step_next2;
  logic [5:0]  stale_next2;
  logic [63:0] coded_map;
  logic [5:0]  set_group;
  logic [1:0]  first_beside;

  assign coded_map   = map[dec_buf];
  assign set_group   = {map_x, map_y};
  assign step_next2  = group_step({next2_x, next2_y}, block);
  assign stale_next2 = group_step({next_x, next_y}, block);

  // Transform skip starts at group (0, 0), so its first positions are fixed.
  // The regular scan starts at the group of the last position. After the
  // first group of a regular block the group after next is set a cycle later.
  // No coded-group flag is decoded in that cycle, because the first group has
  // at least one context-coded bin and then its signs.
  logic [6:0] ts_first_group;
  logic [6:0] ts_second_group;

  assign ts_first_group  = group_after(3'd0, 3'd0, block);
  assign ts_second_group = group_after(ts_first_group[5:3], ts_first_group[2:0], block);

  always_comb begin
    first_cur    = block.ts ? 6'd0 : {group_x, group_y};
    first_next   = group_step(first_cur, block);
    first_next2  = {ts_second_group[5:3], ts_second_group[2:0]};
    first_beside = beside(first_cur, first_next, block);
  end

  // The coded flags of a group's neighbors are looked up in the map as it
  // becomes the group after next, and then follow the groups coded later
  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      sbf_inc_cur   <= 2'b00;
      sbf_inc_next  <= 2'b00;
      sbf_inc_next2 <= 2'b00;
    end
    else if (first) begin
      sbf_inc_cur   <= 2'b00;
      sbf_inc_next  <= map_set ? first_beside : 2'b00;
      sbf_inc_next2 <= coded_update(2'b00, first_next2, map_set, set_group, block);
    end
    else if (leave) begin
      sbf_inc_cur   <= coded_update(sbf_inc_next, {next_x, next_y}, map_set, set_group, block);
      sbf_inc_next  <= coded_update(sbf_inc_next2, {next2_x, next2_y}, map_set, set_group, block);
      sbf_inc_next2 <= coded_update(coded_neighbors(coded_map, step_next2, block), step_next2, map_set,
                                    set_group, block);
    end
    else if (next2_stale) begin
      sbf_inc_cur   <= coded_update(sbf_inc_cur, {cur_x, cur_y}, map_set, set_group, block);
      sbf_inc_next  <= coded_update(sbf_inc_next, {next_x, next_y}, map_set, set_group, block);
      sbf_inc_next2 <= coded_update(coded_neighbors(coded_map, stale_next2, block), stale_next2, map_set,
                                    set_group, block);
    end
    else begin
      sbf_inc_cur   <= coded_update(sbf_inc_cur, {cur_x, cur_y}, map_set, set_group, block);
      sbf_inc_next  <= coded_update(sbf_inc_next, {next_x, next_y}, map_set, set_group, block);
      sbf_inc_next2 <= coded_update(sbf_inc_next2, {next2_x, next2_y}, map_set, set_group, block);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      next2_stale <= 1'b0;
    end
    else begin
      next2_stale <= first & ~block.ts;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      {cur_x, cur_y}                         <= first_cur;
      {next_x, next_y}                       <= first_next;
      {next2_x, next2_y}                     <= first_next2;
      {next_right_is_cur, next_below_is_cur} <= first_beside;
    end
    else if (leave) begin
      {cur_x, cur_y}                         <= {next_x, next_y};
      {next_x, next_y}                       <= {next2_x, next2_y};
      {next2_x, next2_y}                     <= step_next2;
      {next_right_is_cur, next_below_is_cur} <= beside({next_x, next_y}, {next2_x, next2_y}, block);
    end
    else if (next2_stale) begin
      {next2_x, next2_y} <= stale_next2;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge stores
  // ---------------------------------------------------------------------------

  // Every group that is left writes the store of its group row and the store
  // of its group column. In the reverse diagonal scan the last group left in
  // row y before group (x, y) is its right neighbor, and the last one in
  // column x its lower neighbor. In the forward scan of transform skip they
  // are the left and the upper neighbor. Each store keeps the position of its
  // writer, so a group that was never reached in this block reads as zero.
  //
  // In the regular scan a row store holds columns 0 and 1 of its group and
  // the corner, which is level (0, 0) of the group below it, taken from the
  // column store as the group is written. A column store holds rows 0 and 1.
  // In transform skip the stores hold column 3 and row 3 as 15-bit
  // magnitudes with their signs, first as nonzero flags when the group is
  // left, then mapped as its rows are written.
  //
  // A group is written in the cycle after it is left, from the working
  // levels of level assembly, which hold its final levels in that cycle. In
  // that cycle its edges reach the current and the next group by a bypass.
  logic [7:0][1:0][3:0][5:0] row_store;
  logic [7:0][3:0][2:0]      row_high;
  logic [7:0][3:0]           row_sign;
  logic [7:0][5:0]           row_corner;
  logic [7:0][2:0]           row_tag;
  logic [7:0]                row_valid;
  logic [7:0][1:0][3:0][5:0] col_store;
  logic [7:0][3:0][2:0]      col_high;
  logic [7:0][3:0]           col_sign;
  logic [7:0][2:0]           col_tag;
  logic [7:0]                col_valid;

  // Group left at the last edge
  logic       held_write;
  logic [2:0] held_x;
  logic [2:0] held_y;
  logic [1:0] bypass_cur;
  logic [1:0] bypass_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_write  <= 1'b0;
      bypass_cur  <= 2'b00;
      bypass_next <= 2'b00;
    end
    else begin
      held_write  <= leave;
      bypass_cur  <= leave ? {next_right_is_cur, next_below_is_cur} : 2'b00;
      bypass_next <= leave ? beside({cur_x, cur_y}, {next2_x, next2_y}, block) : 2'b00;
    end
  end

  logic held_coded;

  always_ff @(posedge clk) begin
    if (leave) begin
      held_x     <= cur_x;
      held_y     <= cur_y;
      held_coded <= map[dec_buf][{cur_y, cur_x}];
    end
  end

  // Edges of the held group
  logic [1:0][3:0][5:0] held_cols;
  logic [1:0][3:0][5:0] held_rows;
  logic [3:0]           held_col_sign;
  logic [3:0]           held_row_sign;
  logic [5:0]           held_corner;

  always_comb begin
    held_cols     = '0;
    held_rows     = '0;
    held_col_sign = 4'd0;
    held_row_sign = 4'd0;
    for (int i = 0; i < 4; i++) begin
      if (block.ts) begin
        held_cols[0][i]  = {5'd0, held_nonzero[i][3]};
        held_rows[0][i]  = {5'd0, held_nonzero[3][i]};
        held_col_sign[i] = held_negative[i][3];
        held_row_sign[i] = held_negative[3][i];
      end
      else begin
        for (int c = 0; c < 2; c++) begin
          held_cols[c][i] = held_clip[i][c];
          held_rows[c][i] = held_clip[c][i];
        end
      end
    end
    if (!held_coded) begin
      held_cols     = '0;
      held_rows     = '0;
      held_col_sign = 4'd0;
      held_row_sign = 4'd0;
    end
    held_corner = 6'd0;
    if (!block.ts && held_y != 3'd7 && col_valid[held_x] && col_tag[held_x] == held_y + 3'd1) begin
      held_corner = col_store[held_x][0][0];
    end
  end

  // Mapped transform-skip rows as they are written
  logic [2:0]       written_x;
  logic [2:0]       written_y;
  logic [1:0]       written_row;
  logic [3:0][14:0] written_wide;
  logic [3:0]       written_negative;
  logic             written_row_hit;
  logic             written_col_hit;

  // Mapped levels fit in 15 bits, since a level above 32,767 ends the block
  // with error 3
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] value;
      logic [15:0] magnitude;
      value               = row_data[16*i +: 16];
      magnitude           = value[15] ? -value : value;
      written_wide[i]     = magnitude[14:0];
      written_negative[i] = value[15];
    end
  end

  assign {written_y, written_x, written_row} = row_address;
  assign written_row_hit = block.ts & row_write & row_valid[written_y] & (row_tag[written_y] == written_x);
  assign written_col_hit = block.ts & row_write & (written_row == 2'd3)
                         & col_valid[written_x] & (col_tag[written_x] == written_y);

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      row_valid <= 8'd0;
      col_valid <= 8'd0;
    end
    else if (held_write) begin
      row_valid[held_y] <= 1'b1;
      col_valid[held_x] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (written_row_hit) begin
      row_store[written_y][0][written_row] <= written_wide[3][5:0];
      row_store[written_y][1][written_row] <= written_wide[3][11:6];
      row_high[written_y][written_row]     <= written_wide[3][14:12];
      row_sign[written_y][written_row]     <= written_negative[3];
    end
    if (written_col_hit) begin
      for (int i = 0; i < 4; i++) begin
        col_store[written_x][0][i] <= written_wide[i][5:0];
        col_store[written_x][1][i] <= written_wide[i][11:6];
        col_high[written_x][i]     <= written_wide[i][14:12];
      end
      col_sign[written_x] <= written_negative;
    end
    if (held_write) begin
      row_store[held_y]  <= held_cols;
      row_high[held_y]   <= '0;
      row_sign[held_y]   <= held_col_sign;
      row_corner[held_y] <= held_corner;
      row_tag[held_y]    <= held_x;
      col_store[held_x]  <= held_rows;
      col_high[held_x]   <= '0;
      col_sign[held_x]   <= held_row_sign;
      col_tag[held_x]    <= held_y;
    end
  end

  // Store selects of the current and the next group, registered with the
  // writers' positions as they stand after this edge
  logic [7:0] row_pick_cur;
  logic [7:0] col_pick_cur;
  logic [7:0] row_pick_next;
  logic [7:0] col_pick_next;

  function automatic logic [15:0] store_picks(input logic [5:0] g, input logic [7:0][2:0] rtag,
                                              input logic [7:0] rvalid, input logic [7:0][2:0] ctag,
                                              input logic [7:0] cvalid, input block_t blk);
    logic [7:0] rows;
    logic [7:0] cols;
    logic [2:0] x;
    logic [2:0] y;
    x = g[5:3];
    y = g[2:0];
    for (int e = 0; e < 8; e++) begin
      if (blk.ts) begin
        rows[e] = (y == 3'(e)) && rvalid[e] && (x != 3'd0) && (rtag[e] == x - 3'd1);
        cols[e] = (x == 3'(e)) && cvalid[e] && (y != 3'd0) && (ctag[e] == y - 3'd1);
      end
      else begin
        rows[e] = (y == 3'(e)) && rvalid[e] && (x != 3'd7) && (rtag[e] == x + 3'd1);
        cols[e] = (x == 3'(e)) && cvalid[e] && (y != 3'd7) && (ctag[e] == y + 3'd1);
      end
    end
    return {rows, cols};
  endfunction

  logic [7:0][2:0] tag_row_after;
  logic [7:0]      valid_row_after;
  logic [7:0][2:0] tag_col_after;
  logic [7:0]      valid_col_after;

  always_comb begin
    tag_row_after   = row_tag;
    valid_row_after = row_valid;
    tag_col_after   = col_tag;
    valid_col_after = col_valid;
    if (held_write) begin
      tag_row_after[held_y]   = held_x;
      valid_row_after[held_y] = 1'b1;
      tag_col_after[held_x]   = held_y;
      valid_col_after[held_x] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start || first) begin
      row_pick_cur  <= 8'd0;
      col_pick_cur  <= 8'd0;
      row_pick_next <= 8'd0;
      col_pick_next <= 8'd0;
    end
    else if (leave) begin
      {row_pick_cur, col_pick_cur}   <= store_picks({next_x, next_y}, tag_row_after, valid_row_after,
                                                    tag_col_after, valid_col_after, block);
      {row_pick_next, col_pick_next} <= store_picks({next2_x, next2_y}, tag_row_after, valid_row_after,
                                                    tag_col_after, valid_col_after, block);
    end
    else begin
      {row_pick_cur, col_pick_cur}   <= store_picks({cur_x, cur_y}, tag_row_after, valid_row_after,
                                                    tag_col_after, valid_col_after, block);
      {row_pick_next, col_pick_next} <= store_picks({next_x, next_y}, tag_row_after, valid_row_after,
                                                    tag_col_after, valid_col_after, block);
    end
  end

  // Edge reads, with the group written in this cycle bypassed
  function automatic logic [$bits(edges_t)+7:0] read_edges(input logic [7:0] rows, input logic [7:0] cols,
                                                        input logic [1:0] bypass,
                                                        input logic [7:0][1:0][3:0][5:0] rstore,
                                                        input logic [7:0][3:0][2:0] rhigh,
                                                        input logic [7:0][3:0] rsign,
                                                        input logic [7:0][5:0] rcorner,
                                                        input logic [7:0][1:0][3:0][5:0] cstore,
                                                        input logic [7:0][3:0][2:0] chigh,
                                                        input logic [7:0][3:0] csign,
                                                        input logic [1:0][3:0][5:0] hcols,
                                                        input logic [1:0][3:0][5:0] hrows,
                                                        input logic [3:0] hcol_sign,
                                                        input logic [3:0] hrow_sign,
                                                        input logic [5:0] hcorner);
    edges_t     e;
    logic [7:0] sign;
    e    = '0;
    sign = 8'd0;
    for (int k = 0; k < 8; k++) begin
      e.right      = e.right | (rstore[k] & {48{rows[k]}});
      e.right_high = e.right_high | (rhigh[k] & {12{rows[k]}});
      e.below      = e.below | (cstore[k] & {48{cols[k]}});
      e.below_high = e.below_high | (chigh[k] & {12{cols[k]}});
      e.corner     = e.corner | (rcorner[k] & {6{rows[k]}});
      sign[3:0]    = sign[3:0] | (rsign[k] & {4{rows[k]}});
      sign[7:4]    = sign[7:4] | (csign[k] & {4{cols[k]}});
    end
    if (bypass[1]) begin
      e.right      = hcols;
      e.right_high = '0;
      e.corner     = hcorner;
      sign[3:0]    = hcol_sign;
    end
    if (bypass[0]) begin
      e.below      = hrows;
      e.below_high = '0;
      sign[7:4]    = hrow_sign;
    end
    return {sign, e};
  endfunction

  assign {edges_cur_sign, edges_cur}   = read_edges(row_pick_cur, col_pick_cur, bypass_cur,
                                                    row_store, row_high, row_sign, row_corner, col_store, col_high,
                                                    col_sign, held_cols, held_rows, held_col_sign, held_row_sign,
                                                    held_corner);
  assign {edges_next_sign, edges_next} = read_edges(row_pick_next, col_pick_next, bypass_next,
                                                    row_store, row_high, row_sign, row_corner, col_store, col_high,
                                                    col_sign, held_cols, held_rows, held_col_sign, held_row_sign,
                                                    held_corner);

  // Every edge is in its store or in the bypass by the cycle after its group
  // is left
  assign edges_cur_valid    = 1'b1;
  assign edges_cur_side_ok  = 2'b11;
  assign edges_next_valid   = 1'b1;
  assign edges_next_side_ok = 2'b11;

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

  // The drain may start in the cycle of the last row write, since its first
  // read comes a cycle later
  assign any_full   = ((state[older_buf] == ST_FULL) | (state[~older_buf] == ST_FULL)) & ~rows_mapping;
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
          // The last word waits at the RAM output, where a row write of the
          // next block would replace it, so the buffer is freed only once the
          // FIFO has taken the word.
          if (!walk_more) begin
            drain_active     <= 1'b0;
            state[drain_buf] <= ST_FREE;
            older_buf        <= ~drain_buf;
          end
        end
      end
    end
  end

  assign wr_valid   = out_valid;
  assign drain_idle = ~drain_active & (state[0] != ST_FULL) & (state[1] != ST_FULL) & (fifo_in_reset == reset_seen);
  assign idle       = ~drain_active;
  assign wr_data    = rdata[drain_buf];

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
      if (write_buf == 1'(b) && row_write) begin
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

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && leave) begin
      assert ({group_x, group_y} == {next_x, next_y} && !next2_stale)
        else $error("cabac_level_buf: group %0d,%0d entered out of scan order", group_x, group_y);
    end
    if (!rst && first) begin
      assert (map[dec_buf] == 64'd0 && (!block.ts || {group_x, group_y} == 6'd0))
        else $error("cabac_level_buf: first group of a block entered with a coded map");
    end
  end

endmodule

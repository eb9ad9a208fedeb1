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

  assign sbf_inc_cur   = coded_neighbors(map[dec_buf], cur_x, cur_y, block);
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
  // transform skip 0-3 left group rows, 4 upper group row 3. Two sets are
  // fetched ahead: one for the next group and one for the group after it,
  // so that a group left after its coded flag alone costs no wait.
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

  // Slots of a target that take a value: coded neighbor groups other than
  // an excluded one, whose values come from elsewhere
  function automatic logic [6:0] needed_slots(input logic [63:0] m, input logic [2:0] tx, input logic [2:0] ty,
                                              input logic [2:0] ex, input logic [2:0] ey, input block_t blk);
    logic [2:0] groups;
    for (int g = 0; g < 3; g++) begin
      logic [9:0] where;
      where     = slot_source(g == 0 ? 3'd0 : (g == 1 ? 3'd4 : 3'd6), tx, ty, blk);
      groups[g] = ~where[9] & ~where[8]
                & group_coded(m, {1'b0, where[4:2]}, {1'b0, where[7:5]}, blk)
                & ~((where[4:2] == ex) && (where[7:5] == ey));
    end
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
    e    = base;
    sign = base_sign;
    for (int i = 0; i < 4; i++) begin
      if (!source_coded) begin
        // Slots of an uncoded or unknown source keep the base
      end
      else if (blk.ts) begin
        if (sx + 3'd1 == tx && sy == ty) begin
          e.right[0][i] = source_coded ? (wide ? column[i][5:0] : clip[scan_pos(2'd3, 2'(i))]) : 6'd0;
          e.right[1][i] = (source_coded && wide) ? column[i][11:6] : 6'd0;
          sign[i]       = source_coded & negative[scan_pos(2'd3, 2'(i))];
        end
        if (sx == tx && sy + 3'd1 == ty) begin
          e.below[0][i] = source_coded ? (wide ? bottom[i][5:0] : clip[scan_pos(2'(i), 2'd3)]) : 6'd0;
          e.below[1][i] = (source_coded && wide) ? bottom[i][11:6] : 6'd0;
          sign[4 + i]   = source_coded & negative[scan_pos(2'(i), 2'd3)];
        end
      end
      else begin
        for (int c = 0; c < 2; c++) begin
          if (sx == tx + 3'd1 && sy == ty) begin
            e.right[c][i] = source_coded ? clip[scan_pos(2'(c), 2'(i))] : 6'd0;
          end
          if (sx == tx && sy == ty + 3'd1) begin
            e.below[c][i] = source_coded ? clip[scan_pos(2'(i), 2'(c))] : 6'd0;
          end
        end
        if (sx == tx + 3'd1 && sy == ty + 3'd1) begin
          e.corner = source_coded ? clip[0] : 6'd0;
        end
      end
    end
    return {sign, e};
  endfunction

  // Prefetch sets
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][2:0] target_x;
  logic [DEPTH-1:0][2:0] target_y;
  logic [DEPTH-1:0]      target_valid;
  edges_t [DEPTH-1:0]    prefetch;
  logic [DEPTH-1:0][7:0] prefetch_sign;
  logic [DEPTH-1:0][6:0] filled;
  logic             transfer_pending;
  logic             capture;
  logic [1:0]       capture_set;
  logic [2:0]       capture_slot;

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

  // Work of this cycle: the first set with a slot left, and its first slot
  logic [DEPTH-1:0][6:0] needed;
  logic [DEPTH-1:0][6:0] missing;
  logic [DEPTH-1:0]      set_done;
  logic [1:0]            work_set;
  logic            work_any;
  logic [2:0]      slot;
  logic [9:0]      source;
  logic            copy_prefetch;
  logic            read_prefetch;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      needed[k]   = target_valid[k] ? needed_slots(map[dec_buf], target_x[k], target_y[k], cur_x, cur_y, block) : 7'd0;
      missing[k]  = needed[k] & ~filled[k]
                  & ~((capture && capture_set == 2'(k)) ? (7'd1 << capture_slot) : 7'd0);
      set_done[k] = (missing[k] == 7'd0) & ~(capture & (capture_set == 2'(k)));
    end
    work_set = 2'd0;
    if (!transfer_pending) begin
      for (int k = DEPTH - 1; k >= 0; k--) begin
        if (missing[k] != 7'd0) begin
          work_set = 2'(k);
        end
      end
    end
    work_any = (missing[work_set] != 7'd0);
    slot     = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (missing[work_set][i]) begin
        slot = 3'(i);
      end
    end
    source = slot_source(slot, target_x[work_set], target_y[work_set], block);
  end

  // A neighbor held by level assembly is copied from there, else read once
  // its rows are written; prefetch reads have the port before row writes
  assign copy_prefetch = work_any & rows_final & (source[4:2] == rows_x) & (source[7:5] == rows_y)
                       & ~(block.ts & write_pending);
  assign read_prefetch = work_any & ~copy_prefetch
                       & ~(write_pending & (source[4:2] == rows_x) & (source[7:5] == rows_y));
  assign row_accept    = ~(read_prefetch & (write_buf == dec_buf));

  // Group targets after a group change
  // Groups after the one being entered, and after the current one
  logic [DEPTH-1:0][6:0] chain_new;
  logic [DEPTH-1:0][6:0] chain_cur;

  function automatic logic [6:0] following_group(input logic [6:0] g, input block_t blk);
    logic [6:0] f;
    f = blk.ts ? group_after(g[5:3], g[2:0], blk) : group_before(g[5:3], g[2:0], blk);
    return {f[6] | g[6], f[5:0]};
  endfunction

  always_comb begin
    logic [6:0] step_new;
    logic [6:0] step_cur;
    step_new = {1'b0, group_x, group_y};
    step_cur = {1'b0, cur_x, cur_y};
    for (int k = 0; k < DEPTH; k++) begin
      step_new     = following_group(step_new, block);
      step_cur     = following_group(step_cur, block);
      chain_new[k] = step_new;
      chain_cur[k] = step_cur;
    end
  end

  // Edges of a group being entered: from its set and from level assembly
  logic       enter_hit;
  logic       enter_ok;
  edges_t     enter_edges;
  logic [7:0] enter_sign;
  logic [6:0] enter_missing;
  logic       enter_capture;

  always_comb begin
    logic [$bits(edges_t)+7:0] joined;
    logic                      from_set;
    logic [6:0]                held_slots;
    from_set      = target_valid[0] & (target_x[0] == group_x) & (target_y[0] == group_y);
    enter_hit     = from_set;
    held_slots    = needed_slots(map[dec_buf], group_x, group_y, group_x, group_y, block)
                  & ~needed_slots(map[dec_buf], group_x, group_y, source_x, source_y, block);
    enter_missing = needed_slots(map[dec_buf], group_x, group_y, group_x, group_y, block)
                  & ~(from_set ? filled[0] : 7'd0) & ~(source_ok ? held_slots : 7'd0);
    enter_capture = capture & from_set & (capture_set == 2'd0);
    enter_ok      = (enter_missing == 7'd0) & ~enter_capture;
    joined        = join_edges(from_set ? prefetch[0] : '0, from_set ? prefetch_sign[0] : 8'd0, group_x, group_y,
                               source_x, source_y, source_ok & map[dec_buf][{source_y, source_x}], source_wide,
                               level_clip, level_negative, last_column, last_row, block);
    enter_edges   = joined[$bits(edges_t)-1:0];
    enter_sign    = joined[$bits(edges_t)+7:$bits(edges_t)];
  end

  // Edges of the current group once its set completes after the change
  logic       pending_ok;
  edges_t     pending_edges;
  logic [7:0] pending_sign;

  always_comb begin
    logic [$bits(edges_t)+7:0] joined;
    pending_ok    = transfer_pending & set_done[0];
    joined        = join_edges(prefetch[0], prefetch_sign[0], cur_x, cur_y, source_x, source_y,
                               source_ok & map[dec_buf][{source_y, source_x}], source_wide,
                               level_clip, level_negative, last_column, last_row, block);
    pending_edges = joined[$bits(edges_t)-1:0];
    pending_sign  = joined[$bits(edges_t)+7:$bits(edges_t)];
  end

  // Set updates
  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      target_valid     <= '0;
      transfer_pending <= 1'b0;
      capture          <= 1'b0;
      filled           <= '0;
    end
    else begin
      capture      <= read_prefetch & ~group_enter & ~pending_ok;
      capture_set  <= work_set;
      capture_slot <= slot;

      if (group_enter) begin
        if (enter_hit && (group_first || enter_ok)) begin
          // The next sets move up
          transfer_pending <= 1'b0;
          for (int k = 0; k < DEPTH; k++) begin
            target_valid[k]  <= ~chain_new[k][6];
            target_x[k]      <= chain_new[k][5:3];
            target_y[k]      <= chain_new[k][2:0];
            prefetch[k]      <= '0;
            prefetch_sign[k] <= 8'd0;
            filled[k]        <= 7'd0;
            if (k + 1 < DEPTH) begin
              if (target_valid[k + 1] && {target_x[k + 1], target_y[k + 1]} == chain_new[k][5:0]) begin
                prefetch[k]      <= prefetch[k + 1];
                prefetch_sign[k] <= prefetch_sign[k + 1];
                filled[k]        <= filled[k + 1];
              end
            end
          end
        end
        else if (group_first || (!enter_hit && enter_ok)) begin
          transfer_pending <= 1'b0;
          for (int k = 0; k < DEPTH; k++) begin
            target_valid[k]  <= ~chain_new[k][6];
            target_x[k]      <= chain_new[k][5:3];
            target_y[k]      <= chain_new[k][2:0];
            prefetch[k]      <= '0;
            prefetch_sign[k] <= 8'd0;
            filled[k]        <= 7'd0;
          end
        end
        else begin
          // The group waits for its set; the sets after it keep their work
          // where their targets stay
          transfer_pending <= 1'b1;
          for (int k = 0; k < DEPTH; k++) begin
            logic [6:0] want;
            want = (k == 0) ? {1'b0, group_x, group_y} : chain_new[k - 1];
            target_valid[k] <= ~want[6];
            target_x[k]     <= want[5:3];
            target_y[k]     <= want[2:0];
            if (!(target_valid[k] && {target_x[k], target_y[k]} == want[5:0])) begin
              prefetch[k]      <= '0;
              prefetch_sign[k] <= 8'd0;
              filled[k]        <= 7'd0;
            end
          end
        end
      end
      else if (pending_ok) begin
        transfer_pending <= 1'b0;
        for (int k = 0; k < DEPTH; k++) begin
          target_valid[k]  <= ~chain_cur[k][6];
          target_x[k]      <= chain_cur[k][5:3];
          target_y[k]      <= chain_cur[k][2:0];
          prefetch[k]      <= '0;
          prefetch_sign[k] <= 8'd0;
          filled[k]        <= 7'd0;
          if (k + 1 < DEPTH) begin
            if (target_valid[k + 1] && {target_x[k + 1], target_y[k + 1]} == chain_cur[k][5:0]) begin
              prefetch[k]      <= prefetch[k + 1];
              prefetch_sign[k] <= prefetch_sign[k + 1];
              filled[k]        <= filled[k + 1];
            end
          end
        end
      end
      else begin
        if (copy_prefetch) begin
          // The whole neighbor group is copied at once
          for (int i = 0; i < 4; i++) begin
            if (block.ts) begin
              if (slot < 3'd4) begin
                prefetch[work_set].right[0][i] <= last_column[i][5:0];
                prefetch[work_set].right[1][i] <= last_column[i][11:6];
                prefetch_sign[work_set][i]     <= held_negative[scan_pos(2'd3, 2'(i))];
              end
              else begin
                prefetch[work_set].below[0][i] <= last_row[i][5:0];
                prefetch[work_set].below[1][i] <= last_row[i][11:6];
                prefetch_sign[work_set][4 + i] <= held_negative[scan_pos(2'(i), 2'd3)];
              end
            end
            else begin
              for (int c = 0; c < 2; c++) begin
                if (slot < 3'd4) begin
                  prefetch[work_set].right[c][i] <= held_clip[scan_pos(2'(c), 2'(i))];
                end
                else if (slot < 3'd6) begin
                  prefetch[work_set].below[c][i] <= held_clip[scan_pos(2'(i), 2'(c))];
                end
              end
              if (slot == 3'd6 && i == 0) begin
                prefetch[work_set].corner <= held_clip[0];
              end
            end
          end
          for (int i = 0; i < 7; i++) begin
            if (3'(i) >= slot && 3'(i) <= group_last(slot)) begin
              filled[work_set][i] <= 1'b1;
            end
          end
        end
        if (capture) begin
          for (int i = 0; i < 4; i++) begin
            logic [15:0] value;
            logic [15:0] magnitude;
            value     = rdata[dec_buf][16*i +: 16];
            magnitude = value[15] ? -value : value;
            if (block.dep_quant && !block.ts) begin
              magnitude = (magnitude + 16'd1) >> 1;
            end
            if (block.ts) begin
              if (magnitude > 16'd4095) begin
                magnitude = 16'd4095;
              end
              if (capture_slot < 3'd4 && i == 3) begin
                prefetch[capture_set].right[0][capture_slot[1:0]] <= magnitude[5:0];
                prefetch[capture_set].right[1][capture_slot[1:0]] <= magnitude[11:6];
                prefetch_sign[capture_set][{1'b0, capture_slot[1:0]}] <= value[15];
              end
              if (capture_slot == 3'd4) begin
                prefetch[capture_set].below[0][i] <= magnitude[5:0];
                prefetch[capture_set].below[1][i] <= magnitude[11:6];
                prefetch_sign[capture_set][4 + i] <= value[15];
              end
            end
            else begin
              if (capture_slot < 3'd4 && i < 2) begin
                prefetch[capture_set].right[i][capture_slot[1:0]] <= (magnitude > 16'd63) ? {5'b11111, magnitude[0]} : magnitude[5:0];
              end
              if (capture_slot == 3'd4 || capture_slot == 3'd5) begin
                prefetch[capture_set].below[capture_slot[0]][i] <= (magnitude > 16'd63) ? {5'b11111, magnitude[0]} : magnitude[5:0];
              end
              if (capture_slot == 3'd6 && i == 0) begin
                prefetch[capture_set].corner <= (magnitude > 16'd63) ? {5'b11111, magnitude[0]} : magnitude[5:0];
              end
            end
          end
          filled[capture_set][capture_slot] <= 1'b1;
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
      edges_cur         <= enter_edges;
      edges_cur_sign    <= enter_sign;
    end
    else if (pending_ok) begin
      edges_cur_valid   <= 1'b1;
      edges_cur_side_ok <= 2'b11;
      edges_cur       <= pending_edges;
      edges_cur_sign  <= pending_sign;
    end
    else if (rows_done && block.ts) begin
      // Mapped magnitudes of the group just written replace its early ones
      for (int i = 0; i < 4; i++) begin
        if (rows_x + 3'd1 == cur_x && rows_y == cur_y) begin
          edges_cur.right[0][i] <= last_column[i][5:0];
          edges_cur.right[1][i] <= last_column[i][11:6];
        end
        if (rows_x == cur_x && rows_y + 3'd1 == cur_y) begin
          edges_cur.below[0][i] <= last_row[i][5:0];
          edges_cur.below[1][i] <= last_row[i][11:6];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_x <= 3'd0;
      cur_y <= 3'd0;
    end
    else if (group_enter) begin
      cur_x <= group_x;
      cur_y <= group_y;
    end
  end

  // Next group's edges; slots of the current group come from its file in
  // context selection
  // Slots still missing may come from the group level assembly holds
  edges_t     next_joined;
  logic [7:0] next_joined_sign;
  logic [6:0] next_missing;

  always_comb begin
    logic [$bits(edges_t)+7:0] joined;
    logic [6:0]                source_slots;
    source_slots     = needed[0] & ~needed_slots(map[dec_buf], target_x[0], target_y[0], rows_x, rows_y, block);
    next_missing     = missing[0] & ~((rows_final & ~(block.ts & write_pending)) ? source_slots : 7'd0);
    joined           = join_edges(prefetch[0], prefetch_sign[0], target_x[0], target_y[0], rows_x, rows_y,
                                  rows_final & ~(block.ts & write_pending) & map[dec_buf][{rows_y, rows_x}]
                                  & ~((rows_x == cur_x) & (rows_y == cur_y)), 1'b1,
                                  held_clip, held_negative, last_column, last_row, block);
    next_joined      = joined[$bits(edges_t)-1:0];
    next_joined_sign = joined[$bits(edges_t)+7:$bits(edges_t)];
  end

  logic next_base_ok;

  assign edges_next       = next_joined;
  assign edges_next_sign  = next_joined_sign;
  assign next_base_ok     = ~transfer_pending & target_valid[0] & ~(capture & (capture_set == 2'd0))
                          & (target_x[0] == after_cur[5:3]) & (target_y[0] == after_cur[2:0]);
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

  always_comb begin
    logic [63:0] rest;
    rest            = map[drain_buf] & ~((64'd2 << walk_group) - 64'd1);
    following       = 6'd0;
    following_found = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      if (rest[i]) begin
        following       = 6'(i);
        following_found = 1'b1;
      end
    end
  end

  always_comb begin
    first_coded = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (map[full_buf][i]) begin
        first_coded = 6'(i);
      end
    end
  end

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

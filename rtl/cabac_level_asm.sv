// -----------------------------------------------------------------------------
// cabac_level_asm.sv : remainders, signs and level assembly
// -----------------------------------------------------------------------------

module cabac_level_asm
  import cabac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Bypass stretch of the current group
  input  block_t                block,
  input  logic                  stretch,
  input  logic                  abort,
  input  step_t                 cur,
  input  logic                  close_group,
  input  logic [2:0]            close_x,
  input  logic [2:0]            close_y,
  output logic                  stretch_bypass,
  output logic                  stretch_bypass_two,
  output logic                  stretch_done,
  output logic                  level_error,
  input  logic                  stall,
  input  logic [1:0]            bypass_bins,

  // First-pass levels
  input  logic [15:0][3:0]      file_level,
  input  logic [15:0]           file_sign,
  input  logic [15:0]           file_qs_high,

  // Neighbor groups
  input  edges_t                edges,
  input  logic                  edges_valid,

  // Levels of the group last finished
  output logic [3:0][3:0][5:0]  held_clip,
  output logic [3:0][3:0]       held_nonzero,
  output logic [3:0][3:0]       held_negative,

  // Row writes
  output logic                  row_write,
  output logic [7:0]            row_address,
  output logic [63:0]           row_data,
  output logic                  write_pending,
  output logic                  rows_mapping
);

  localparam logic [2:0] PH_IDLE  = 3'd0;
  localparam logic [2:0] PH_REM   = 3'd1;
  localparam logic [2:0] PH_DEC   = 3'd2;
  localparam logic [2:0] PH_SIGN  = 3'd3;

  logic [15:0][15:0] level;
  logic [15:0]       level_nonzero;
  logic [15:0]       level_big;
  logic [15:0]       negative;
  logic [15:0]       qs_high;
  logic [2:0]        phase;
  logic [3:0]        item;
  logic              started;
  logic [1:0]        qs_run;
  logic [1:0]        row;
  logic              rows_pending;
  logic              load_pending;

  // ---------------------------------------------------------------------------
  // Level view and work lists
  // ---------------------------------------------------------------------------

  logic [15:0][5:0]  view_clip;
  logic [15:0]       big_mask;
  logic [15:0]       nonzero;

  // Transform skip: a sign bin follows the remainder of a bypass coefficient
  logic       ts_sign;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic ts_in_pass2;
      ts_in_pass2 = 1'b0;
      // Levels saturate at 6 bits and keep their parity, which the templates use
      view_clip[i] = started ? (level_big[i] ? {5'b11111, level[i][0]} : level[i][5:0]) : {2'd0, file_level[i]};
      big_mask[i] = (file_level[i] > 4'd3) && (!cur.dec || 4'(i) > cur.pos);
      nonzero[i]  = started ? level_nonzero[i] : (file_level[i] != 4'd0);
      if (block.ts) begin
        ts_in_pass2 = (cur.pass2_end != 5'h1F) && (5'(i) <= cur.pass2_end);
        if (ts_in_pass2) begin
          big_mask[i] = (file_level[i] > 4'd9);
        end
        else if (cur.pass1_end != 5'h1F && 5'(i) <= cur.pass1_end) begin
          big_mask[i] = (file_level[i] > 4'd1);
        end
        else begin
          big_mask[i] = 1'b1;
        end
      end
    end
  end

  function automatic logic [4:0] lowest(input logic [15:0] mask);
    logic [4:0] found;
    found = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        found = 5'(i);
      end
    end
    return found;
  endfunction

  function automatic logic [4:0] highest(input logic [15:0] mask);
    logic [4:0] found;
    found = 5'd16;
    for (int i = 0; i < 16; i++) begin
      if (mask[i]) begin
        found = 5'(i);
      end
    end
    return found;
  endfunction

  function automatic logic [15:0] below(input logic [3:0] pos);
    return (16'd1 << pos) - 16'd1;
  endfunction

  // First item of the stretch
  logic [4:0] first_big;
  logic [2:0] start_phase;
  logic [3:0] start_item;

  assign first_big = block.ts ? lowest(big_mask) : highest(big_mask);

  always_comb begin
    if (first_big != 5'd16) begin
      start_phase = PH_REM;
      start_item  = first_big[3:0];
    end
    else if (cur.dec && !block.ts) begin
      start_phase = PH_DEC;
      start_item  = cur.pos;
    end
    else begin
      start_phase = PH_SIGN;
      start_item  = 4'd15;
    end
  end

  logic [2:0] work_phase;
  logic [3:0] work_item;

  assign work_phase = started ? phase : start_phase;
  assign work_item  = started ? item : start_item;

  // ---------------------------------------------------------------------------
  // Rice parameter
  // ---------------------------------------------------------------------------

  logic [8:0] neighbor_sum;
  logic [4:0] rice_sum;
  logic [1:0] rice;

  always_comb begin
    logic [1:0] x;
    logic [1:0] y;
    logic [2:0] nx;
    logic [2:0] ny;
    logic [3:0] offset;
    logic [5:0] value;
    x            = scan_x(work_item);
    y            = scan_y(work_item);
    neighbor_sum = 9'd0;
    for (int k = 0; k < 5; k++) begin
      offset = template_offset(k);
      nx     = {1'b0, x} + {1'b0, offset[3:2]};
      ny     = {1'b0, y} + {1'b0, offset[1:0]};
      if (nx < 3'd4 && ny < 3'd4) begin
        value = view_clip[scan_pos(nx[1:0], ny[1:0])];
      end
      else if (ny < 3'd4) begin
        value = edges.right[nx[0]][ny[1:0]];
      end
      else if (nx < 3'd4) begin
        value = edges.below[ny[0]][nx[1:0]];
      end
      else begin
        value = edges.corner;
      end
      neighbor_sum = neighbor_sum + {3'd0, value};
    end
    if (block.ts) begin
      rice_sum = 5'd7;
    end
    else if (work_phase == PH_REM) begin
      rice_sum = (neighbor_sum < 9'd20) ? 5'd0 : ((neighbor_sum > 9'd51) ? 5'd31 : 5'(neighbor_sum - 9'd20));
    end
    else begin
      rice_sum = (neighbor_sum > 9'd31) ? 5'd31 : neighbor_sum[4:0];
    end
    rice = rice_param(rice_sum);
  end

  // ---------------------------------------------------------------------------
  // Remainder binarization, one bin at a time
  // ---------------------------------------------------------------------------

  // Prefix count, suffix bits left (0 while in the prefix) and value. The
  // suffix bits shift into the value, and the part of the escape code that
  // the prefix fixes is added once the last bit is in, so no step has a
  // shifter or an adder.
  typedef struct packed {
    logic        suffix;
    logic        escape;
    logic        limit;
    logic [4:0]  prefix;
    logic [3:0]  left;
    logic [16:0] value;
  } rem_t;

  localparam int REM_BITS = $bits(rem_t);

  rem_t rem_q;
  rem_t rem_start;

  assign rem_start = '0;

  function automatic logic [REM_BITS:0] rem_step(input rem_t r, input logic b, input logic [1:0] k);
    rem_t       n;
    logic       done;
    logic [4:0] p;
    logic [3:0] length;
    n    = r;
    done = 1'b0;
    if (!r.suffix) begin
      p = r.prefix + {4'd0, b};
      if (b && p != 5'd17) begin
        n.prefix = p;
      end
      else begin
        n.prefix = p;
        n.suffix = 1'b1;
        if (p < 5'd5) begin
          n.value = 17'(p);
          length  = {2'd0, k};
        end
        else if (p == 5'd17) begin
          n.escape = 1'b1;
          n.limit  = 1'b1;
          n.value  = 17'd0;
          length   = 4'd15;
        end
        else begin
          n.escape = 1'b1;
          n.value  = 17'd1;
          length   = 4'(p - 5'd5) + {2'd0, k};
        end
        n.left = length;
        done   = (length == 4'd0);
      end
    end
    else begin
      n.value = {r.value[15:0], b};
      n.left  = r.left - 4'd1;
      done    = (r.left == 4'd1);
    end
    return {done, n};
  endfunction

  // Value of a finished remainder: an escape code adds 4 << k, and the
  // longest one also its leading one at 12 + k
  function automatic logic [16:0] rem_final(input rem_t r, input logic [1:0] k);
    logic [16:0] base;
    base = 17'd4 << k;
    if (r.limit) begin
      base = base | (17'd1 << (4'd12 + {2'd0, k}));
    end
    return r.escape ? r.value + base : r.value;
  endfunction

  rem_t              rem_now;
  logic [REM_BITS:0] step_first;
  logic [REM_BITS:0] step_second;
  logic              first_done;
  logic              second_done;

  assign rem_now     = started ? rem_q : rem_start;
  assign step_first  = rem_step(rem_now, bypass_bins[0], rice);
  assign first_done  = step_first[REM_BITS];
  assign step_second = rem_step(rem_t'(step_first[REM_BITS-1:0]), bypass_bins[1], rice);
  assign second_done = step_second[REM_BITS];

  // A finished remainder is nonzero if it escaped or has a nonzero value
  function automatic logic rem_nonzero(input rem_t r);
    return r.escape | (r.value != 17'd0);
  endfunction

  // Transform skip always takes Rice parameter 1. The end of its stretch is
  // taken from a copy of the steps with that constant, so the end of a
  // stretch never waits on the template sums.
  logic [REM_BITS:0] ts_first;
  logic [REM_BITS:0] ts_second;

  assign ts_first  = rem_step(rem_now, bypass_bins[0], 2'd1);
  assign ts_second = rem_step(rem_t'(ts_first[REM_BITS-1:0]), bypass_bins[1], 2'd1);

  // Remainder begun in a sign cycle
  logic [REM_BITS:0] ts_carry;

  assign ts_carry = rem_step(rem_start, bypass_bins[1], 2'd1);

  // ---------------------------------------------------------------------------
  // Signs
  // ---------------------------------------------------------------------------

  logic [15:0] sign_mask;
  logic [15:0] sign_mask_q;
  logic [4:0]  sign_count;
  logic [4:0]  sign_count_q;
  logic        hidden;
  logic [4:0]  first_nz;
  logic [4:0]  last_nz;
  logic [4:0]  sign_first;
  logic [4:0]  sign_second;
  logic        sign_started;

  always_comb begin
    first_nz = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (nonzero[i]) begin
        first_nz = 5'(i);
      end
    end
    last_nz    = highest(nonzero);
    hidden     = block.sign_hiding & ~block.dep_quant & ~block.ts & (last_nz != 5'd16)
               & (last_nz - first_nz > 5'd3);
    sign_count = 5'($countones(nonzero)) - {4'd0, hidden};
    sign_mask  = nonzero;
    if (hidden) begin
      sign_mask[first_nz[3:0]] = 1'b0;
    end
  end

  logic [15:0] signs_left;
  logic [4:0]  signs_todo;

  assign signs_left  = sign_started ? sign_mask_q : sign_mask;
  assign signs_todo  = sign_started ? sign_count_q : sign_count;
  assign sign_first  = highest(signs_left);
  assign sign_second = highest(signs_left & ~(16'd1 << sign_first[3:0]));

  // ---------------------------------------------------------------------------
  // Item results
  // ---------------------------------------------------------------------------

  // The longest remainder, 17 prefix ones and 15 suffix bits at Rice
  // parameter 3, is 65,567, so a level can reach 131,139 and its magnitude
  // under dependent quantization 262,278 before the range check.
  logic [16:0] rem_value;
  logic [17:0] abs_rem;
  logic [17:0] abs_dec;
  logic [17:0] zero_pos;
  logic [17:0] item_level;
  logic        item_done;
  logic        take_two;
  logic [18:0] out_magnitude;
  logic        overflow;
  logic        item_qs_high;
  logic [1:0]  qs_view;
  logic [15:0] qs_high_view;

  // A group decoded wholly in bypass continues the quantizer state of the
  // previous group's bypass levels, which the sequencer never sees.
  assign qs_view      = (started || (cur.dec && cur.pos == 4'd15)) ? qs_run : cur.qs;
  assign qs_high_view = started ? qs_high : file_qs_high;

  logic       ts_beyond;
  logic       ts_need_sign;
  logic       item_complete;
  logic [4:0] next_big;

  assign ts_beyond = block.ts & ((cur.pass1_end == 5'h1F) | ({1'b0, work_item} > cur.pass1_end));

  // Last bin of a transform-skip item
  always_comb begin
    logic done_first;
    logic done_any;
    logic need_sign;
    done_first    = ts_first[REM_BITS];
    done_any      = done_first | ts_second[REM_BITS];
    need_sign     = ts_beyond & done_any
                  & rem_nonzero(done_first ? rem_t'(ts_first[REM_BITS-1:0]) : rem_t'(ts_second[REM_BITS-1:0]));
    item_complete = ts_sign | ((work_phase == PH_REM || work_phase == PH_DEC) & (need_sign ? done_first : done_any));
  end

  always_comb begin
    rem_value     = rem_final(first_done ? rem_t'(step_first[REM_BITS-1:0]) : rem_t'(step_second[REM_BITS-1:0]), rice);
    ts_need_sign  = ts_beyond & (first_done | second_done)
                  & rem_nonzero(first_done ? rem_t'(step_first[REM_BITS-1:0]) : rem_t'(step_second[REM_BITS-1:0]));
    item_done     = 1'b0;
    take_two      = 1'b0;
    if (block.ts && ts_sign) begin
      take_two = (next_big != 5'd16);
    end
    else begin
      if (work_phase == PH_REM || work_phase == PH_DEC) begin
        item_done = first_done | second_done;
        take_two  = ~first_done | ts_need_sign;
      end
      else if (work_phase == PH_SIGN) begin
        item_done = (signs_todo <= 5'd2);
        take_two  = (signs_todo >= 5'd2);
      end
    end
    zero_pos = 18'(((qs_view > 2'd1) ? 18'd2 : 18'd1) << rice);
    // The item's own level is still its first-pass value, which has four bits
    abs_rem  = {14'd0, started ? level[work_item][3:0] : file_level[work_item]} + {rem_value, 1'b0};
    abs_dec = ({1'b0, rem_value} == zero_pos) ? 18'd0 : (({1'b0, rem_value} < zero_pos) ? {1'b0, rem_value} + 18'd1 : {1'b0, rem_value});
    if (block.ts) begin
      abs_dec = {1'b0, rem_value};
    end
    item_level    = (work_phase == PH_REM) ? abs_rem : abs_dec;
    if (ts_beyond) begin
      item_level = {1'b0, rem_value};
    end
    item_qs_high  = (work_phase == PH_DEC) ? qs_view[1] : qs_high_view[work_item];
    out_magnitude = (block.dep_quant && !block.ts && item_level != 18'd0) ? ({item_level, 1'b0} - {18'd0, item_qs_high})
                                                                           : {1'b0, item_level};
    overflow      = item_done & ~(block.ts & ts_sign) & (work_phase == PH_REM || work_phase == PH_DEC)
                  & (out_magnitude > 19'd32767);
  end

  // Next item after this one
  logic [2:0] follow_phase;
  logic [3:0] follow_item;

  assign next_big = block.ts ? lowest(big_mask & ~below(work_item) & ~(16'd1 << work_item))
                            : highest(big_mask & below(work_item));

  always_comb begin
    follow_phase = PH_SIGN;
    follow_item  = 4'd15;
    if (work_phase == PH_REM) begin
      if (next_big != 5'd16) begin
        follow_phase = PH_REM;
        follow_item  = next_big[3:0];
      end
      else if (cur.dec && !block.ts) begin
        follow_phase = PH_DEC;
        follow_item  = cur.pos;
      end
      else begin
        follow_phase = PH_SIGN;
      end
    end
    else if (work_phase == PH_DEC) begin
      if (work_item != 4'd0) begin
        follow_phase = PH_DEC;
        follow_item  = work_item - 4'd1;
      end
      else begin
        follow_phase = PH_SIGN;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stretch control
  // ---------------------------------------------------------------------------

  logic can_start;
  logic active;
  logic sign_empty;

  // The end of a stretch loads the output rows, so it waits until the
  // previous group's rows have left the first mapping stage. Transform skip
  // waits until they are written, since the next load maps against their
  // edges.
  logic final_wait;

  assign final_wait = block.ts ? (write_pending & (next_big == 5'd16))
                              : ((load_pending | rows_pending) & (work_phase == PH_SIGN) & (signs_todo <= 5'd2));
  assign can_start  = edges_valid;
  assign active     = stretch & (started | can_start) & ~final_wait;
  assign sign_empty = (work_phase == PH_SIGN) & (signs_todo == 5'd0);

  assign stretch_bypass     = active & (work_phase == PH_REM || work_phase == PH_DEC || (work_phase == PH_SIGN && !sign_empty));
  assign stretch_bypass_two = take_two;
  assign stretch_done       = active & ~stall & (block.ts ? (item_complete & (next_big == 5'd16))
                                                          : ((work_phase == PH_SIGN) & (signs_todo <= 5'd2)));
  assign level_error        = active & ~stall & overflow;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      started      <= 1'b0;
      sign_started <= 1'b0;
      ts_sign      <= 1'b0;
      phase        <= PH_IDLE;
    end
    else if (active && !stall) begin
      begin
        started <= 1'b1;
        if (!started) begin
          for (int i = 0; i < 16; i++) begin
            level[i]         <= {12'd0, file_level[i]};
            level_nonzero[i] <= (file_level[i] != 4'd0);
            level_big[i]     <= 1'b0;
            negative[i]      <= file_sign[i];
            qs_high[i]       <= file_qs_high[i];
          end
          qs_run  <= qs_view;
        end
        // A sign left over from the last cycle takes bin 0 and the next
        // remainder starts with bin 1. One bin never ends a remainder, since
        // Rice parameter 1 always adds a suffix bit.
        if (block.ts && ts_sign) begin
          negative[work_item] <= bypass_bins[0];
          ts_sign             <= 1'b0;
          rem_q               <= rem_t'(ts_carry[REM_BITS-1:0]);
          item                <= next_big[3:0];
          phase               <= PH_REM;
        end
        else if (work_phase == PH_REM || work_phase == PH_DEC) begin
          if (item_done && ts_need_sign && !first_done) begin
            level[work_item]         <= item_level[15:0];
            level_nonzero[work_item] <= (item_level[15:0] != 16'd0);
            level_big[work_item]     <= (item_level[15:6] != 10'd0);
            ts_sign                  <= 1'b1;
            phase                    <= work_phase;
            item                     <= work_item;
          end
          else if (item_done) begin
            if (ts_need_sign) begin
              negative[work_item] <= bypass_bins[1];
            end
            level[work_item]         <= item_level[15:0];
            level_nonzero[work_item] <= (item_level[15:0] != 16'd0);
            level_big[work_item]     <= (item_level[15:6] != 10'd0);
            rem_q                    <= rem_start;
            phase                    <= follow_phase;
            item                     <= follow_item;
            if (work_phase == PH_DEC) begin
              qs_high[work_item] <= qs_view[1];
              qs_run             <= block.dep_quant ? qs_next(qs_view, item_level[0]) : 2'd0;
            end
          end
          else begin
            rem_q <= rem_t'(step_second[REM_BITS-1:0]);
            phase <= work_phase;
            item  <= work_item;
          end
        end
        else if (work_phase == PH_SIGN) begin
          phase        <= PH_SIGN;
          sign_started <= 1'b1;
          sign_mask_q  <= signs_left & ~(16'd1 << sign_first[3:0]) & ~(take_two ? (16'd1 << sign_second[3:0]) : 16'd0);
          sign_count_q <= signs_todo - (take_two ? 5'd2 : 5'd1);
          negative[sign_first[3:0]] <= bypass_bins[0];
          if (take_two) begin
            negative[sign_second[3:0]] <= bypass_bins[1];
          end
        end
      end
      if (stretch_done) begin
        started      <= 1'b0;
        sign_started <= 1'b0;
        ts_sign      <= 1'b0;
        phase        <= PH_IDLE;
      end
    end

    // Groups closed without a stretch
    if (close_group) begin
      for (int i = 0; i < 16; i++) begin
        level[i]         <= {12'd0, file_level[i]};
        level_nonzero[i] <= (file_level[i] != 4'd0);
        level_big[i]     <= 1'b0;
        negative[i]      <= file_sign[i];
        qs_high[i]       <= file_qs_high[i];
      end
    end

  end


  // ---------------------------------------------------------------------------
  // Output rows
  // ---------------------------------------------------------------------------

  // A finished group is taken into the output rows in the cycle after its
  // last stretch cycle, from the working levels, which then hold every level
  // and sign of the group. This keeps the bins of the last cycle out of the
  // load. The output rows are kept apart from the working levels, so the next
  // stretch can start while they are written.
  //
  // The rows rotate by one row per cycle through two stages of the
  // transform-skip level mapping. The first maps columns 0 and 1 of the row
  // in place 0, the second columns 2 and 3 of the row in place 3, which the
  // first stage left there a cycle before. The mapping chain runs along a row, so
  // splitting it halves the logic depth in front of the level RAM write. Row
  // 0 passes the first stage as it is taken in.
  logic                  load_rows;
  logic                  load_hidden;
  logic [3:0]            load_hidden_pos;
  logic                  load_close;
  logic [4:0]            load_pass1_end;
  logic [3:0][3:0][15:0] out_abs;
  logic [3:0][3:0]       out_qs_high;
  logic [3:0][3:0]       out_negative;
  logic [3:0][3:0]       out_map;
  logic [3:0][14:0]      map_left;
  logic [3:0][14:0]      map_above;
  logic [2:0]            out_x;
  logic [2:0]            out_y;
  logic                  second_valid;
  logic [1:0]            second_row;
  logic [1:0][15:0]      first_mapped;
  logic [1:0][15:0]      second_mapped;
  logic [3:0][15:0]      row_mapped;

  assign load_rows = stretch_done | close_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end
    else begin
      load_pending <= load_rows;
    end
  end

  // What the load needs of the group's last cycle
  always_ff @(posedge clk) begin
    if (load_rows) begin
      load_hidden     <= ~close_group & hidden;
      load_hidden_pos <= first_nz[3:0];
      load_close      <= close_group;
      load_pass1_end  <= cur.pass1_end;
      out_x           <= close_group ? close_x : cur.xs;
      out_y           <= close_group ? close_y : cur.ys;
      for (int i = 0; i < 4; i++) begin
        map_left[i]  <= {edges.right_high[i], edges.right[1][i], edges.right[0][i]};
        map_above[i] <= {edges.below_high[i], edges.below[1][i], edges.below[0][i]};
      end
    end
  end

  // Working levels in row order, with the hidden sign
  logic [3:0][3:0][15:0] group_level;
  logic [3:0][3:0]       group_negative;
  logic [3:0][3:0]       group_qs_high;
  logic [3:0][3:0]       group_map;
  logic                  parity;

  always_comb begin
    parity = 1'b0;
    for (int i = 0; i < 16; i++) begin
      parity = parity ^ level[i][0];
    end
    for (int r = 0; r < 4; r++) begin
      for (int x = 0; x < 4; x++) begin
        logic [3:0] pos;
        pos                  = scan_pos(2'(x), 2'(r));
        group_level[r][x]    = level[pos];
        group_qs_high[r][x]  = qs_high[pos];
        group_negative[r][x] = (load_hidden && load_hidden_pos == pos) ? parity : negative[pos];
        group_map[r][x]      = block.ts && !block.bdpcm && (load_close || (load_pass1_end != 5'h1F
                                                                           && 5'(pos) <= load_pass1_end));
      end
    end
  end

  function automatic logic [15:0] map_level(input logic [15:0] value, input logic [15:0] left,
                                            input logic [15:0] above, input logic enable);
    logic [15:0] predictor;
    predictor = (left > above) ? left : above;
    if (enable && value != 16'd0) begin
      if (value == 16'd1 && predictor != 16'd0) begin
        return predictor;
      end
      if (value <= predictor) begin
        return value - 16'd1;
      end
    end
    return value;
  endfunction

  // First mapping stage
  always_comb begin
    logic [1:0][15:0] value;
    logic [1:0][15:0] above;
    logic [1:0]       enable;
    logic [15:0]      left;
    if (load_pending) begin
      value  = {group_level[0][1], group_level[0][0]};
      enable = {group_map[0][1], group_map[0][0]};
      above  = {{1'b0, map_above[1]}, {1'b0, map_above[0]}};
      left   = {1'b0, map_left[0]};
    end
    else begin
      value  = {out_abs[0][1], out_abs[0][0]};
      enable = {out_map[0][1], out_map[0][0]};
      above  = {out_abs[3][1], out_abs[3][0]};
      left   = {1'b0, map_left[row]};
    end
    first_mapped[0] = map_level(value[0], left, above[0], enable[0]);
    first_mapped[1] = map_level(value[1], first_mapped[0], above[1], enable[1]);
  end

  // Second mapping stage
  always_comb begin
    logic [15:0] above2;
    logic [15:0] above3;
    above2           = (second_row == 2'd0) ? {1'b0, map_above[2]} : out_abs[2][2];
    above3           = (second_row == 2'd0) ? {1'b0, map_above[3]} : out_abs[2][3];
    second_mapped[0] = map_level(out_abs[3][2], out_abs[3][1], above2, out_map[3][2]);
    second_mapped[1] = map_level(out_abs[3][3], second_mapped[0], above3, out_map[3][3]);
    row_mapped       = {second_mapped[1], second_mapped[0], out_abs[3][1], out_abs[3][0]};
  end

  always_ff @(posedge clk) begin
    if (load_pending) begin
      for (int r = 0; r < 3; r++) begin
        out_abs[r]      <= group_level[r + 1];
        out_qs_high[r]  <= group_qs_high[r + 1];
        out_negative[r] <= group_negative[r + 1];
        out_map[r]      <= group_map[r + 1];
      end
      out_abs[3]      <= {group_level[0][3], group_level[0][2], first_mapped[1], first_mapped[0]};
      out_qs_high[3]  <= group_qs_high[0];
      out_negative[3] <= group_negative[0];
      out_map[3]      <= group_map[0];
    end
    else if (rows_pending || second_valid) begin
      for (int r = 0; r < 2; r++) begin
        out_abs[r]      <= out_abs[r + 1];
        out_qs_high[r]  <= out_qs_high[r + 1];
        out_negative[r] <= out_negative[r + 1];
        out_map[r]      <= out_map[r + 1];
      end
      out_abs[2]      <= out_abs[3];
      out_qs_high[2]  <= out_qs_high[3];
      out_negative[2] <= out_negative[3];
      out_map[2]      <= out_map[3];
      if (second_valid) begin
        out_abs[2][2] <= second_mapped[0];
        out_abs[2][3] <= second_mapped[1];
      end
      out_abs[3]      <= out_abs[0];
      out_qs_high[3]  <= out_qs_high[0];
      out_negative[3] <= out_negative[0];
      out_map[3]      <= out_map[0];
      if (rows_pending) begin
        out_abs[3][0] <= first_mapped[0];
        out_abs[3][1] <= first_mapped[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_pending <= 1'b0;
      second_valid <= 1'b0;
      row          <= 2'd0;
    end
    else if (load_pending) begin
      rows_pending <= 1'b1;
      second_valid <= 1'b1;
      second_row   <= 2'd0;
      row          <= 2'd1;
    end
    else begin
      second_valid <= rows_pending;
      second_row   <= row;
      if (rows_pending) begin
        rows_pending <= (row != 2'd3);
        row          <= row + 2'd1;
      end
    end
  end

  // Row words. Dependent quantization gives 2 |level| - 1 in quantizer
  // states 2 and 3.
  logic [63:0] row_word;

  for (genvar x = 0; x < 4; x++) begin : row_words
    logic [15:0] magnitude;
    assign magnitude = (block.dep_quant && !block.ts)
                     ? ({row_mapped[x][14:0], 1'b0} - {15'd0, out_qs_high[3][x]})
                     : row_mapped[x];
    assign row_word[16*x +: 16] = (row_mapped[x] == 16'd0) ? 16'd0
                                : (out_negative[3][x] ? -magnitude : magnitude);
  end

  // The level RAM takes each row from registers, a cycle after the row
  // leaves the mapping
  always_ff @(posedge clk) begin
    if (rst) begin
      row_write <= 1'b0;
    end
    else begin
      row_write <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      row_data    <= row_word;
      row_address <= {out_y, out_x, second_row};
    end
  end

  // The level buffer takes the group's edges in the cycle of the load, as
  // levels clipped to 6 bits with their parity, and nonzero flags
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int x = 0; x < 4; x++) begin
        logic [3:0] pos;
        pos                = scan_pos(2'(x), 2'(r));
        held_clip[r][x]    = level_big[pos] ? {5'b11111, level[pos][0]} : level[pos][5:0];
        held_nonzero[r][x] = level_nonzero[pos];
      end
    end
  end

  assign held_negative = group_negative;

  assign rows_mapping  = load_pending | rows_pending | second_valid;
  assign write_pending = rows_mapping | row_write;

endmodule

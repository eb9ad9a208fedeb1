// -----------------------------------------------------------------------------
// kept_agree.sv : kept transform-skip edges against the level buffer
// -----------------------------------------------------------------------------

// Link 0, its sequencer, context selection, level assembly and level buffer
// behind the engine's clock gates, from a start of zeros in reset. A kept
// edge set beside the context selection loads as its own does, but may skip
// any load, so it follows the real copy and the mutant's copy alike. Every
// neighbor flag that it covers and a lookup reads must agree with the level
// buffer (kept_agree).
module kept_agree_proof (
  input  logic                  step,
  input  logic                  rst_port,
  input  logic                  se_desc_valid,
  input  logic [63:0]           se_desc_data,
  input  logic                  se_bits_valid,
  input  logic [63:0]           se_bits_data,
  input  logic                  se_state_ready,
  input  logic                  bits_pop,
  input  logic                  decode_other,
  input  logic                  stall,
  input  logic [1:0]            bypass_bins,
  input  logic                  wr_ready,
  input  logic                  fifo_in_reset,
  input  logic                  take
);

  import cabac_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always @(posedge step) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    rst <= rst_port;
  end

  // ---------------------------------------------------------------------------
  // Link 0 and its sequencer
  // ---------------------------------------------------------------------------

  logic             pkt_valid;
  logic [63:0]      pkt_data;
  logic             block_start;
  logic             tb_done;
  logic [31:0]      tb_state;
  logic             lvl_free;

  assign block_start = pkt_valid & (pkt_data[63:60] == 4'd0);

  // The front is left out, so a configuration packet never ends and holds
  // the link. Only blocks before it are searched.
  cabac_link link (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .se_desc_valid  (se_desc_valid),
    .se_desc_ready  (),
    .se_desc_data   (se_desc_data),
    .se_bits_valid  (se_bits_valid),
    .se_bits_ready  (),
    .se_bits_data   (se_bits_data),
    .se_state_valid (),
    .se_state_ready (se_state_ready),
    .se_state_data  (),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .bits_valid     (),
    .bits_word      (),
    .bits_pop       (bits_pop),
    .bits_flush     (1'b0),
    .lvl_free       (lvl_free),
    .tb_done        (tb_done),
    .tb_state       (tb_state),
    .cfg_done       (1'b0),
    .cfg_err        (3'd0)
  );

  logic                 seq_busy;
  logic                 clk_decode;
  block_t               block;
  step_t                cur;
  logic                 group_enter;
  logic                 group_first;
  logic [2:0]           group_x;
  logic [2:0]           group_y;
  logic                 map_set;
  logic                 zero_group;
  logic [2:0]           zero_x;
  logic [2:0]           zero_y;
  logic                 stretch;
  step_t                anchor;
  logic                 restart;
  step_t [1:0][1:0]     candidate;
  step_t [1:0]          base;
  logic [1:0][1:0][7:0] candidate_index;
  logic [1:0][1:0]      candidate_valid;
  logic [1:0][1:0][4:0] candidate_gofs;
  logic [7:0]           cur_index;
  logic                 cur_valid;
  logic [4:0]           cur_gofs;
  logic                 commit;
  logic [3:0]           commit_pos;
  logic [3:0]           commit_level;
  logic                 commit_sign;
  logic                 commit_qs_high;
  logic                 commit_add;
  logic                 stretch_bypass;
  logic                 stretch_bypass_two;
  logic                 stretch_done;
  logic                 level_error;

  // The context memory terms of the gate are replaced by a free one
  cabac_clock_gate decode_gate (
    .clk     (clk),
    .en      (rst | seq_busy | block_start | decode_other),
    .test_en (1'b0),
    .gclk    (clk_decode)
  );

  // Inputs from the arithmetic decoder are free
  cabac_resid_seq seq (
    .clk                (clk_decode),
    .rst                (rst),
    .block_start        (block_start),
    .descriptor         (pkt_data),
    .stall              (stall),
    .bypass_bins        (bypass_bins),
    .block              (block),
    .cur                (cur),
    .anchor             (anchor),
    .restart            (restart),
    .candidate          (candidate),
    .base               (base),
    .candidate_index    (candidate_index),
    .candidate_valid    (candidate_valid),
    .candidate_gofs     (candidate_gofs),
    .cur_index_fresh    (cur_index),
    .cur_valid_fresh    (cur_valid),
    .cur_gofs_fresh     (cur_gofs),
    .commit             (commit),
    .commit_pos         (commit_pos),
    .commit_level       (commit_level),
    .commit_sign        (commit_sign),
    .commit_qs_high     (commit_qs_high),
    .commit_add         (commit_add),
    .group_enter        (group_enter),
    .group_first        (group_first),
    .group_x            (group_x),
    .group_y            (group_y),
    .group_coded        (map_set),
    .zero_group         (zero_group),
    .zero_x             (zero_x),
    .zero_y             (zero_y),
    .stretch            (stretch),
    .stretch_bypass     (stretch_bypass),
    .stretch_bypass_two (stretch_bypass_two),
    .stretch_done       (stretch_done),
    .level_error        (level_error),
    .tb_done            (tb_done),
    .tb_state           (tb_state),
    .busy               (seq_busy)
  );

  // ---------------------------------------------------------------------------
  // Level assembly and level buffer, with the engine's clock gates
  // ---------------------------------------------------------------------------

  logic                 clk_assembly;
  logic                 clk_buffer;
  logic                 clk_drain;
  logic                 assembly_enable;
  logic                 buffer_enable;
  logic                 buffer_idle;
  logic                 drain_idle;
  edges_t               edges_cur;
  logic [7:0]           edges_cur_sign;
  logic                 edges_cur_valid;
  logic [1:0]           edges_cur_side_ok;
  edges_t               edges_next;
  logic [7:0]           edges_next_sign;
  logic                 edges_next_valid;
  logic [1:0]           edges_next_side_ok;
  logic                 next_right_is_cur;
  logic                 next_below_is_cur;
  logic [2:0]           next_x;
  logic [2:0]           next_y;
  logic [1:0]           sbf_inc_cur;
  logic [1:0]           sbf_inc_next;
  logic [1:0]           sbf_inc_next2;
  logic [15:0][3:0]     file_level;
  logic [15:0]          file_sign;
  logic [15:0]          file_qs_high;
  logic [3:0][3:0][5:0] held_clip;
  logic [3:0][3:0]      held_nonzero;
  logic [3:0][3:0]      held_negative;
  logic                 row_write;
  logic [7:0]           row_address;
  logic [63:0]          row_data;
  logic                 write_pending;
  logic                 rows_mapping;

  assign assembly_enable = rst | stretch | write_pending | zero_group | level_error;
  assign buffer_enable   = rst | seq_busy | block_start | write_pending | ~buffer_idle;

  cabac_clock_gate assembly_gate (
    .clk     (clk),
    .en      (assembly_enable),
    .test_en (1'b0),
    .gclk    (clk_assembly)
  );

  cabac_clock_gate buffer_gate (
    .clk     (clk),
    .en      (buffer_enable),
    .test_en (1'b0),
    .gclk    (clk_buffer)
  );

  cabac_clock_gate drain_gate (
    .clk     (clk),
    .en      (rst | block_start | tb_done | ~drain_idle),
    .test_en (1'b0),
    .gclk    (clk_drain)
  );

  cabac_level_asm assembly (
    .clk                (clk_assembly),
    .rst                (rst),
    .block              (block),
    .stretch            (stretch),
    .abort              (level_error),
    .cur                (cur),
    .close_group        (zero_group),
    .close_x            (zero_x),
    .close_y            (zero_y),
    .stretch_bypass     (stretch_bypass),
    .stretch_bypass_two (stretch_bypass_two),
    .stretch_done       (stretch_done),
    .level_error        (level_error),
    .stall              (stall),
    .bypass_bins        (bypass_bins),
    .file_level         (file_level),
    .file_sign          (file_sign),
    .file_qs_high       (file_qs_high),
    .edges              (edges_cur),
    .edges_valid        (edges_cur_valid),
    .held_clip          (held_clip),
    .held_nonzero       (held_nonzero),
    .held_negative      (held_negative),
    .row_write          (row_write),
    .row_address        (row_address),
    .row_data           (row_data),
    .write_pending      (write_pending),
    .rows_mapping       (rows_mapping)
  );

  cabac_level_buf buffer (
    .clk                (clk_buffer),
    .clk_drain          (clk_drain),
    .rst                (rst),
    .block              (block),
    .block_start        (block_start),
    .tb_done            (tb_done),
    .tb_error           (tb_state[26]),
    .group_enter        (group_enter),
    .group_first        (group_first),
    .group_x            (group_x),
    .group_y            (group_y),
    .map_set            (map_set),
    .map_x              (group_x),
    .map_y              (group_y),
    .held_clip          (held_clip),
    .held_nonzero       (held_nonzero),
    .held_negative      (held_negative),
    .row_write          (row_write),
    .row_address        (row_address),
    .row_data           (row_data),
    .write_pending      (write_pending),
    .rows_mapping       (rows_mapping),
    .edges_cur          (edges_cur),
    .edges_cur_sign     (edges_cur_sign),
    .edges_cur_valid    (edges_cur_valid),
    .edges_cur_side_ok  (edges_cur_side_ok),
    .edges_next         (edges_next),
    .edges_next_sign    (edges_next_sign),
    .edges_next_valid   (edges_next_valid),
    .edges_next_side_ok (edges_next_side_ok),
    .next_right_is_cur  (next_right_is_cur),
    .next_below_is_cur  (next_below_is_cur),
    .next_x             (next_x),
    .next_y             (next_y),
    .sbf_inc_cur        (sbf_inc_cur),
    .sbf_inc_next       (sbf_inc_next),
    .sbf_inc_next2      (sbf_inc_next2),
    .lvl_free           (lvl_free),
    .idle               (buffer_idle),
    .drain_idle         (drain_idle),
    .wr_valid           (),
    .wr_ready           (wr_ready),
    .wr_data            (),
    .wr_info            (),
    .fifo_in_reset      (fifo_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Context selection
  // ---------------------------------------------------------------------------

  logic file_clear;

  assign file_clear = group_enter | block_start;

  cabac_ctx_select select_unit (
    .clk                (clk_decode),
    .rst                (rst),
    .block_start        (block_start),
    .block              (block),
    .anchor             (anchor),
    .restart            (restart),
    .candidate          (candidate),
    .base               (base),
    .file_clear         (file_clear),
    .commit             (commit),
    .commit_pos         (commit_pos),
    .commit_level       (commit_level),
    .commit_sign        (commit_sign),
    .commit_qs_high     (commit_qs_high),
    .commit_add         (commit_add),
    .file_level         (file_level),
    .file_sign          (file_sign),
    .file_qs_high       (file_qs_high),
    .edges_cur          (edges_cur),
    .edges_cur_sign     (edges_cur_sign),
    .edges_cur_valid    (edges_cur_valid),
    .edges_cur_side_ok  (edges_cur_side_ok),
    .edges_next         (edges_next),
    .edges_next_sign    (edges_next_sign),
    .edges_next_valid   (edges_next_valid),
    .edges_next_side_ok (edges_next_side_ok),
    .next_right_is_cur  (next_right_is_cur),
    .next_below_is_cur  (next_below_is_cur),
    .next_x             (next_x),
    .next_y             (next_y),
    .sbf_inc_cur        (sbf_inc_cur),
    .sbf_inc_next       (sbf_inc_next),
    .sbf_inc_next2      (sbf_inc_next2),
    .candidate_index    (candidate_index),
    .candidate_valid    (candidate_valid),
    .candidate_gofs     (candidate_gofs),
    .cur_index          (cur_index),
    .cur_valid          (cur_valid),
    .cur_gofs           (cur_gofs)
  );

  // ---------------------------------------------------------------------------
  // Free kept edges
  // ---------------------------------------------------------------------------

  logic       free_valid;
  logic [2:0] free_x;
  logic [2:0] free_y;
  logic [3:0] free_col_nz;
  logic [3:0] free_col_neg;
  logic [3:0] free_row_nz;
  logic [3:0] free_row_neg;
  logic       free_load;

  assign free_load = file_clear & block.ts & select_unit.file_coded & take;

  always_ff @(posedge clk_decode) begin
    if (rst || block_start) begin
      free_valid <= 1'b0;
    end
    else if (free_load) begin
      free_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_decode) begin
    if (free_load) begin
      free_x <= anchor.xs;
      free_y <= anchor.ys;
      for (int i = 0; i < 4; i++) begin
        free_col_nz[i]  <= (file_level[scan_pos(2'd3, 2'(i))] != 4'd0);
        free_col_neg[i] <= file_sign[scan_pos(2'd3, 2'(i))];
        free_row_nz[i]  <= (file_level[scan_pos(2'(i), 2'd3)] != 4'd0);
        free_row_neg[i] <= file_sign[scan_pos(2'(i), 2'd3)];
      end
    end
  end

  logic free_left_cur;
  logic free_above_cur;
  logic free_left_next;
  logic free_above_next;

  assign free_left_cur   = free_valid & (free_x + 3'd1 == anchor.xs) & (free_y == anchor.ys);
  assign free_above_cur  = free_valid & (free_x == anchor.xs) & (free_y + 3'd1 == anchor.ys);
  assign free_left_next  = free_valid & (free_x + 3'd1 == next_x) & (free_y == next_y);
  assign free_above_next = free_valid & (free_x == next_x) & (free_y + 3'd1 == next_y);

  // ---------------------------------------------------------------------------
  // Agreement wherever a lookup reads a covered flag
  // ---------------------------------------------------------------------------

  `include "kept_edges_reads.svh"

  logic [7:0] read_cur;
  logic [7:0] read_next;
  logic [7:0] buffer_cur_nz;
  logic [7:0] buffer_next_nz;

  always_comb begin
    read_cur  = edge_reads(anchor, 1'b1, block);
    read_next = 8'd0;
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        if (candidate[a][x].xs == anchor.xs && candidate[a][x].ys == anchor.ys) begin
          read_cur = read_cur | edge_reads(candidate[a][x], 1'b1, block);
        end
        else begin
          read_next = read_next | edge_reads(candidate[a][x], 1'b0, block);
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      buffer_cur_nz[i]      = (edges_cur.right[0][i] != 6'd0) | (edges_cur.right[1][i] != 6'd0)
                            | (edges_cur.right_high[i] != 3'd0);
      buffer_cur_nz[4 + i]  = (edges_cur.below[0][i] != 6'd0) | (edges_cur.below[1][i] != 6'd0)
                            | (edges_cur.below_high[i] != 3'd0);
      buffer_next_nz[i]     = (edges_next.right[0][i] != 6'd0) | (edges_next.right[1][i] != 6'd0)
                            | (edges_next.right_high[i] != 3'd0);
      buffer_next_nz[4 + i] = (edges_next.below[0][i] != 6'd0) | (edges_next.below[1][i] != 6'd0)
                            | (edges_next.below_high[i] != 3'd0);
    end
  end

  logic agree;

  assign agree = kept_agree(read_cur, read_next, block.ts, next_right_is_cur, next_below_is_cur,
                            sbf_inc_cur, sbf_inc_next, buffer_cur_nz, edges_cur_sign, buffer_next_nz,
                            edges_next_sign, free_left_cur, free_above_cur, free_left_next, free_above_next,
                            free_col_nz, free_col_neg, free_row_nz, free_row_neg);

`ifndef REACH
  always @* begin
    if (!rst) begin
      assert (agree);
    end
  end
`endif

  // Reach: a lookup in a cycle mode reads a flag that the free kept edges
  // cover
  logic covered;

  assign covered = (|(read_cur & {{4{free_above_cur}}, {4{free_left_cur}}}))
                 | (block.ts & |(read_next & {{4{free_above_next & ~next_below_is_cur}},
                                              {4{free_left_next & ~next_right_is_cur}}}));

`ifdef REACH
  always @* begin
    assert (!(!rst && covered && seq.mode_q != 5'd0));
  end
`endif

endmodule

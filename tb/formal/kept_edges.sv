// -----------------------------------------------------------------------------
// kept_edges.sv : context selection with the position 12 term stuck
// -----------------------------------------------------------------------------

// The context selection and its copy with the term of scan position 12 stuck
// at 0 in file_coded, on the same inputs. Wherever the kept edges of either
// copy cover a neighbor flag that a context lookup reads, the level buffer
// must give the same flag (KEPT_AGREE). Both copies must then give the same
// results.
module kept_edges_proof
  import cabac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 block_start,
  input  block_t               block,
  input  step_t                anchor,
  input  logic                 restart,
  input  step_t [1:0][1:0]     candidate,
  input  step_t [1:0]          base,
  input  logic                 file_clear,
  input  logic                 commit,
  input  logic [3:0]           commit_pos,
  input  logic [3:0]           commit_level,
  input  logic                 commit_sign,
  input  logic                 commit_qs_high,
  input  logic                 commit_add,
  input  edges_t               edges_cur,
  input  logic [7:0]           edges_cur_sign,
  input  edges_t               edges_next,
  input  logic [7:0]           edges_next_sign,
  input  logic                 next_right_is_cur,
  input  logic                 next_below_is_cur,
  input  logic [2:0]           next_x,
  input  logic [2:0]           next_y,
  input  logic [1:0]           sbf_inc_cur,
  input  logic [1:0]           sbf_inc_next,
  input  logic [1:0]           sbf_inc_next2
);

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  logic [1:0][1:0][7:0] index_rtl;
  logic [1:0][1:0]      valid_rtl;
  logic [1:0][1:0][4:0] gofs_rtl;
  logic [7:0]           cur_index_rtl;
  logic                 cur_valid_rtl;
  logic [4:0]           cur_gofs_rtl;
  logic [15:0][3:0]     level_rtl;
  logic [15:0]          sign_rtl;
  logic [15:0]          qs_high_rtl;
  logic [1:0][1:0][7:0] index_kept;
  logic [1:0][1:0]      valid_kept;
  logic [1:0][1:0][4:0] gofs_kept;
  logic [7:0]           cur_index_kept;
  logic                 cur_valid_kept;
  logic [4:0]           cur_gofs_kept;
  logic [15:0][3:0]     level_kept;
  logic [15:0]          sign_kept;
  logic [15:0]          qs_high_kept;

  // The level buffer drives its valid and side flags at 1
  cabac_ctx_select select_rtl (
    .clk                (clk),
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
    .file_level         (level_rtl),
    .file_sign          (sign_rtl),
    .file_qs_high       (qs_high_rtl),
    .edges_cur          (edges_cur),
    .edges_cur_sign     (edges_cur_sign),
    .edges_cur_valid    (1'b1),
    .edges_cur_side_ok  (2'b11),
    .edges_next         (edges_next),
    .edges_next_sign    (edges_next_sign),
    .edges_next_valid   (1'b1),
    .edges_next_side_ok (2'b11),
    .next_right_is_cur  (next_right_is_cur),
    .next_below_is_cur  (next_below_is_cur),
    .next_x             (next_x),
    .next_y             (next_y),
    .sbf_inc_cur        (sbf_inc_cur),
    .sbf_inc_next       (sbf_inc_next),
    .sbf_inc_next2      (sbf_inc_next2),
    .candidate_index    (index_rtl),
    .candidate_valid    (valid_rtl),
    .candidate_gofs     (gofs_rtl),
    .cur_index          (cur_index_rtl),
    .cur_valid          (cur_valid_rtl),
    .cur_gofs           (cur_gofs_rtl)
  );

  cabac_ctx_select_kept select_kept (
    .clk                (clk),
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
    .file_level         (level_kept),
    .file_sign          (sign_kept),
    .file_qs_high       (qs_high_kept),
    .edges_cur          (edges_cur),
    .edges_cur_sign     (edges_cur_sign),
    .edges_cur_valid    (1'b1),
    .edges_cur_side_ok  (2'b11),
    .edges_next         (edges_next),
    .edges_next_sign    (edges_next_sign),
    .edges_next_valid   (1'b1),
    .edges_next_side_ok (2'b11),
    .next_right_is_cur  (next_right_is_cur),
    .next_below_is_cur  (next_below_is_cur),
    .next_x             (next_x),
    .next_y             (next_y),
    .sbf_inc_cur        (sbf_inc_cur),
    .sbf_inc_next       (sbf_inc_next),
    .sbf_inc_next2      (sbf_inc_next2),
    .candidate_index    (index_kept),
    .candidate_valid    (valid_kept),
    .candidate_gofs     (gofs_kept),
    .cur_index          (cur_index_kept),
    .cur_valid          (cur_valid_kept),
    .cur_gofs           (cur_gofs_kept)
  );

  // ---------------------------------------------------------------------------
  // Neighbor flags that the lookups read
  // ---------------------------------------------------------------------------

  `include "kept_edges_reads.svh"

  logic [7:0] read_cur;
  logic [7:0] read_next;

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
  end

  // Level buffer's flags, left column then upper row
  logic [7:0] buffer_cur_nz;
  logic [7:0] buffer_next_nz;

  always_comb begin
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

  // ---------------------------------------------------------------------------
  // Agreement of the kept edges
  // ---------------------------------------------------------------------------

  logic agree_rtl;
  logic agree_kept;

  assign agree_rtl  = kept_agree(read_cur, read_next, block.ts, next_right_is_cur, next_below_is_cur,
                                 sbf_inc_cur, sbf_inc_next, buffer_cur_nz, edges_cur_sign, buffer_next_nz,
                                 edges_next_sign, select_rtl.keep_left_cur, select_rtl.keep_above_cur,
                                 select_rtl.keep_left_next, select_rtl.keep_above_next,
                                 select_rtl.keep_col_nz, select_rtl.keep_col_neg,
                                 select_rtl.keep_row_nz, select_rtl.keep_row_neg);
  assign agree_kept = kept_agree(read_cur, read_next, block.ts, next_right_is_cur, next_below_is_cur,
                                 sbf_inc_cur, sbf_inc_next, buffer_cur_nz, edges_cur_sign, buffer_next_nz,
                                 edges_next_sign, select_kept.keep_left_cur, select_kept.keep_above_cur,
                                 select_kept.keep_left_next, select_kept.keep_above_next,
                                 select_kept.keep_col_nz, select_kept.keep_col_neg,
                                 select_kept.keep_row_nz, select_kept.keep_row_neg);

  // The level file and template sums have no reset, so they start equal in
  // both copies, as in one block at power-up, and stay equal. The kept
  // edges may start anywhere.
  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (select_kept.file_level == select_rtl.file_level);
      assume (select_kept.file_sign == select_rtl.file_sign);
      assume (select_kept.file_qs_high == select_rtl.file_qs_high);
      assume (select_kept.inner_kept == select_rtl.inner_kept);
`ifdef FROM_RESET
      assume (rst);
`endif
    end
    assert (select_kept.inner_kept == select_rtl.inner_kept);
  end

  // The variants start from a reset and are checked after it
  logic checked;

`ifdef FROM_RESET
  assign checked = !first;
`else
  assign checked = 1'b1;
`endif

  always_comb begin
`ifndef FREE_KEPT
    assume (agree_rtl);
`ifndef RTL_ONLY
    assume (agree_kept);
`endif
`endif
    if (checked) begin
      assert (index_kept == index_rtl);
      assert (valid_kept == valid_rtl);
      assert (gofs_kept == gofs_rtl);
      assert (cur_index_kept == cur_index_rtl);
      assert (cur_valid_kept == cur_valid_rtl);
      assert (cur_gofs_kept == cur_gofs_rtl);
      assert (level_kept == level_rtl);
      assert (sign_kept == sign_rtl);
      assert (qs_high_kept == qs_high_rtl);
    end
  end

  // Non-vacuity: a group whose only level lies at position 12 is left, and a
  // lookup then reads a flag that only the real copy's kept edges cover
  always_comb begin
    cover (file_clear && block.ts && select_rtl.file_coded && !select_kept.file_coded);
    cover (agree_rtl && agree_kept && (read_cur[1] || read_next[1]) && select_rtl.keep_valid
           && select_rtl.keep_col_nz[1] && (select_rtl.keep_left_cur || select_rtl.keep_left_next)
           && (select_kept.keep_x != select_rtl.keep_x || select_kept.keep_y != select_rtl.keep_y));
  end

endmodule

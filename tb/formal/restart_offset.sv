// -----------------------------------------------------------------------------
// restart_offset.sv : group offset of a restarted sig step
// -----------------------------------------------------------------------------

// The sequencer and context selection of one engine, with every other input
// free in every cycle and a start of zeros. offset_stuck follows the current
// step's group offset of a sequencer whose current-step lookup has the sig
// term of the template flag stuck at 0 (cur_*_other of
// cabac_ctx_select_restart). It must equal cur_q.gofs in every cycle in which
// the sequencer takes its current step as a look-ahead base, or looks the
// current step up again.
module restart_offset_proof (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 block_start,
  input  logic [63:0]          descriptor,
  input  logic                 dep_quant,
  input  logic                 sign_hiding,
  input  logic                 ts_rc_disabled,
  input  logic                 stall,
  input  logic                 bin,
  input  logic [1:0]           bypass_bins,
  input  logic                 stretch_bypass,
  input  logic                 stretch_bypass_two,
  input  logic                 stretch_done,
  input  logic                 level_error,
  input  logic [8:0]           arith_range,
  input  logic [8:0]           arith_offset,
  input  logic [6:0]           arith_unread,
  input  cabac_pkg::edges_t    edges_cur,
  input  logic [7:0]           edges_cur_sign,
  input  cabac_pkg::edges_t    edges_next,
  input  logic [7:0]           edges_next_sign,
  input  logic                 next_right_is_cur,
  input  logic                 next_below_is_cur,
  input  logic [2:0]           next_x,
  input  logic [2:0]           next_y,
  input  logic [1:0]           sbf_inc_cur,
  input  logic [1:0]           sbf_inc_next,
  input  logic [1:0]           sbf_inc_next2
);

  import cabac_pkg::*;

  // ---------------------------------------------------------------------------
  // Sequencer and selection
  // ---------------------------------------------------------------------------

  block_t               block;
  step_t                cur;
  step_t                anchor;
  step_t                anchor_other;
  logic                 restart;
  step_t [1:0][1:0]     candidate;
  step_t [1:0]          base;
  logic [1:0][1:0][7:0] candidate_index;
  logic [1:0][1:0]      candidate_valid;
  logic [1:0][1:0][4:0] candidate_gofs;
  logic [7:0]           cur_index;
  logic                 cur_valid;
  logic [4:0]           cur_gofs;
  logic [7:0]           cur_index_other;
  logic                 cur_valid_other;
  logic [4:0]           cur_gofs_other;
  logic                 group_enter;
  logic                 commit;
  logic [3:0]           commit_pos;
  logic [3:0]           commit_level;
  logic                 commit_sign;
  logic                 commit_qs_high;
  logic                 commit_add;

  cabac_resid_seq seq (
    .clk                (clk),
    .rst                (rst),
    .block_start        (block_start),
    .descriptor         (descriptor),
    .dep_quant          (dep_quant),
    .sign_hiding        (sign_hiding),
    .ts_rc_disabled     (ts_rc_disabled),
    .arith_start        (),
    .arith_finish       (),
    .arith_regular      (),
    .arith_bypass       (),
    .arith_bypass_two   (),
    .stall              (stall),
    .bin                (bin),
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
    .select             (),
    .read_a_enable      (),
    .read_a_address     (),
    .read_b_enable      (),
    .read_b_address     (),
    .load               (),
    .load_index         (),
    .write              (),
    .commit             (commit),
    .commit_pos         (commit_pos),
    .commit_level       (commit_level),
    .commit_sign        (commit_sign),
    .commit_qs_high     (commit_qs_high),
    .commit_add         (commit_add),
    .group_enter        (group_enter),
    .group_first        (),
    .group_x            (),
    .group_y            (),
    .group_coded        (),
    .zero_group         (),
    .zero_x             (),
    .zero_y             (),
    .stretch            (),
    .stretch_bypass     (stretch_bypass),
    .stretch_bypass_two (stretch_bypass_two),
    .stretch_done       (stretch_done),
    .level_error        (level_error),
    .tb_done            (),
    .tb_state           (),
    .block_flags        (),
    .arith_range        (arith_range),
    .arith_offset       (arith_offset),
    .arith_unread       (arith_unread),
    .busy               ()
  );

  // The level buffer drives the valid and side flags at 1
  cabac_ctx_select_restart select_unit (
    .clk                (clk),
    .rst                (rst),
    .block_start        (block_start),
    .block              (block),
    .anchor             (anchor),
    .restart            (restart),
    .candidate          (candidate),
    .base               (base),
    .file_clear         (group_enter | block_start),
    .commit             (commit),
    .commit_pos         (commit_pos),
    .commit_level       (commit_level),
    .commit_sign        (commit_sign),
    .commit_qs_high     (commit_qs_high),
    .commit_add         (commit_add),
    .file_level         (),
    .file_sign          (),
    .file_qs_high       (),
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
    .candidate_index    (candidate_index),
    .candidate_valid    (candidate_valid),
    .candidate_gofs     (candidate_gofs),
    .cur_index          (cur_index),
    .cur_valid          (cur_valid),
    .cur_gofs           (cur_gofs),
    .anchor_other       (anchor_other),
    .cur_index_other    (cur_index_other),
    .cur_valid_other    (cur_valid_other),
    .cur_gofs_other     (cur_gofs_other)
  );

  // ---------------------------------------------------------------------------
  // Offset of the sequencer with the stuck term
  // ---------------------------------------------------------------------------

  // cur_q.gofs is written at a block start, whenever cur_q moves on, and
  // from the current-step lookup at a restart that finds its word. Where
  // cur_q keeps its step, the stuck sequencer keeps its own offset.
  logic [4:0] offset_stuck = 5'd0;
  logic       keeps_step;

  assign keeps_step = !seq.mode_decode && !(seq.mode_stretch && stretch_done) && !seq.last_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_stuck <= offset_stuck;
    end
    else if (block_start) begin
`ifdef BAD_START
      // Failing variant: an offset that differs from the block start on
      offset_stuck <= ~seq.first_step.gofs;
`else
      offset_stuck <= seq.desc_illegal ? 5'd0 : seq.first_step.gofs;
`endif
    end
    else if (seq.tb_done || (seq.running && level_error)) begin
      offset_stuck <= offset_stuck;
    end
    else if (seq.running && seq.advance) begin
      if (seq.mode_restart && seq.restart_hit) begin
        offset_stuck <= cur_gofs_other;
      end
      else if (!keeps_step) begin
        offset_stuck <= seq.cur_next.gofs;
      end
    end
  end

  always_comb begin
    anchor_other = anchor;
    if (!seq.mode_last) begin
      anchor_other.gofs = offset_stuck;
    end
  end

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------

  // The current step is a look-ahead base in a restart and in the first
  // cycle of a stretch, and its own lookup is taken only in a restart
  logic step_read;

  assign step_read = seq.mode_q[3] || seq.mode_q[2];

  always @* begin
    if (step_read) begin
      assert (offset_stuck == seq.cur_q.gofs);
    end
  end

  // The stuck lookup finds the same context word
  always @* begin
    if (seq.mode_q[3]) begin
      assert (cur_index_other == cur_index && cur_valid_other == cur_valid);
    end
  end

`ifndef NO_INVARIANTS
  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  function automatic logic needs_context(input logic [3:0] kind);
    return (kind == K_LASTX) || (kind == K_LASTY) || (kind == K_SBF) || (kind == K_SIG) || (kind == K_GT1)
        || (kind == K_PAR) || (kind == K_GT3) || (kind == K_SGN) || (kind == K_GTX);
  endfunction

  logic [4:0] mode;

  assign mode = {seq.running & seq.cur_class[2] & seq.cur_ready, seq.running & seq.cur_class[2] & ~seq.cur_ready,
                 seq.running & seq.cur_class[1] & (seq.stretch_phase == 2'd0),
                 seq.running & seq.cur_class[1] & (seq.stretch_phase != 2'd0), seq.running & seq.cur_class[0]};

  always @* begin
    assert (seq.mode_q == mode);
    assert (seq.cur_class == {needs_context(seq.cur_q.kind), seq.cur_q.kind == K_BYP, seq.cur_q.kind == K_LPOS});

    // The offsets differ only once a regular sig step has restarted, while
    // it is decoded, or after the block has ended
    if (offset_stuck != seq.cur_q.gofs) begin
      assert ((!seq.block_q.ts && seq.cur_q.kind == K_SIG && seq.mode_q == 5'b10000)
              || (seq.mode_q == 5'd0 && (seq.cur_q.kind == K_END || seq.cur_q.kind == K_NONE)));
    end
  end
`endif

endmodule

// -----------------------------------------------------------------------------
// view_sequencer.sv : no far view candidate in a decoding mode
// -----------------------------------------------------------------------------

// The residual sequencer alone, with every input free in every cycle (block
// starts and descriptors included) and a start of zeros. While a cycle mode is
// set, no candidate may be a sig, sign or gt1 step of transform skip at a scan
// position that reads the next group's view other than 0 (1, 2, 3, 5, 6 or
// 9), outside the anchor's group, with none_coded clear.
module view_sequencer_proof (
  input  logic clk
);

  import cabac_pkg::*;

  // Inputs left open are free
  cabac_resid_seq seq (
    .clk (clk)
  );

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------

  function automatic logic in_group(input step_t s, input step_t anchor);
    return (s.xs == anchor.xs) && (s.ys == anchor.ys);
  endfunction

  function automatic logic far_left(input step_t s, input step_t anchor, input block_t blk);
    return blk.ts && !in_group(s, anchor) && !s.none_coded
        && (s.kind == K_SIG || s.kind == K_SGN || s.kind == K_GT1)
        && (s.pos == 4'd1 || s.pos == 4'd2 || s.pos == 4'd3 || s.pos == 4'd5 || s.pos == 4'd6 || s.pos == 4'd9);
  endfunction

  logic far;

  always_comb begin
    far = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        far = far | far_left(seq.candidate[a][x], seq.anchor, seq.block);
      end
    end
  end

  // A sign step of a regular block, which reads the next view's lower edge.
  // No step of a regular block leads to one, so none is a candidate in any
  // cycle.
  logic regular_sign;

  always_comb begin
    regular_sign = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        regular_sign = regular_sign | (!seq.block.ts && seq.candidate[a][x].kind == K_SGN);
      end
    end
  end

  always @* begin
    assert (!regular_sign);
  end

  // Candidates whose results the gt3 template flag could change: a gtx step
  // of a regular block, a last-position prefix step away from the anchor's
  // group and position, and a gt1, par or gt3 step that takes its group
  // offset from a base of another kind
  function automatic logic template_kind(input logic [3:0] kind);
    return (kind == K_SIG) || (kind == K_GT1) || (kind == K_PAR) || (kind == K_GT3);
  endfunction

  function automatic logic offset_reader(input step_t s, input step_t b, input step_t anchor, input block_t blk,
                                         input logic fresh);
    logic carried;
    carried = !blk.ts && ((s.kind == K_GT1) || (s.kind == K_PAR) || (s.kind == K_GT3)) && !s.is_last
           && in_group(s, anchor) && (s.pos == anchor.pos) && !fresh;
    return (!blk.ts && s.kind == K_GTX)
        || (((s.kind == K_LASTX) || (s.kind == K_LASTY)) && !(in_group(s, anchor) && s.pos == anchor.pos))
        || (carried && !template_kind(b.kind));
  endfunction

  logic offset_case;

  always_comb begin
    offset_case = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        offset_case = offset_case | offset_reader(seq.candidate[a][x], seq.base[a], seq.anchor, seq.block,
                                                  seq.restart);
      end
    end
  end

`ifdef OFFSET_ANY_CYCLE
  // Bad property: no such candidate in any cycle
  always @* begin
    assert (!offset_case);
  end
`else
  always @* begin
    if (seq.mode_q != 5'd0) begin
      assert (!offset_case);
    end
  end
`endif

  logic decode_mode;
  logic stretch_after;

  assign decode_mode   = seq.mode_q[4];
  assign stretch_after = seq.mode_q[1];

`ifdef ANY_CYCLE
  // Bad property: a far candidate in any cycle
  always @* begin
    assert (!far);
  end
`else
  always @* begin
    if (seq.mode_q != 5'd0) begin
      assert (!far);
    end
  end
`endif

  // A template step of a regular block at position 15 or 14 outside the
  // anchor's group, which takes the next group's template sums. Each lies in
  // the group after the anchor's (follow_one), or is the first sig of group
  // (0, 0) after an uncoded flag of the group before it, which takes the
  // first-group template instead.
  function automatic logic stray_template(input step_t s, input step_t b, input step_t anchor, input block_t blk,
                                          input logic [6:0] after);
    logic template;
    logic first_group;
    template    = (s.kind == K_SIG) || (((s.kind == K_GT1) || (s.kind == K_PAR) || (s.kind == K_GT3)) && !s.is_last);
    first_group = (b.kind == K_SBF) && (s.xs == 3'd0) && (s.ys == 3'd0) && (s.pos == 4'd15);
    return !blk.ts && (anchor.kind != K_LASTY) && !in_group(s, anchor) && template
        && ((s.pos == 4'd15) || (s.pos == 4'd14))
        && !(s.xs == after[5:3] && s.ys == after[2:0])
`ifndef STRAY_FIRST_GROUP
        && !first_group
`endif
        ;
  endfunction

  logic stray;

  always_comb begin
    stray = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        stray = stray | stray_template(seq.candidate[a][x], seq.base[a], seq.anchor, seq.block, seq.follow_one);
      end
    end
  end

  always @* begin
    if (seq.mode_q != 5'd0) begin
      assert (!stray);
    end
  end

  // ---------------------------------------------------------------------------
  // Group after next at a block start
  // ---------------------------------------------------------------------------

  // follow_two of a sequencer whose block-start value takes the diagonal step
  // of the regular scan in every case, as with 'xs != 3'd0' stuck at 0. It
  // must equal follow_two whenever a group move or a look-ahead base outside
  // the current group reads it in a cycle mode.
  function automatic logic [6:0] earlier_diagonal(input logic [2:0] xs, input logic [2:0] ys,
                                                  input logic [5:0] last_group);
    logic [3:0] diag;
    logic [2:0] x;
    diag = 4'(xs) + 4'(ys) - 4'd1;
    x    = (diag > 4'(last_group[5:3])) ? last_group[5:3] : diag[2:0];
    return {(xs == 3'd0) && (ys == 3'd0), x, 3'(diag - 4'(x))};
  endfunction

  logic [6:0] follow_two_stuck;
  logic [6:0] start_two_stuck;

  assign start_two_stuck = seq.block_decoded.ts ? seq.group_later(seq.start_one[5:3], seq.start_one[2:0],
                                                                   seq.group_last_decoded)
                                                : earlier_diagonal(seq.start_one[5:3], seq.start_one[2:0],
                                                                   seq.group_last_decoded);

  always @(posedge clk) begin
    if (seq.block_start) begin
      follow_two_stuck <= start_two_stuck;
    end
    else if (seq.running && seq.advance && !seq.tb_done && !seq.level_error) begin
      if (seq.last_ready) begin
        follow_two_stuck <= seq.last_two;
      end
      else if (seq.group_moves) begin
        follow_two_stuck <= seq.group_follow(follow_two_stuck[5:3], follow_two_stuck[2:0], seq.block_q.ts,
                                             seq.group_last_q);
      end
    end
  end

  logic follow_two_read;

  assign follow_two_read = (seq.running && seq.advance && !seq.tb_done && !seq.level_error && !seq.block_start
                            && !seq.last_ready && seq.group_moves)
                         || ((seq.mode_q != 5'd0) && !seq.mode_last
                             && (!in_group(seq.base[0], seq.cur_q) || !in_group(seq.base[1], seq.cur_q)));

`ifdef FOLLOW_ANY_CYCLE
  // Bad property: the two values equal in every cycle
  always @* begin
    assert (follow_two_stuck == seq.follow_two);
  end
`else
  always @* begin
    if (follow_two_read) begin
      assert (follow_two_stuck == seq.follow_two);
    end
  end
`endif

`ifndef NO_INVARIANTS
  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // A step outside the current group that the look-ahead may hold: the
  // group's first flag, its inferred first sig, a bypass pass at position 0,
  // or the end
  function automatic logic entry_step(input step_t s);
    return (s.kind == K_END) || (s.kind == K_NONE)
        || ((s.pos == 4'd0) && ((s.kind == K_SBF) || (s.kind == K_BYP) || ((s.kind == K_SIG) && s.none_coded)));
  endfunction

  function automatic logic ts_kind(input logic [3:0] kind);
    return (kind == K_NONE) || (kind == K_SBF) || (kind == K_SIG) || (kind == K_SGN) || (kind == K_GT1)
        || (kind == K_PAR) || (kind == K_GTX) || (kind == K_BYP) || (kind == K_END);
  endfunction

  function automatic logic regular_kind(input step_t s);
    return (s.kind != K_SGN) && (s.kind != K_GTX)
        && (((s.kind != K_LASTX) && (s.kind != K_LASTY)) || ((s.xs == 3'd0) && (s.ys == 3'd0) && (s.pos == 4'd0)));
  endfunction

  function automatic logic look_ahead_ok(input step_t s, input step_t current);
    return ts_kind(s.kind) && (in_group(s, current) || entry_step(s));
  endfunction

  function automatic logic needs_context(input logic [3:0] kind);
    return (kind == K_LASTX) || (kind == K_LASTY) || (kind == K_SBF) || (kind == K_SIG) || (kind == K_GT1)
        || (kind == K_PAR) || (kind == K_GT3) || (kind == K_SGN) || (kind == K_GTX);
  endfunction

  logic [2:0] class_bits;
  logic       run;
  logic [4:0] mode;

  assign class_bits = seq.cur_class;
  assign run        = seq.running;
  assign mode       = {run & class_bits[2] & seq.cur_ready, run & class_bits[2] & ~seq.cur_ready,
                       run & class_bits[1] & (seq.stretch_phase == 2'd0),
                       run & class_bits[1] & (seq.stretch_phase != 2'd0), run & class_bits[0]};

  always @* begin
    assert (seq.mode_q == mode);
    assert (class_bits == {needs_context(seq.cur_q.kind), seq.cur_q.kind == K_BYP, seq.cur_q.kind == K_LPOS});
    if (seq.block_q.ts && seq.running) begin
      assert (ts_kind(seq.cur_q.kind));
    end
    if (seq.block_q.ts && decode_mode) begin
      assert (look_ahead_ok(seq.next_q[0], seq.cur_q) && look_ahead_ok(seq.next_q[1], seq.cur_q));
    end
    if (seq.block_q.ts && stretch_after) begin
      assert (look_ahead_ok(seq.next_q[0], seq.cur_q));
    end

    // Regular blocks hold no gtx step, and the last-position prefix steps lie
    // at position 0 of group (0, 0)
    if (!seq.block_q.ts && seq.running) begin
      assert (regular_kind(seq.cur_q));
    end
    if (!seq.block_q.ts && decode_mode) begin
      assert (regular_kind(seq.next_q[0]) && regular_kind(seq.next_q[1]));
    end
    if (!seq.block_q.ts && stretch_after) begin
      assert (regular_kind(seq.next_q[0]));
    end

    // The two follow_two values differ only in a regular block before its
    // last position, or within its first group
    if (seq.running && follow_two_stuck != seq.follow_two) begin
      assert (!seq.block_q.ts && seq.cur_q.xs == 3'd0 && seq.cur_q.ys == 3'd0 && seq.follow_one[6]);
      if (decode_mode) begin
        assert (in_group(seq.next_q[0], seq.cur_q) && in_group(seq.next_q[1], seq.cur_q));
      end
      if (stretch_after) begin
        assert (in_group(seq.next_q[0], seq.cur_q));
      end
    end
  end
`endif

  // Non-vacuity: a transform-skip block decodes a sig outside the first group
  // and a look-ahead step enters the next group
  always @* begin
    cover (decode_mode && seq.block_q.ts && seq.cur_q.kind == K_SIG && seq.cur_q.xs != 3'd0 && seq.cur_q.pos == 4'd3);
    cover (decode_mode && seq.block_q.ts && !in_group(seq.next_q[0], seq.cur_q) && seq.next_q[0].kind == K_SBF);
    cover (decode_mode && follow_two_stuck != seq.follow_two);
    cover (follow_two_read && !seq.block_q.ts && seq.cur_q.xs != 3'd0);
  end

endmodule

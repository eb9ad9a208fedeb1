// -----------------------------------------------------------------------------
// decode_hold.sv : registers behind the decode clock gate
// -----------------------------------------------------------------------------

// The engine's link and decode domain (arithmetic decoder, sequencer, context
// store and selection) wired as in cabac_engine, the domain clocked on every
// edge as with the gate held open, with every other input free in every cycle
// and a start of zeros. Whenever the gate's enable is low, no register of the
// domain may change, and the context memories see no read or write enable.
module decode_hold_proof
  import cabac_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_core_port,
  input  logic        se_desc_valid,
  input  logic [63:0] se_desc_data,
  input  logic        se_bits_valid,
  input  logic [63:0] se_bits_data,
  input  logic        se_state_ready,
  input  logic        lvl_free,
  input  logic        cfg_done,
  input  logic [2:0]  cfg_err,
  input  logic        dep_quant,
  input  logic        sign_hiding,
  input  logic        ts_rc_disabled,
  input  logic        front_ctx_wen,
  input  logic        front_ctx_wsel,
  input  logic [5:0]  front_ctx_waddr,
  input  logic [63:0] front_ctx_wdata,
  input  logic [63:0] front_ctx_wmask,
  input  logic        front_ctx_ren,
  input  logic        front_ctx_rsel,
  input  logic [5:0]  front_ctx_raddr,
  input  logic        stretch_bypass,
  input  logic        stretch_bypass_two,
  input  logic        stretch_done,
  input  logic        level_error
);

  logic clk_decode;
  logic block_start;
  logic seq_busy;
  logic front_read_q;
  logic decode_enable;
  logic bits_pop;
  logic tb_done;
  logic [31:0] tb_state;
  logic [3:0]  block_flags;
  logic        stretch;
  logic        zero_group;
  logic [63:0] front_ctx_rdata;

  logic        pkt_valid;
  logic [63:0] pkt_data;
  logic        bits_valid;
  logic [63:0] bits_word;

  cabac_link link (
    .clk            (clk_core),
    .rst            (rst_core),
    .rst_port       (rst_core_port),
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
    .bits_valid     (bits_valid),
    .bits_word      (bits_word),
    .bits_pop       (bits_pop),
    .bits_flush     (1'b0),
    .lvl_free       (lvl_free),
    .tb_done        (tb_done),
    .tb_state       (tb_state | {1'b0, block_flags, 27'd0}),
    .cfg_done       (cfg_done),
    .cfg_err        (cfg_err)
  );

  // Clock and enable as in cabac_engine, with the gate open
  assign clk_decode  = clk_core;
  assign block_start = pkt_valid & (pkt_data[63:60] == OP_BLOCK);

  always_ff @(posedge clk_core) begin
    front_read_q <= front_ctx_ren;
  end

  assign decode_enable = rst_core | seq_busy | block_start | front_ctx_wen | front_ctx_ren | front_read_q;

  // Edges from the level buffer, free
  (* anyseq *) edges_t     edges_cur;
  (* anyseq *) logic [7:0] edges_cur_sign;
  (* anyseq *) logic       edges_cur_valid;
  (* anyseq *) logic [1:0] edges_cur_side_ok;
  (* anyseq *) edges_t     edges_next;
  (* anyseq *) logic [7:0] edges_next_sign;
  (* anyseq *) logic       edges_next_valid;
  (* anyseq *) logic [1:0] edges_next_side_ok;
  (* anyseq *) logic       next_right_is_cur;
  (* anyseq *) logic       next_below_is_cur;
  (* anyseq *) logic [2:0] next_x;
  (* anyseq *) logic [2:0] next_y;
  (* anyseq *) logic [1:0] sbf_inc_cur;
  (* anyseq *) logic [1:0] sbf_inc_next;
  (* anyseq *) logic [1:0] sbf_inc_next2;

  // ---------------------------------------------------------------------------
  // Arithmetic decoder
  // ---------------------------------------------------------------------------

  logic        arith_start;
  logic        arith_finish;
  logic        arith_regular;
  logic        arith_bypass;
  logic        arith_bypass_two;
  logic        stall;
  logic        bin;
  logic [1:0]  bypass_bins;
  logic [27:0] context_word;
  logic [5:0]  context_high;
  logic [7:0]  context_index;
  logic [27:0] context_next;
  logic [5:0]  context_next_high;
  logic [8:0]  arith_range;
  logic [8:0]  arith_offset;
  logic [6:0]  arith_unread;

  cabac_arith arith (
    .clk               (clk_decode),
    .rst               (rst_core),
    .start             (arith_start),
    .start_range       (pkt_data[48:40]),
    .start_offset      (pkt_data[39:31]),
    .start_bit         (pkt_data[30:25]),
    .finish            (arith_finish),
    .bits_valid        (bits_valid),
    .bits_word         (bits_word),
    .bits_pop          (bits_pop),
    .regular           (arith_regular),
    .context_word      (context_word),
    .context_high      (context_high),
    .bypass            (arith_bypass),
    .bypass_two        (arith_bypass_two),
    .stall             (stall),
    .bin               (bin),
    .bypass_bins       (bypass_bins),
    .context_next      (context_next),
    .context_next_high (context_next_high),
    .range             (arith_range),
    .offset            (arith_offset),
    .unread            (arith_unread)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  block_t               block;
  step_t                cur;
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
  logic                 select;
  logic [1:0]           read_a_enable;
  logic [1:0][5:0]      read_a_address;
  logic [1:0]           read_b_enable;
  logic [1:0][5:0]      read_b_address;
  logic                 load;
  logic [1:0][7:0]      load_index;
  logic                 write;
  logic                 commit;
  logic [3:0]           commit_pos;
  logic [3:0]           commit_level;
  logic                 commit_sign;
  logic                 commit_qs_high;
  logic                 commit_add;
  logic                 group_enter;
  logic                 group_first;
  logic [2:0]           group_x;
  logic [2:0]           group_y;
  logic                 map_set;
  logic [2:0]           zero_x;
  logic [2:0]           zero_y;

  cabac_resid_seq seq (
    .clk                (clk_decode),
    .rst                (rst_core),
    .block_start        (block_start),
    .descriptor         (pkt_data),
    .dep_quant          (dep_quant),
    .sign_hiding        (sign_hiding),
    .ts_rc_disabled     (ts_rc_disabled),
    .arith_start        (arith_start),
    .arith_finish       (arith_finish),
    .arith_regular      (arith_regular),
    .arith_bypass       (arith_bypass),
    .arith_bypass_two   (arith_bypass_two),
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
    .select             (select),
    .read_a_enable      (read_a_enable),
    .read_a_address     (read_a_address),
    .read_b_enable      (read_b_enable),
    .read_b_address     (read_b_address),
    .load               (load),
    .load_index         (load_index),
    .write              (write),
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
    .block_flags        (block_flags),
    .arith_range        (arith_range),
    .arith_offset       (arith_offset),
    .arith_unread       (arith_unread),
    .busy               (seq_busy)
  );

  // ---------------------------------------------------------------------------
  // Context store and selection
  // ---------------------------------------------------------------------------

  cabac_ctx_store store (
    .clk             (clk_decode),
    .rst             (rst_core),
    .select          (select),
    .read_a_enable   (read_a_enable),
    .read_a_address  (read_a_address),
    .read_b_enable   (read_b_enable),
    .read_b_address  (read_b_address),
    .load            (load),
    .load_index      (load_index),
    .stall           (stall),
    .write           (write),
    .write_index     (context_index),
    .write_word      (context_next),
    .write_high      (context_next_high),
    .context_word    (context_word),
    .context_high    (context_high),
    .context_index   (context_index),
    .front_ctx_wen   (front_ctx_wen),
    .front_ctx_wsel  (front_ctx_wsel),
    .front_ctx_waddr (front_ctx_waddr),
    .front_ctx_wdata (front_ctx_wdata),
    .front_ctx_wmask (front_ctx_wmask),
    .front_ctx_ren   (front_ctx_ren),
    .front_ctx_rsel  (front_ctx_rsel),
    .front_ctx_raddr (front_ctx_raddr),
    .front_ctx_rdata (front_ctx_rdata)
  );

  logic [15:0][3:0] file_level;
  logic [15:0]      file_sign;
  logic [15:0]      file_qs_high;

  cabac_ctx_select select_unit (
    .clk               (clk_decode),
    .rst               (rst_core),
    .block_start       (block_start),
    .block             (block),
    .anchor            (anchor),
    .restart           (restart),
    .candidate         (candidate),
    .base              (base),
    .file_clear        (group_enter | block_start),
    .commit            (commit),
    .commit_pos        (commit_pos),
    .commit_level      (commit_level),
    .commit_sign       (commit_sign),
    .commit_qs_high    (commit_qs_high),
    .commit_add        (commit_add),
    .file_level        (file_level),
    .file_sign         (file_sign),
    .file_qs_high      (file_qs_high),
    .edges_cur         (edges_cur),
    .edges_cur_sign    (edges_cur_sign),
    .edges_cur_valid   (edges_cur_valid),
    .edges_cur_side_ok (edges_cur_side_ok),
    .edges_next        (edges_next),
    .edges_next_sign   (edges_next_sign),
    .edges_next_valid  (edges_next_valid),
    .edges_next_side_ok (edges_next_side_ok),
    .next_right_is_cur (next_right_is_cur),
    .next_below_is_cur (next_below_is_cur),
    .next_x            (next_x),
    .next_y            (next_y),
    .sbf_inc_cur       (sbf_inc_cur),
    .sbf_inc_next      (sbf_inc_next),
    .sbf_inc_next2     (sbf_inc_next2),
    .candidate_index   (candidate_index),
    .candidate_valid   (candidate_valid),
    .candidate_gofs    (candidate_gofs),
    .cur_index         (cur_index),
    .cur_valid         (cur_valid),
    .cur_gofs          (cur_gofs)
  );
  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------

  logic enable_past;
  logic reset_past;
  logic reset_before;

  always_ff @(posedge clk_core) begin
    enable_past  <= decode_enable;
    reset_past   <= rst_core;
    reset_before <= reset_past;
  end

  // The core reset lasts for at least 8 cycles of clk_core, so a reset that
  // rose at the last edge is still high
`ifndef ANY_RESET
  always @* begin
    if (reset_past && !reset_before) begin
      assume (rst_core);
    end
  end
`endif

`ifdef OPEN_ON_FRONT_WRITE
  // Bad property: hold also demanded at a front write, which changes the
  // mirrored contexts
  logic hold_past;

  always_ff @(posedge clk_core) begin
    hold_past <= decode_enable & ~front_ctx_wen;
  end
`else
  logic hold_past;

  assign hold_past = enable_past;
`endif

  // Every register of the four units, each against its value one edge
  // earlier, taken from their nonblocking assignments
`define HOLD(name, kind, path) \
  kind past_``name; \
  always_ff @(posedge clk_core) past_``name <= path; \
  always @* if (!hold_past) assert (path == past_``name);

  `HOLD(arith_active             , logic            , arith.active)
  `HOLD(arith_range              , logic [8:0]      , arith.range)
  `HOLD(arith_offset             , logic [8:0]      , arith.offset)
  `HOLD(arith_window             , logic [63:0]     , arith.window)
  `HOLD(arith_position           , logic [6:0]      , arith.position)
  `HOLD(arith_window_low         , logic            , arith.window_low)
  `HOLD(seq_block_q              , block_t          , seq.block_q)
  `HOLD(seq_group_last_q         , logic [5:0]      , seq.group_last_q)
  `HOLD(seq_cur_q                , step_t           , seq.cur_q)
  `HOLD(seq_cur_ready            , logic            , seq.cur_ready)
  `HOLD(seq_cur_avail            , logic            , seq.cur_avail)
  `HOLD(seq_cur_read_index       , logic [7:0]      , seq.cur_read_index)
  `HOLD(seq_next_q               , step_t [1:0]     , seq.next_q)
  `HOLD(seq_next_index           , logic [1:0][7:0] , seq.next_index)
  `HOLD(seq_next_avail           , logic [1:0]      , seq.next_avail)
  `HOLD(seq_next_conflict        , logic [1:0]      , seq.next_conflict)
  `HOLD(seq_stretch_phase        , logic [1:0]      , seq.stretch_phase)
  `HOLD(seq_running              , logic            , seq.running)
  `HOLD(seq_suffix_left          , logic [2:0]      , seq.suffix_left)
  `HOLD(seq_suffix_bits          , logic [5:0]      , seq.suffix_bits)
  `HOLD(seq_cur_class            , logic [2:0]      , seq.cur_class)
  `HOLD(seq_mode_q               , logic [4:0]      , seq.mode_q)
  `HOLD(seq_last_place_q         , logic [9:0]      , seq.last_place_q)
  `HOLD(seq_follow_one           , logic [6:0]      , seq.follow_one)
  `HOLD(seq_follow_two           , logic [6:0]      , seq.follow_two)
  `HOLD(seq_ts_first_enter       , logic            , seq.ts_first_enter)
  `HOLD(seq_error_flag           , logic            , seq.error_flag)
  `HOLD(seq_desc_illegal_q       , logic            , seq.desc_illegal_q)
  `HOLD(seq_transform_skip_q     , logic            , seq.transform_skip_q)
  `HOLD(seq_last_group_later     , logic            , seq.last_group_later)
  `HOLD(seq_last_pos_later       , logic            , seq.last_pos_later)
  `HOLD(seq_last_pos_high        , logic            , seq.last_pos_high)
  `HOLD(seq_far_group_coded      , logic            , seq.far_group_coded)
  `HOLD(store_front_sel_q        , logic            , store.front_sel_q)
  `HOLD(store_last_valid         , logic            , store.last_valid)
  `HOLD(store_last_index         , logic [7:0]      , store.last_index)
  `HOLD(store_last_word          , logic [27:0]     , store.last_word)
  `HOLD(store_held_ctx           , logic [12:0][27:0], store.held_ctx)
  `HOLD(store_context_word       , logic [27:0]     , store.context_word)
  `HOLD(store_context_high       , logic [5:0]      , store.context_high)
  `HOLD(store_context_index      , logic [7:0]      , store.context_index)
  `HOLD(select_unit_file_level   , logic [15:0][3:0], select_unit.file_level)
  `HOLD(select_unit_file_sign    , logic [15:0]     , select_unit.file_sign)
  `HOLD(select_unit_file_qs_high , logic [15:0]     , select_unit.file_qs_high)
  `HOLD(select_unit_keep_valid   , logic            , select_unit.keep_valid)
  `HOLD(select_unit_keep_x       , logic [2:0]      , select_unit.keep_x)
  `HOLD(select_unit_keep_y       , logic [2:0]      , select_unit.keep_y)
  `HOLD(select_unit_keep_col_nz  , logic [3:0]      , select_unit.keep_col_nz)
  `HOLD(select_unit_keep_col_neg , logic [3:0]      , select_unit.keep_col_neg)
  `HOLD(select_unit_keep_row_nz  , logic [3:0]      , select_unit.keep_row_nz)
  `HOLD(select_unit_keep_row_neg , logic [3:0]      , select_unit.keep_row_neg)
  `HOLD(select_unit_inner_kept   , logic [12:0][5:0], select_unit.inner_kept)

`undef HOLD

  // Context memories: no read or write while the enable is low
  always @* begin
    if (!decode_enable) begin
      assert (!store.ren_a && !store.ren_b && !store.wen_a && !store.wen_b);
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

  logic [2:0] class_bits;
  logic [4:0] mode;

  assign class_bits = seq.cur_class;
  assign mode       = {seq.running & class_bits[2] & seq.cur_ready, seq.running & class_bits[2] & ~seq.cur_ready,
                       seq.running & class_bits[1] & (seq.stretch_phase == 2'd0),
                       seq.running & class_bits[1] & (seq.stretch_phase != 2'd0), seq.running & class_bits[0]};

  always @* begin
    assert (seq.mode_q == mode);
    assert (class_bits == {needs_context(seq.cur_q.kind), seq.cur_q.kind == K_BYP, seq.cur_q.kind == K_LPOS});
    if (arith.active) begin
      assert (seq.running || seq.error_flag);
    end
    if (!seq.running && !seq.error_flag) begin
      assert (!store.last_valid);
    end
    if (!seq_busy && seq.cur_q.is_last && !reset_past) begin
      assert (seq.last_group_later == ((seq.cur_q.xs != 3'd0) || (seq.cur_q.ys != 3'd0)));
      assert (seq.last_pos_later == (seq.cur_q.pos != 4'd0));
      assert (seq.last_pos_high == seq.cur_q.pos[3]);
    end
  end
`endif

  // Non-vacuity: the enable falls after a block, and a front read runs
  always @* begin
    cover (!enable_past && seq.block_q.ts == 1'b0 && seq.cur_q.kind == K_NONE && seq.last_pos_later);
    cover (enable_past && !decode_enable && store.front_sel_q);
  end

endmodule

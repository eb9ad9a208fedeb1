// -----------------------------------------------------------------------------
// cabac_engine.sv : one residual decoding engine
// -----------------------------------------------------------------------------

module cabac_engine
  import cabac_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_recon,
  input  logic        rst_core,
  input  logic        rst_core_port,
  input  logic        rst_recon,
  input  logic        rst_recon_port,
  input  logic        scan_en,

  // Syntax engine link
  input  logic        se_desc_valid,
  output logic        se_desc_ready,
  input  logic [63:0] se_desc_data,
  input  logic        se_bits_valid,
  output logic        se_bits_ready,
  input  logic [63:0] se_bits_data,
  output logic        se_state_valid,
  input  logic        se_state_ready,
  output logic [31:0] se_state_data,

  // Inverse quantizer link
  output logic        iq_coef_valid,
  input  logic        iq_coef_ready,
  output logic [63:0] iq_coef_data,
  output logic [9:0]  iq_coef_info,

  // Front
  output logic        cfg_pkt_valid,
  output logic [63:0] cfg_pkt_data,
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
  output logic [63:0] front_ctx_rdata
);

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------

  logic        pkt_valid;
  logic [63:0] pkt_data;
  logic        bits_valid;
  logic [63:0] bits_word;
  logic        bits_pop;
  logic        lvl_free;
  logic        tb_done;
  logic [31:0] tb_state;
  logic [31:0] tb_state_flagged;
  logic [3:0]  block_flags;

  // The flags take bits 30:27, which are 0 in a block without error
  assign tb_state_flagged = tb_state | {1'b0, block_flags, 27'd0};

  logic        block_start;

  assign block_start   = pkt_valid & (pkt_data[63:60] == OP_BLOCK);
  assign cfg_pkt_valid = pkt_valid & (pkt_data[63:60] != OP_BLOCK);
  assign cfg_pkt_data  = pkt_data;

  cabac_link link (
    .clk            (clk_core),
    .rst            (rst_core),
    .rst_port       (rst_core_port),
    .se_desc_valid  (se_desc_valid),
    .se_desc_ready  (se_desc_ready),
    .se_desc_data   (se_desc_data),
    .se_bits_valid  (se_bits_valid),
    .se_bits_ready  (se_bits_ready),
    .se_bits_data   (se_bits_data),
    .se_state_valid (se_state_valid),
    .se_state_ready (se_state_ready),
    .se_state_data  (se_state_data),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .bits_valid     (bits_valid),
    .bits_word      (bits_word),
    .bits_pop       (bits_pop),
    .bits_flush     (1'b0),
    .lvl_free       (lvl_free),
    .tb_done        (tb_done),
    .tb_state       (tb_state_flagged),
    .cfg_done       (cfg_done),
    .cfg_err        (cfg_err)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic clk_decode;
  logic clk_assembly;
  logic clk_buffer;
  logic clk_drain;
  logic drain_enable;
  logic drain_idle;
  logic decode_enable;
  logic assembly_enable;
  logic buffer_enable;
  logic seq_busy;
  logic stretch;
  logic zero_group;
  logic write_pending;
  logic buffer_idle;
  logic front_read_q;
  logic level_error;

  always_ff @(posedge clk_core) begin
    front_read_q <= front_ctx_ren;
  end

  assign decode_enable   = rst_core | seq_busy | block_start | front_ctx_wen | front_ctx_ren | front_read_q;
  assign assembly_enable = rst_core | stretch | write_pending | zero_group | level_error;
  assign buffer_enable   = rst_core | seq_busy | block_start | write_pending | ~buffer_idle;
  assign drain_enable    = rst_core | block_start | tb_done | ~drain_idle;

  cabac_clock_gate decode_gate (
    .clk     (clk_core),
    .en      (decode_enable),
    .test_en (scan_en),
    .gclk    (clk_decode)
  );

  cabac_clock_gate assembly_gate (
    .clk     (clk_core),
    .en      (assembly_enable),
    .test_en (scan_en),
    .gclk    (clk_assembly)
  );

  cabac_clock_gate buffer_gate (
    .clk     (clk_core),
    .en      (buffer_enable),
    .test_en (scan_en),
    .gclk    (clk_buffer)
  );

  cabac_clock_gate drain_gate (
    .clk     (clk_core),
    .en      (drain_enable),
    .test_en (scan_en),
    .gclk    (clk_drain)
  );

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
  logic                 stretch_bypass;
  logic                 stretch_bypass_two;
  logic                 stretch_done;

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
  edges_t           edges_cur;
  logic [7:0]       edges_cur_sign;
  logic             edges_cur_valid;
  logic [1:0]       edges_cur_side_ok;
  edges_t           edges_next;
  logic [7:0]       edges_next_sign;
  logic             edges_next_valid;
  logic [1:0]       edges_next_side_ok;
  logic             next_right_is_cur;
  logic             next_below_is_cur;
  logic [2:0]       next_x;
  logic [2:0]       next_y;
  logic [1:0]       sbf_inc_cur;
  logic [1:0]       sbf_inc_next;
  logic [1:0]       sbf_inc_next2;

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
  // Level assembly and buffers
  // ---------------------------------------------------------------------------

  logic [3:0][3:0][5:0]  held_clip;
  logic [3:0][3:0]       held_nonzero;
  logic [3:0][3:0]       held_negative;
  logic                  row_write;
  logic [7:0]            row_address;
  logic [63:0]           row_data;
  logic                  rows_mapping;
  logic                  wr_valid;
  logic                  wr_ready;
  logic [63:0]           wr_data;
  logic [9:0]            wr_info;
  logic                  fifo_in_reset;

  cabac_level_asm assembly (
    .clk                (clk_assembly),
    .rst                (rst_core),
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
    .clk               (clk_buffer),
    .clk_drain         (clk_drain),
    .rst               (rst_core),
    .block             (block),
    .block_start       (block_start),
    .tb_done           (tb_done),
    .tb_error          (tb_state[26]),
    .group_enter       (group_enter),
    .group_first       (group_first),
    .group_x           (group_x),
    .group_y           (group_y),
    .map_set           (map_set),
    .map_x             (group_x),
    .map_y             (group_y),
    .held_clip         (held_clip),
    .held_nonzero      (held_nonzero),
    .held_negative     (held_negative),
    .row_write         (row_write),
    .row_address       (row_address),
    .row_data          (row_data),
    .write_pending     (write_pending),
    .rows_mapping      (rows_mapping),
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
    .lvl_free          (lvl_free),
    .idle              (buffer_idle),
    .drain_idle        (drain_idle),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .wr_info           (wr_info),
    .fifo_in_reset     (fifo_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Coefficient output
  // ---------------------------------------------------------------------------

  cabac_coef_out coef_out (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .rst_core_port  (rst_core_port),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_info        (wr_info),
    .fifo_in_reset  (fifo_in_reset),
    .clk_recon      (clk_recon),
    .rst_recon      (rst_recon),
    .rst_recon_port (rst_recon_port),
    .iq_coef_valid  (iq_coef_valid),
    .iq_coef_ready  (iq_coef_ready),
    .iq_coef_data   (iq_coef_data),
    .iq_coef_info   (iq_coef_info),
    .scan_en        (scan_en)
  );

endmodule

// -----------------------------------------------------------------------------
// cabac_tb.sv : self-checking top-level testbench of the decoder
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module cabac_tb;

  import cabac_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // The four-engine derivative is selected by the define CABAC_QUAD, with
  // case files of its own. The three-engine block prints its block figure
  // only as a note, since the figures recorded for its release do not hold it.
`ifdef CABAC_QUAD
  localparam int    ENGINES             = 4;
  localparam string CASE_DIR            = "tests/cases/quad";
  localparam bit    BLOCK_FIGURE        = 1'b1;
`else
  localparam int    ENGINES             = 3;
  localparam string CASE_DIR            = "tests/cases";
  localparam bit    BLOCK_FIGURE        = 1'b0;
`endif

  localparam int  MAX_PHASES            = 32;
  localparam int  SLOTS                 = 1 << $clog2(MAX_PHASES * ENGINES);
  localparam real CORE_MHZ              = 850.0;
  localparam real RECON_PERIOD_NS       = 1.4286;
  localparam real RECON_START_NS        = 0.3183;
  localparam real DRIVE_DELAY_NS        = 0.2;
  localparam int  RESET_RECON_CYCLES    = 8;
  localparam int  START_RECON_CYCLES    = 20;
  localparam int  CLOSE_EDGES           = 4;
  localparam int  REOPEN_EDGES          = 16;
  localparam int  LATENCY_ALLOWANCE     = 9;
  localparam int  WATCHDOG_CYCLES       = 20000;
  localparam int  DRAIN_SLACK_WORDS     = 16;
  localparam int  MAX_DROPPED_BLOCKS    = 3;
  localparam int  QUIET_CYCLES          = 64;
  localparam int  ACCEPT_LIMIT          = 16;
  localparam int  SILENT_RECON_CYCLES   = 4000;
  localparam int  FULL_CUT_WAIT_CYCLES  = 150;
  localparam int  FULL_CUT_RECON_CYCLES = 40;
  localparam int  CUT_HOLD_CYCLES       = 16;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic                  clk_core       = 1'b0;
  logic                  clk_recon      = 1'b0;
  logic                  rst_core_n     = 1'b0;
  logic                  rst_recon_n    = 1'b0;
  logic [ENGINES-1:0]    se_desc_valid  = '0;
  wire  [ENGINES-1:0]    se_desc_ready;
  logic [64*ENGINES-1:0] se_desc_data   = '0;
  logic [ENGINES-1:0]    se_bits_valid  = '0;
  wire  [ENGINES-1:0]    se_bits_ready;
  logic [64*ENGINES-1:0] se_bits_data   = '0;
  wire  [ENGINES-1:0]    se_state_valid;
  logic [ENGINES-1:0]    se_state_ready = '0;
  wire  [32*ENGINES-1:0] se_state_data;
  wire  [ENGINES-1:0]    iq_coef_valid;
  logic [ENGINES-1:0]    iq_coef_ready  = '0;
  wire  [64*ENGINES-1:0] iq_coef_data;
  wire  [10*ENGINES-1:0] iq_coef_info;
  wire  [15:0]           scan_out;

`ifdef CABAC_QUAD
  cabac_quad dut (
`else
  cabac_top dut (
`endif
    .clk_core       (clk_core),
    .clk_recon      (clk_recon),
    .rst_core_n     (rst_core_n),
    .rst_recon_n    (rst_recon_n),
    .se_desc_valid  (se_desc_valid),
    .se_desc_ready  (se_desc_ready),
    .se_desc_data   (se_desc_data),
    .se_bits_valid  (se_bits_valid),
    .se_bits_ready  (se_bits_ready),
    .se_bits_data   (se_bits_data),
    .se_state_valid (se_state_valid),
    .se_state_ready (se_state_ready),
    .se_state_data  (se_state_data),
    .iq_coef_valid  (iq_coef_valid),
    .iq_coef_ready  (iq_coef_ready),
    .iq_coef_data   (iq_coef_data),
    .iq_coef_info   (iq_coef_info),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case data and run settings
  // ---------------------------------------------------------------------------

  // The slot count is rounded up to a power of two. In Verilator 5.046 a push
  // into one queue of an array of queues of any other size also lands in every
  // queue above it.
  logic [63:0] words   [SLOTS][$];
  packet_t     packets [SLOTS][$];
  coef_t       coefs   [SLOTS][$];
  wait_t       waits   [SLOTS][$];
  int          words_left [SLOTS][$];
  int          phases;

  string test_name;
  string case_dir;
  string case_file;
  string case_files [$];
  real   core_period_ns  = 0.0;
  real   recon_period_ns = 0.0;
  int    seed;
  int    rotate;
  int    rotations;
  bit    stalls;
  bit    late_bits;
  bit    check_latency;
  bit    check_buffers;
  bit    report_figures;
  bit    cut_core;
  bit    cut_recon;
  bit    trace;

  int          max_errors;
  int          bits_gap_max;
  logic [63:0] random_state;
  logic [63:0] recon_random_state;
  int          errors;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  longint  core_edge;
  longint  recon_edge;
  int      core_reset_edges;
  int      recon_reset_edges;
  int      core_free_edges;
  int      recon_free_edges;
  realtime core_rise_time     = -1.0;
  realtime recon_rise_time    = -1.0;
  realtime core_reset_time    = -1.0;
  realtime recon_reset_time   = -1.0;
  bit      core_settled       = 1'b0;
  bit      recon_settled      = 1'b0;
  longint  progress_edge;

  int      drive_phase;
  int      armed_phase;
  bit      phase_armed;
  int      coef_phase;

  int          next_offer          [ENGINES];
  int          accepted            [ENGINES];
  int          presented           [ENGINES];
  int          taken               [ENGINES];
  longint      accept_edge         [ENGINES];
  int          word_ptr            [ENGINES];
  int          stream_start        [ENGINES];
  int          words_since_discard [ENGINES];
  bit          restart_stream      [ENGINES];
  bit          bits_frozen         [ENGINES];
  int          state_holdoff       [ENGINES];
  int          desc_gap            [ENGINES];
  int          bits_gap            [ENGINES];
  bit          late_wait           [ENGINES];
  int          late_delay          [ENGINES];
  bit          state_pending       [ENGINES];
  logic [31:0] state_held          [ENGINES];
  bit          state_seen          [ENGINES];
  logic [31:0] state_last          [ENGINES];
  int          offer_wait          [ENGINES];
  bit          desc_xfer           [ENGINES];
  bit          bits_xfer           [ENGINES];
  bit          reopen_seen         [ENGINES];
  int          blocks_taken        [ENGINES];
  int          late_blocks;

  int          coef_index          [ENGINES];
  bit          coef_pending        [ENGINES];
  logic [73:0] coef_held           [ENGINES];
  bit          coef_seen           [ENGINES];
  logic [73:0] coef_last           [ENGINES];
  bit          resync              [ENGINES];
  int          ready_holdoff       [ENGINES];
  longint      last_coef_edge;
  int          dropped_blocks;

  // Per phase and engine figures
  longint first_block_edge [SLOTS];
  longint last_taken_edge  [SLOTS];
  longint block_bins       [SLOTS];
  longint block_regular    [SLOTS];
  longint block_bypass_cyc [SLOTS];
  longint block_count      [SLOTS];
  bit     phase_counted    [MAX_PHASES];
  int     worst_margin;
  int     latency_checked;

  // Origin of each phase, and block latencies by origin
  int     file_phase       [MAX_PHASES];
  int     file_rotation    [MAX_PHASES];
  int     block_latency    [string];
  int     latency_compared;

  // Drain timing of blocks that found their engine's coefficient path empty
  bit     check_drain;
  longint drain_start      [string];
  int     drain_latency    [string];
  int     drain_compared;

  bit      recon_cut_trigger;
  bit      recon_cut_done;
  bit      cut_hold;

  // Reconstruction reset with both level buffers of one engine full
  int      full_cut_engine;
  int      full_cut_block;
  int      full_cut_next;
  int      full_cut_count;
  bit      full_cut_hold;
  int      expect_resume       [ENGINES];
  bit      core_cut_check      [ENGINES];

  // Every variable is set here at time zero, since a gate-level run may start
  // the bench's own variables from random values.
  task automatic initialize_state();
    errors            = 0;
    max_errors        = 8;
    seed              = 1;
    rotate            = 0;
    rotations         = 1;
    stalls            = 1'b0;
    late_bits         = 1'b0;
    check_latency     = 1'b1;
    check_buffers     = 1'b0;
    report_figures    = 1'b0;
    cut_core          = 1'b0;
    cut_recon         = 1'b0;
    trace             = 1'b0;
    phases            = 0;
    core_edge         = 0;
    recon_edge        = 0;
    core_reset_edges  = 0;
    recon_reset_edges = 0;
    core_free_edges   = 0;
    recon_free_edges  = 0;
    progress_edge     = 0;
    drive_phase       = 0;
    armed_phase       = 0;
    phase_armed       = 1'b0;
    coef_phase        = 0;
    late_blocks       = 0;
    last_coef_edge    = 0;
    dropped_blocks    = 0;
    worst_margin      = 1 << 30;
    latency_checked   = 0;
    latency_compared  = 0;
    check_drain       = 1'b0;
    drain_compared    = 0;
    recon_cut_trigger = 1'b0;
    recon_cut_done    = 1'b0;
    cut_hold          = 1'b0;
    full_cut_engine   = -1;
    full_cut_block    = -1;
    full_cut_next     = -1;
    full_cut_count    = 0;
    full_cut_hold     = 1'b0;
    for (int n = 0; n < ENGINES; n++) begin
      next_offer[n]          = 0;
      accepted[n]            = 0;
      presented[n]           = 0;
      taken[n]               = 0;
      accept_edge[n]         = 0;
      word_ptr[n]            = 0;
      stream_start[n]        = 0;
      words_since_discard[n] = 0;
      restart_stream[n]      = 1'b0;
      bits_frozen[n]         = 1'b0;
      state_holdoff[n]       = 0;
      desc_gap[n]            = 0;
      bits_gap[n]            = 0;
      late_wait[n]           = 1'b0;
      late_delay[n]          = 0;
      state_pending[n]       = 1'b0;
      state_held[n]          = '0;
      state_seen[n]          = 1'b0;
      state_last[n]          = '0;
      offer_wait[n]          = 0;
      desc_xfer[n]           = 1'b0;
      bits_xfer[n]           = 1'b0;
      reopen_seen[n]         = 1'b0;
      blocks_taken[n]        = 0;
      coef_index[n]          = 0;
      coef_pending[n]        = 1'b0;
      coef_held[n]           = '0;
      coef_seen[n]           = 1'b0;
      coef_last[n]           = '0;
      resync[n]              = 1'b0;
      ready_holdoff[n]       = 0;
      expect_resume[n]       = -1;
      core_cut_check[n]      = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      first_block_edge[s] = -1;
      last_taken_edge[s]  = -1;
      block_bins[s]       = 0;
      block_regular[s]    = 0;
      block_bypass_cyc[s] = 0;
      block_count[s]      = 0;
    end
    for (int p = 0; p < MAX_PHASES; p++) begin
      phase_counted[p] = 1'b0;
      file_phase[p]    = p;
      file_rotation[p] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  bit finished = 1'b0;

  task automatic finish_fail();
    if (!finished) begin
      finished = 1'b1;
      report_settings();
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %s: %s", now_text(), message);
    if (errors >= max_errors)
      finish_fail();
  endtask

  // Each clock domain draws from its own sequence, so the stall pattern does
  // not depend on how a simulator orders processes of coincident edges.
  function automatic int random_below(int limit);
    random_state = xorshift(random_state);
    return int'(random_state[47:16] % limit);
  endfunction

  function automatic int recon_random_below(int limit);
    recon_random_state = xorshift(recon_random_state);
    return int'(recon_random_state[47:16] % limit);
  endfunction

  function automatic int slot_of(int phase, int engine);
    return phase * ENGINES + engine;
  endfunction

  // ---------------------------------------------------------------------------
  // Case file reader
  // ---------------------------------------------------------------------------

  task automatic load_cases(string path, int phase_base, int origin_base, int rotation);
    int          fd;
    int          line_number;
    string       line;
    string       keyword;
    int          phase;
    int          engine;
    int          count;
    int          value;
    int          number;
    int          hash;
    int          slot;
    logic [63:0] data;
    logic [31:0] state;
    logic [9:0]  info;
    int          consumed;
    int          regular;
    int          bypass;
    int          cycles;
    packet_t     packet;
    coef_t       coef;
    wait_t       pending_waits [$];
    bit          engines_seen;

    if (phase_base >= MAX_PHASES) begin
      fail($sformatf("%s: the case files hold more than %0d phases", path, MAX_PHASES));
      finish_fail();
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open the case file %s", path));
      finish_fail();
    end
    phase  = phase_base;
    phases = phase_base + 1;
    engine = -1;
    file_phase[phase]    = origin_base;
    file_rotation[phase] = rotation;
    line_number  = 0;
    engines_seen = 1'b0;
    while ($fgets(line, fd)) begin
      line_number++;
      hash = -1;
      for (int i = 0; i < line.len(); i++)
        if (hash < 0 && line.getc(i) == "#")
          hash = i;
      if (hash == 0)
        line = "";
      else if (hash > 0)
        line = line.substr(0, hash - 1);
      count = $sscanf(line, "%s", keyword);
      if (count != 1)
        continue;

      if (keyword == "engines") begin
        count = $sscanf(line, "engines %d", value);
        if (count != 1 || value != ENGINES)
          fail($sformatf("%s:%0d: the file was written for %0d engines, the bench has %0d", path, line_number, value,
                         ENGINES));
        engines_seen = 1'b1;
      end else if (keyword == "phase") begin
        count = $sscanf(line, "phase %d", value);
        value = value + phase_base;
        if (count != 1 || value < phase_base || value >= MAX_PHASES || value < phase)
          fail($sformatf("%s:%0d: bad phase line", path, line_number));
        phase  = value;
        phases = (value + 1 > phases) ? value + 1 : phases;
        if (value < MAX_PHASES) begin
          file_phase[value]    = value - phase_base + origin_base;
          file_rotation[value] = rotation;
        end
        engine = -1;
      end else if (keyword == "engine") begin
        count = $sscanf(line, "engine %d", value);
        if (count != 1 || value < 0 || value >= ENGINES)
          fail($sformatf("%s:%0d: bad engine line", path, line_number));
        else
          engine = (value + rotation) % ENGINES;
        pending_waits.delete();
      end else if (engine < 0) begin
        fail($sformatf("%s:%0d: record before any engine line", path, line_number));
      end else if (keyword == "word") begin
        count = $sscanf(line, "word %h", data);
        if (count != 1)
          fail($sformatf("%s:%0d: bad word line", path, line_number));
        words[slot_of(phase, engine)].push_back(data);
      end else if (keyword == "packet") begin
        count = $sscanf(line, "packet %h first_word=%d", data, value);
        if (count != 2 || value < 0)
          fail($sformatf("%s:%0d: bad packet line", path, line_number));
        slot = slot_of(phase, engine);
        packet            = '0;
        packet.data       = data;
        packet.first_word = value;
        packets[slot].push_back(packet);
        words_left[slot].push_back(0);
        foreach (pending_waits[i]) begin
          pending_waits[i].packet = packets[slot].size() - 1;
          waits[slot].push_back(pending_waits[i]);
        end
        pending_waits.delete();
      end else if (keyword == "state") begin
        count = $sscanf(line, "state %h consumed=%d regular=%d bypass=%d cycles=%d",
                        state, consumed, regular, bypass, cycles);
        slot = slot_of(phase, engine);
        if (count != 5)
          fail($sformatf("%s:%0d: bad state line", path, line_number));
        else if (packets[slot].size() == 0 || packets[slot][$].has_state)
          fail($sformatf("%s:%0d: state line without its packet", path, line_number));
        else begin
          packet           = packets[slot][$];
          packet.state     = state;
          packet.consumed  = consumed;
          packet.regular   = regular;
          packet.bypass    = bypass;
          packet.cycles    = cycles;
          packet.has_state = 1'b1;
          packets[slot][packets[slot].size() - 1] = packet;
        end
      end else if (keyword == "coef") begin
        count = $sscanf(line, "coef %h %h", data, info);
        slot = slot_of(phase, engine);
        if (count != 2)
          fail($sformatf("%s:%0d: bad coef line", path, line_number));
        else if (packets[slot].size() == 0)
          fail($sformatf("%s:%0d: coef line without its block", path, line_number));
        else begin
          coef        = '0;
          coef.data   = data;
          coef.info   = info;
          coef.packet = packets[slot].size() - 1;
          coefs[slot].push_back(coef);
          words_left[slot][coef.packet]++;
        end
      end else if (keyword == "wait_for") begin
        count = $sscanf(line, "wait_for %d %d", value, number);
        if (count != 2 || value < 0 || value >= ENGINES || number < 0)
          fail($sformatf("%s:%0d: bad wait_for line", path, line_number));
        else
          pending_waits.push_back('{packet: 0, engine: (value + rotation) % ENGINES, number: number});
      end else begin
        fail($sformatf("%s:%0d: unknown record '%s'", path, line_number, keyword));
      end
    end
    $fclose(fd);
    if (!engines_seen)
      fail($sformatf("%s: no engines record", path));

    // Consistency of the file
    for (int s = phase_base * ENGINES; s < phases * ENGINES; s++) begin
      for (int i = 0; i < packets[s].size(); i++)
        if (!packets[s][i].has_state)
          fail($sformatf("%s: phase %0d engine %0d packet %0d has no state line",
                         path, s / ENGINES, s % ENGINES, i));
      for (int i = 0; i < waits[s].size(); i++)
        if (waits[s][i].number >= packets[slot_of(s / ENGINES, waits[s][i].engine)].size())
          fail($sformatf("%s: phase %0d engine %0d waits for a packet that does not exist",
                         path, s / ENGINES, s % ENGINES));
    end
    if (errors > 0)
      finish_fail();
  endtask

  // ---------------------------------------------------------------------------
  // Slice end and clock range
  // ---------------------------------------------------------------------------

  int  stream_limit [SLOTS];
  int  slice_end_words   = -1;
  real recon_periods [$];
  real recon_period_next = 0.0;

  task automatic choose_stream_and_clock();
    string text;
    int    start;
    recon_periods.delete();
    recon_period_next = 0.0;

    // Words offered after the last word that holds bits of a stream's last
    // block; without the option the whole case stream is offered
    if (!$value$plusargs("slice_end_words=%d", slice_end_words) || slice_end_words < 0)
      slice_end_words = -1;

    // One clk_recon period for each rotation, separated by commas
    if ($value$plusargs("recon_periods=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text.getc(i) == ",") begin
          recon_periods.push_back(text.substr(start, i - 1).atoreal());
          start = i + 1;
        end
      foreach (recon_periods[i])
        if (recon_periods[i] <= 0.0) begin
          fail($sformatf("bad recon_periods value '%s'", text));
          finish_fail();
        end
      recon_period_ns = recon_periods[0];
    end
  endtask

  // The last word of a stream is the one that holds the last bit consumed by
  // its last transform block
  task automatic limit_streams();
    for (int s = 0; s < SLOTS; s++) begin
      int last_block;
      int last_word;
      stream_limit[s] = words[s].size();
      if (slice_end_words < 0)
        continue;
      last_block = -1;
      for (int i = 0; i < packets[s].size(); i++)
        if (is_block(packets[s][i].data))
          last_block = i;
      if (last_block < 0)
        continue;
      last_word = packets[s][last_block].first_word;
      if (packets[s][last_block].consumed > 0)
        last_word += (int'(packets[s][last_block].data[30:25]) + packets[s][last_block].consumed - 1) / 64;
      if (last_word + 1 + slice_end_words < stream_limit[s])
        stream_limit[s] = last_word + 1 + slice_end_words;
      if (trace)
        $display("TRACE slot %0d: stream ends after word %0d of %0d", s, stream_limit[s] - 1, words[s].size());
    end
  endtask

  // A new clk_recon period starts with each rotation, between phases, while
  // every FIFO is empty
  task automatic switch_recon_period(int phase);
    int rotation;
    if (recon_periods.size() == 0 || file_phase[phase] != 0)
      return;
    rotation = phase / (phases / rotations);
    if (rotation >= recon_periods.size() || recon_periods[rotation] == recon_period_ns)
      return;
    recon_period_next = recon_periods[rotation];
    wait (recon_period_ns == recon_period_next);
    $display("clk_recon period %0.4f ns from %s, rotation %0d", recon_period_ns, now_text(), rotation);
  endtask

  // ---------------------------------------------------------------------------
  // Reset edges at the ports
  // ---------------------------------------------------------------------------

  // Edges are counted from each change of a reset input. A change at the time
  // of a rising edge of its own clock may or may not be taken by that edge, so
  // for such a change the exact checks are skipped and iq_coef_valid may fall
  // one edge early or late.
  int                 core_since        = 0;
  bit                 core_clean        = 1'b0;
  bit                 core_fell         = 1'b0;
  int                 recon_since       = 0;
  bit                 recon_clean       = 1'b0;
  int                 recon_after_core  = -1;
  int                 core_edge_checks  = 0;
  int                 core_close_checks = 0;
  int                 core_first_access = 0;
  int                 recon_edge_checks = 0;
  int                 cross_edge_checks = 0;
  logic [ENGINES-1:0] iq_valid_before   = '0;
  logic [ENGINES-1:0] iq_ready_before   = '0;

  always @(rst_core_n) begin
    core_since = 0;
    core_clean = core_rise_time > 0.0 && core_rise_time != $realtime;
    core_fell  = !rst_core_n;
  end

  always @(rst_recon_n) begin
    recon_since = 0;
    recon_clean = recon_rise_time > 0.0 && recon_rise_time != $realtime;
  end

  always @(posedge clk_core) begin
    core_since++;
    if (core_fell && core_since == 3)
      recon_after_core = 0;
  end

  always @(posedge clk_recon) begin
    recon_since++;
    if (recon_after_core >= 0)
      recon_after_core++;
  end

  // The se_* outputs close at the third rising edge after rst_core_n falls and
  // reopen at the fourth after it rises; se_bits_ready reopens there, since
  // the reset empties the bitstream buffer.
  always @(negedge clk_core) begin
    if (core_clean && core_fell && core_since == 2 && (se_desc_ready | se_bits_ready | se_state_valid) != '0)
      core_close_checks++;
    if (core_clean && core_fell && core_since >= 3 && (se_desc_ready !== '0 || se_bits_ready !== '0 || se_state_valid !== '0))
      fail($sformatf("se_* ready or valid not 0 after rising edge %0d of clk_core since rst_core_n fell", core_since));
    if (core_clean && !core_fell && core_since <= 3 && (se_desc_ready !== '0 || se_bits_ready !== '0 || se_state_valid !== '0))
      fail($sformatf("se_* ready or valid already 1 after rising edge %0d of clk_core since rst_core_n rose", core_since));
    if (core_clean && !core_fell && core_since == 4) begin
      core_edge_checks++;
      if (se_bits_ready !== '1)
        fail($sformatf("se_bits_ready is %b after the fourth rising edge of clk_core since rst_core_n rose, not all 1", se_bits_ready));
      if ((se_bits_valid & se_bits_ready) != '0)
        core_first_access++;
    end
  end

  // iq_coef_valid closes at the third rising clk_recon edge after rst_recon_n
  // falls, and at the third after the edge at which the core side closes
  // when rst_core_n falls. Only there may it fall without a transfer.
  always @(negedge clk_recon) begin
    bit recon_edge;
    bit cross_edge;
    recon_edge = !rst_recon_n && (recon_clean ? recon_since == 3 : recon_since >= 2 && recon_since <= 4);
    cross_edge = recon_after_core >= 0 && (core_clean ? recon_after_core == 3 : recon_after_core >= 2 && recon_after_core <= 4);
    if (recon_clean && !rst_recon_n && recon_since >= 3 && iq_coef_valid !== '0)
      fail($sformatf("iq_coef_valid is %b after rising edge %0d of clk_recon since rst_recon_n fell", iq_coef_valid, recon_since));
    if (recon_clean && !rst_recon_n && recon_since == 3)
      recon_edge_checks++;
    if (core_clean && recon_after_core == 3) begin
      cross_edge_checks++;
      if (iq_coef_valid !== '0)
        fail($sformatf("iq_coef_valid is %b after the third rising edge of clk_recon since the core side closed", iq_coef_valid));
    end
    for (int n = 0; n < ENGINES; n++)
      if (iq_valid_before[n] === 1'b1 && iq_ready_before[n] === 1'b0 && iq_coef_valid[n] === 1'b0 && !recon_edge && !cross_edge)
        fail($sformatf("engine %0d: iq_coef_valid fell without a transfer at rising edge %0d of clk_recon since rst_recon_n changed, %0d since the core side closed",
                       n, recon_since, recon_after_core));
    if (rst_core_n && recon_after_core > 4)
      recon_after_core = -1;
    iq_valid_before = iq_coef_valid;
    iq_ready_before = iq_coef_ready;
  end

  task automatic report_reset_edges();
    $display("reset edges: %0d core resets closing an open port, %0d core releases (%0d with a word taken in the first cycle), %0d reconstruction resets, %0d core resets seen on clk_recon",
             core_close_checks, core_edge_checks, core_first_access, recon_edge_checks, cross_edge_checks);
    if (cut_core && (core_close_checks == 0 || cross_edge_checks == 0 || core_first_access == 0))
      fail("reset_core checked no core reset at the ports");
    if (cut_recon && recon_edge_checks == 0)
      fail("reset_recon checked no reconstruction reset at the ports");
    if (slice_end_words >= 0)
      $display("slice end: every stream ended %0d word(s) after the last word of its last block", slice_end_words);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Edges are placed at absolute multiples of the half period, so the
  // rounding to the time precision never accumulates into a frequency error.
  initial begin : core_clock
    longint half;
    realtime target;
    wait (core_period_ns > 0.0);
    half = 0;
    forever begin
      half++;
      target = half * core_period_ns / 2.0;
      #(target - $realtime);
      if (half % 2 == 1) begin
        core_rise_time = $realtime;
        clk_core = 1'b1;
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  // A new period takes effect at a falling edge, from which the edges are
  // counted again.
  initial begin : recon_clock
    longint half;
    realtime target;
    realtime start;
    wait (recon_period_ns > 0.0);
    half  = 0;
    start = RECON_START_NS;
    #(RECON_START_NS);
    forever begin
      half++;
      target = start + half * recon_period_ns / 2.0;
      #(target - $realtime);
      if (half % 2 == 1) begin
        recon_rise_time = $realtime;
        clk_recon = 1'b1;
      end else begin
        clk_recon = 1'b0;
        if (recon_period_next > 0.0 && recon_period_next != recon_period_ns) begin
          start           = $realtime;
          half            = 0;
          recon_period_ns = recon_period_next;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    core_free_edges  = rst_core_n ? core_free_edges + 1 : 0;
  end

  always @(posedge clk_recon) begin
    recon_reset_edges = rst_recon_n ? 0 : recon_reset_edges + 1;
    recon_free_edges  = rst_recon_n ? recon_free_edges + 1 : 0;
  end

  // ---------------------------------------------------------------------------
  // Registered outputs
  // ---------------------------------------------------------------------------

  // Every port is registered at the pin, so an output may only move at a
  // rising edge of its own clock. A change at any other time means that it
  // follows an input, for example a ready that depends on valid.
  always @(se_desc_ready or se_bits_ready or se_state_valid or se_state_data)
    if (core_settled && $realtime != core_rise_time && $realtime != core_reset_time)
      fail("a se_* output changed away from a rising edge of clk_core");

  always @(iq_coef_valid or iq_coef_data or iq_coef_info)
    if (recon_settled && $realtime != recon_rise_time && $realtime != recon_reset_time)
      fail("an iq_* output changed away from a rising edge of clk_recon");

  // ---------------------------------------------------------------------------
  // Core side: packets, bitstream and state words
  // ---------------------------------------------------------------------------

  task automatic arm_drivers(int phase);
    drive_phase = phase;
    for (int n = 0; n < ENGINES; n++) begin
      int s;
      s = slot_of(phase, n);
      next_offer[n]          = 0;
      accepted[n]            = 0;
      presented[n]           = 0;
      taken[n]               = 0;
      accept_edge[n]         = 0;
      word_ptr[n]            = stream_word(s, 0);
      stream_start[n]        = word_ptr[n];
      words_since_discard[n] = 0;
      restart_stream[n]      = 1'b0;
      bits_frozen[n]         = 1'b0;
      state_holdoff[n]       = 0;
      desc_gap[n]            = 0;
      bits_gap[n]            = 0;
      late_wait[n]           = 1'b0;
      late_delay[n]          = 0;
      state_pending[n]       = 1'b0;
      reopen_seen[n]         = 1'b0;
      blocks_taken[n]        = 0;
      offer_wait[n]          = 0;
      first_block_edge[s]    = -1;
      last_taken_edge[s]     = -1;
      se_desc_valid[n]       = 1'b0;
      se_bits_valid[n]       = 1'b0;
    end
  endtask

  // Configuration packets leave the bitstream buffer as it is, so the words
  // offered with them must already be those of the next transform block. After
  // a block that ended in an error the next block can start a new stream away
  // from the configuration packet's own first word.
  function automatic int stream_word(int s, int index);
    if (index >= packets[s].size())
      return words[s].size();
    for (int j = index; j < packets[s].size(); j++)
      if (is_block(packets[s][j].data))
        return packets[s][j].first_word;
    return packets[s][index].first_word;
  endfunction

  function automatic bit waits_met(int s, int index);
    for (int i = 0; i < waits[s].size(); i++)
      if (waits[s][i].packet == index && taken[waits[s][i].engine] <= waits[s][i].number)
        return 1'b0;
    return 1'b1;
  endfunction

  // Words past the level buffers (FIFO and output registers) number at most
  // DRAIN_SLACK_WORDS, so a block whose undelivered words, counted with those
  // of every older block, exceed that still holds its level buffer.
  task automatic check_buffers_free(int n, int s, int index);
    int first;
    int undelivered;
    int held;
    first = index - 8 < 0 ? 0 : index - 8;
    undelivered = 0;
    held = 0;
    for (int j = first; j < index; j++)
      if (words_left[s][j] > 0) begin
        undelivered += words_left[s][j];
        if (undelivered > DRAIN_SLACK_WORDS)
          held++;
      end
    if (held >= 2)
      fail($sformatf("engine %0d accepted packet %0d while both level buffers held undrained blocks (%0d words undelivered)",
                     n, index, undelivered));
  endtask

  // A block whose words have all been taken has left its level buffer, so
  // with at most one older block still draining a buffer is free.
  function automatic bit buffer_expected_free(int n, int s);
    int draining;
    draining = 0;
    for (int j = 0; j < accepted[n] && j < words_left[s].size(); j++)
      if (words_left[s][j] > 0)
        draining++;
    return draining <= 1;
  endfunction

  task automatic accept_packet(int n, int s);
    packet_t packet;
    int      index;
    index = accepted[n];
    if (index >= packets[s].size()) begin
      fail($sformatf("engine %0d accepted a packet that was not offered", n));
      return;
    end
    packet = packets[s][index];
    if (taken[n] != index)
      fail($sformatf("engine %0d accepted packet %0d before the state word of packet %0d was taken",
                     n, index, index - 1));
    if (words_since_discard[n] == 0)
      fail($sformatf("engine %0d accepted packet %0d with no bitstream word buffered", n, index));
    if (check_buffers)
      check_buffers_free(n, s, index);
    if (is_block(packet.data) && stream_start[n] != packet.first_word)
      fail($sformatf("case file: phase %0d engine %0d packet %0d starts at word %0d, but the bitstream restarted at word %0d",
                     drive_phase, n, index, packet.first_word, stream_start[n]));
    if (is_block(packet.data) && first_block_edge[s] < 0)
      first_block_edge[s] = core_edge;
    if (check_drain && is_block(packet.data) && coef_phase == drive_phase &&
        (coef_index[n] >= coefs[s].size() || coefs[s][coef_index[n]].packet >= index))
      drain_start[$sformatf("%0d/%0d", s, index)] = -1;
    accept_edge[n] = core_edge;
    accepted[n]++;
    if (trace)
      $display("TRACE %s engine %0d accepted packet %0d %h", now_text(), n, index, packet.data);
  endtask

  task automatic present_state(int n, int s, logic [31:0] word);
    packet_t packet;
    int      index;
    int      unread;
    int      consumed;
    int      latency;
    index = presented[n];
    state_pending[n] = 1'b1;
    state_held[n]    = word;
    if (index >= accepted[n]) begin
      fail($sformatf("engine %0d presented state word %h with no packet outstanding", n, word));
      return;
    end
    packet = packets[s][index];
    latency = int'(core_edge - 1 - accept_edge[n]);
    if (trace)
      $display("TRACE %s engine %0d state %h for packet %0d after %0d cycles (model %0d)",
               now_text(), n, word, index, latency, packet.cycles);

    if (is_block(packet.data) && !packet.state[26] && !packet.state[31]) begin
      if ((word & ~UNREAD_MASK) !== (packet.state & ~UNREAD_MASK))
        fail($sformatf("engine %0d phase %0d packet %0d (%h): state word %h, expected %h (%s differ)",
                       n, drive_phase, index, packet.data, word, packet.state,
                       state_fields(word ^ packet.state)));
      unread   = word[25:18];
      consumed = 64 * words_since_discard[n] - int'(packet.data[30:25]) - unread;
      if (word[26] === 1'b0 && consumed != packet.consumed)
        fail($sformatf("engine %0d phase %0d packet %0d: %0d bits consumed (%0d words, offset %0d, unread %0d), expected %0d",
                       n, drive_phase, index, consumed, words_since_discard[n], packet.data[30:25], unread,
                       packet.consumed));
    end else if (word !== packet.state) begin
      fail($sformatf("engine %0d phase %0d packet %0d (%h): state word %h, expected %h",
                     n, drive_phase, index, packet.data, word, packet.state));
    end

    if (is_block(packet.data) && !packet.state[26]) begin
      if (check_latency) begin
        latency_checked++;
        if (latency > packet.cycles + LATENCY_ALLOWANCE)
          fail($sformatf("engine %0d phase %0d packet %0d: state word %0d cycles after acceptance, bound %0d + %0d",
                         n, drive_phase, index, latency, packet.cycles, LATENCY_ALLOWANCE));
        if (packet.cycles + LATENCY_ALLOWANCE - latency < worst_margin)
          worst_margin = packet.cycles + LATENCY_ALLOWANCE - latency;
      end
    end

    // The engines are identical, so a block repeated on another engine by a
    // rotation must take exactly as many cycles there
    if (is_block(packet.data) && check_latency) begin
      string key;
      key = $sformatf("%0d/%0d/%0d", file_phase[drive_phase],
                      (n - file_rotation[drive_phase] + ENGINES) % ENGINES, index);
      if (!block_latency.exists(key)) begin
        block_latency[key] = latency;
      end else begin
        latency_compared++;
        if (block_latency[key] != latency)
          fail($sformatf("engine %0d phase %0d packet %0d (%h): state word %0d cycles after acceptance, %0d on the engine that ran it first",
                         n, drive_phase, index, packet.data, latency, block_latency[key]));
      end
    end

    if (drain_start.exists($sformatf("%0d/%0d", s, index)))
      drain_start[$sformatf("%0d/%0d", s, index)] = recon_edge;

    if (is_block(packet.data) && !packet.state[26]) begin
      block_bins[s]       += packet.regular + packet.bypass;
      block_regular[s]    += packet.regular;
      block_bypass_cyc[s] += (packet.bypass + 1) / 2;
      block_count[s]      += 1;
    end

    presented[n]++;
    if (word[31] === 1'b0) begin
      words_since_discard[n] = 0;
      bits_frozen[n]         = 1'b1;
    end
  endtask

  task automatic core_sample();
    bit closed;
    core_edge++;
    closed = core_reset_edges >= CLOSE_EDGES;
    if (closed && phase_armed) begin
      phase_armed = 1'b0;
      arm_drivers(armed_phase);
    end
    if (closed)
      core_settled = 1'b1;

    for (int n = 0; n < ENGINES; n++) begin
      logic        desc_valid;
      logic        desc_ready;
      logic        bits_valid;
      logic        bits_ready;
      logic        state_valid;
      logic        state_ready;
      logic [31:0] state_word;
      int          s;
      s           = slot_of(drive_phase, n);
      desc_valid  = se_desc_valid[n];
      desc_ready  = se_desc_ready[n];
      bits_valid  = se_bits_valid[n];
      bits_ready  = se_bits_ready[n];
      state_valid = se_state_valid[n];
      state_ready = se_state_ready[n];
      state_word  = se_state_data[32*n +: 32];
      desc_xfer[n] = 1'b0;
      bits_xfer[n] = 1'b0;

      if (closed) begin
        if (desc_ready !== 1'b0 || bits_ready !== 1'b0 || state_valid !== 1'b0)
          fail($sformatf("engine %0d: se_* ready or valid not 0 while rst_core_n holds the core in reset", n));
        state_seen[n] = 1'b0;
        offer_wait[n] = 0;
        continue;
      end
      if (!core_settled)
        continue;

      if ($isunknown({desc_ready, bits_ready, state_valid}))
        fail($sformatf("engine %0d: unknown value on se_desc_ready, se_bits_ready or se_state_valid", n));
      if (state_valid === 1'b1 && $isunknown(state_word))
        fail($sformatf("engine %0d: unknown bits in a presented state word", n));

      // Ports reopen after reset
      if (!reopen_seen[n] && rst_core_n && core_free_edges > REOPEN_EDGES) begin
        reopen_seen[n] = 1'b1;
        if (bits_ready !== 1'b1 && words_since_discard[n] == 0 && accepted[n] == 0)
          fail($sformatf("engine %0d: se_bits_ready still 0 %0d cycles after rst_core_n was released", n, REOPEN_EDGES));
      end
      if (bits_ready === 1'b1)
        reopen_seen[n] = 1'b1;

      // Packet link
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        desc_xfer[n]  = 1'b1;
        progress_edge = core_edge;
        accept_packet(n, s);
      end

      // State data holds from one state word to the next
      if (state_valid === 1'b1 || !rst_core_n) begin
        state_seen[n] = state_valid === 1'b1 || state_seen[n];
        state_last[n] = state_word;
      end else if (state_seen[n] && state_word !== state_last[n]) begin
        fail($sformatf("engine %0d: se_state_data changed from %h to %h while se_state_valid was 0",
                       n, state_last[n], state_word));
        state_last[n] = state_word;
      end

      // State link
      if (state_valid === 1'b1) begin
        if (!state_pending[n])
          present_state(n, s, state_word);
        else if (state_word !== state_held[n])
          fail($sformatf("engine %0d: state word changed from %h to %h before it was taken",
                         n, state_held[n], state_word));
      end else if (state_pending[n]) begin
        if (rst_core_n && core_free_edges > REOPEN_EDGES)
          fail($sformatf("engine %0d: se_state_valid fell before the state word was taken", n));
        state_pending[n] = 1'b0;
      end
      if (state_valid === 1'b1 && state_word[31] === 1'b0 && bits_ready === 1'b1)
        fail($sformatf("engine %0d: se_bits_ready is 1 while a block's state word waits", n));
      if (bits_frozen[n] && bits_valid === 1'b1 && bits_ready === 1'b1)
        fail($sformatf("engine %0d: bitstream word %0d taken after the edge that loaded a block's state word",
                       n, word_ptr[n]));

      // Bitstream link
      if (bits_valid === 1'b1 && bits_ready === 1'b1) begin
        bits_xfer[n] = 1'b1;
        progress_edge = core_edge;
        words_since_discard[n]++;
        if (trace)
          $display("TRACE %s engine %0d word %0d", now_text(), n, word_ptr[n]);
        word_ptr[n]++;
      end

      // An idle engine with a free level buffer takes the next packet
      if (desc_valid === 1'b1 && desc_ready !== 1'b1 && buffer_expected_free(n, s) && taken[n] == accepted[n] &&
          state_valid !== 1'b1 && words_since_discard[n] > 0 && rst_core_n && core_free_edges > REOPEN_EDGES)
        offer_wait[n]++;
      else
        offer_wait[n] = 0;
      if (offer_wait[n] == ACCEPT_LIMIT)
        fail($sformatf("engine %0d: packet %0d waited %0d cycles at an idle engine with a level buffer free",
                       n, accepted[n], ACCEPT_LIMIT));

      // The pending bitstream word is replaced at the edge that takes the state word
      if (state_valid === 1'b1 && state_ready === 1'b1) begin
        progress_edge = core_edge;
        state_pending[n] = 1'b0;
        if (bits_frozen[n]) begin
          bits_frozen[n]    = 1'b0;
          restart_stream[n] = 1'b1;
        end
        if (taken[n] < packets[s].size() && is_block(packets[s][taken[n]].data))
          blocks_taken[n]++;
        taken[n]++;
        last_taken_edge[s] = core_edge;
      end
    end

    if (core_edge - progress_edge > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any se_* link for %0d cycles", WATCHDOG_CYCLES));
      for (int n = 0; n < ENGINES; n++)
        $display("  engine %0d phase %0d: offered %0d accepted %0d presented %0d taken %0d of %0d packets, word %0d of %0d, coef %0d of %0d",
                 n, drive_phase, next_offer[n], accepted[n], presented[n], taken[n],
                 packets[slot_of(drive_phase, n)].size(), word_ptr[n], words[slot_of(drive_phase, n)].size(),
                 coef_index[n], coefs[slot_of(coef_phase, n)].size());
      finish_fail();
    end
  endtask

  task automatic core_drive();
    for (int n = 0; n < ENGINES; n++) begin
      int      s;
      packet_t packet;
      s = slot_of(drive_phase, n);

      // Packets
      if (desc_xfer[n]) begin
        se_desc_valid[n] = 1'b0;
        next_offer[n]++;
        desc_gap[n] = (stalls && random_below(2) == 0) ? 1 + random_below(6) : 0;
      end
      if (!se_desc_valid[n] && next_offer[n] < packets[s].size() && waits_met(s, next_offer[n])) begin
        if (desc_gap[n] > 0) begin
          desc_gap[n]--;
        end else begin
          se_desc_valid[n]         = 1'b1;
          se_desc_data[64*n +: 64] = packets[s][next_offer[n]].data;
        end
      end

      // Bitstream restart after a block
      if (restart_stream[n]) begin
        restart_stream[n] = 1'b0;
        se_bits_valid[n]  = 1'b0;
        if (accepted[n] < packets[s].size()) begin
          packet          = packets[s][accepted[n]];
          word_ptr[n]     = stream_word(s, accepted[n]);
          stream_start[n] = word_ptr[n];
          if (late_bits && is_block(packet.data)) begin
            late_blocks++;
            if (late_blocks % 2 == 1) begin
              late_wait[n]  = 1'b1;
              late_delay[n] = 3 + random_below(12);
            end
          end
        end else begin
          word_ptr[n] = words[s].size();
        end
      end
      if (bits_xfer[n]) begin
        se_bits_valid[n] = 1'b0;
        bits_gap[n] = (stalls && random_below(3) == 0) ? 1 + random_below(bits_gap_max) : 0;
      end
      if (bits_frozen[n])
        bits_gap[n] = 0;
      if (late_wait[n] && !state_pending[n] && taken[n] == accepted[n]) begin
        if (late_delay[n] > 0)
          late_delay[n]--;
        else
          late_wait[n] = 1'b0;
      end
      if (!se_bits_valid[n] && !late_wait[n] && word_ptr[n] < stream_limit[s]) begin
        if (bits_gap[n] > 0) begin
          bits_gap[n]--;
        end else begin
          se_bits_valid[n]         = 1'b1;
          se_bits_data[64*n +: 64] = words[s][word_ptr[n]];
        end
      end

      // State words, with a few long holds while the bitstream word stays offered
      if (!stalls) begin
        se_state_ready[n] = 1'b1;
      end else if (state_holdoff[n] > 0) begin
        state_holdoff[n]--;
        se_state_ready[n] = 1'b0;
      end else if (random_below(12) == 0) begin
        state_holdoff[n]  = 2 + random_below(10);
        se_state_ready[n] = 1'b0;
      end else begin
        se_state_ready[n] = random_below(4) != 0;
      end
    end
  endtask

  initial begin : core_side
    wait (core_period_ns > 0.0);
    forever begin
      @(negedge clk_core);
      core_sample();
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      core_drive();
    end
  end

  // ---------------------------------------------------------------------------
  // Reconstruction side: coefficient words
  // ---------------------------------------------------------------------------

  task automatic mark_dropped(int s, int from, int to);
    for (int k = from; k < to; k++)
      if (words_left[s][coefs[s][k].packet] > 0)
        words_left[s][coefs[s][k].packet]--;
  endtask

  // After the reset that dropped the block being drained, the drain must go
  // on with the next finished block
  task automatic check_resume(int n, int packet);
    if (expect_resume[n] >= 0 && packet != expect_resume[n])
      fail($sformatf("engine %0d: the drain resumed at packet %0d after rst_recon_n, not at packet %0d, the next finished block",
                     n, packet, expect_resume[n]));
    expect_resume[n] = -1;
  endtask

  task automatic resume_after_reset(int n, int s, logic [63:0] data, logic [9:0] info);
    int index;
    int blocks;
    int found;
    index = coef_index[n];
    if (index < coefs[s].size() && coefs[s][index].info[0] &&
        data === coefs[s][index].data && info === coefs[s][index].info) begin
      check_resume(n, coefs[s][index].packet);
      return;
    end
    if (info[0] !== 1'b1) begin
      fail($sformatf("engine %0d: first word after rst_recon_n is not a block's first word (%h %h)", n, data, info));
      return;
    end
    blocks = 1;
    found  = -1;
    for (int k = index + 1; k < coefs[s].size() && found < 0 && blocks <= MAX_DROPPED_BLOCKS; k++)
      if (coefs[s][k].packet != coefs[s][k - 1].packet) begin
        if (coefs[s][k].data === data && coefs[s][k].info === info)
          found = k;
        else
          blocks++;
      end
    if (found < 0) begin
      fail($sformatf("engine %0d: word %h %h after rst_recon_n starts none of the next %0d blocks",
                     n, data, info, MAX_DROPPED_BLOCKS));
      return;
    end
    check_resume(n, coefs[s][found].packet);
    dropped_blocks += blocks;
    $display("NOTE %s engine %0d: rst_recon_n dropped %0d block(s), %0d word(s); the drain resumed at block %0d",
             now_text(), n, blocks, found - index, coefs[s][found].packet);
    mark_dropped(s, index, found);
    coef_index[n] = found;
  endtask

  // With both clocks at one period their phase is fixed, so a block that
  // finds its engine's level buffers, FIFO and output register empty must
  // reach iq_coef_valid exactly as many clk_recon edges after its state word
  // on every engine that runs it.
  task automatic compare_drain(int n, int s, int packet);
    string start_key;
    string key;
    int    latency;
    start_key = $sformatf("%0d/%0d", s, packet);
    if (!drain_start.exists(start_key) || drain_start[start_key] < 0)
      return;
    latency = int'(recon_edge - drain_start[start_key]);
    key = $sformatf("%0d/%0d/%0d", file_phase[coef_phase], (n - file_rotation[coef_phase] + ENGINES) % ENGINES,
                    packet);
    if (!drain_latency.exists(key)) begin
      drain_latency[key] = latency;
    end else begin
      drain_compared++;
      if (drain_latency[key] != latency)
        fail($sformatf("engine %0d phase %0d block %0d (%h): first coefficient word %0d clk_recon edges after the state word, %0d on the engine that ran it first",
                       n, coef_phase, packet, packets[s][packet].data, latency, drain_latency[key]));
    end
  endtask

  task automatic receive_coef(int n, logic [63:0] data, logic [9:0] info);
    int    s;
    int    index;
    coef_t expected;
    s = slot_of(coef_phase, n);
    if (resync[n] && rst_recon_n) begin
      resync[n] = 1'b0;
      resume_after_reset(n, s, data, info);
    end else if (expect_resume[n] >= 0 && rst_recon_n) begin
      fail($sformatf("engine %0d: no drop was seen after rst_recon_n", n));
      expect_resume[n] = -1;
    end
    if (core_cut_check[n]) begin
      core_cut_check[n] = 1'b0;
      if (info[0] !== 1'b1)
        fail($sformatf("engine %0d: the first coefficient word after rst_core_n (%h %h) is not a block's first word",
                       n, data, info));
    end
    index = coef_index[n];
    if (index >= coefs[s].size()) begin
      fail($sformatf("engine %0d: unexpected coefficient word %h %h after the last expected one of phase %0d",
                     n, data, info, coef_phase));
      return;
    end
    expected = coefs[s][index];
    if (trace)
      $display("TRACE %s engine %0d coef %h %h", now_text(), n, data, info);
    if (data !== expected.data || info !== expected.info)
      fail($sformatf("engine %0d phase %0d block %0d (packet %h) word %0d: coefficient %h info %h, expected %h info %h",
                     n, coef_phase, expected.packet, packets[s][expected.packet].data, index,
                     data, info, expected.data, expected.info));
    coef_index[n]++;
    if (words_left[s][expected.packet] > 0)
      words_left[s][expected.packet]--;
    if (expected.info[0])
      compare_drain(n, s, expected.packet);

    // Mid-block point for the reconstruction reset. Eight words left are more
    // than can pass before the port closes, so the block is really cut.
    if (cut_recon && !recon_cut_done && n == 0 && coef_phase == 0 && !expected.info[1] &&
        !expected.info[0] && words_left[s][expected.packet] >= 8 && index >= coefs[s].size() / 4 &&
        coefs[s][$].packet > expected.packet + 2)
      recon_cut_trigger = 1'b1;

    // Full-buffer point: the first word of a long block in phase 1 on the
    // engine that carries case engine 0, with at least two blocks after it
    if (cut_recon && full_cut_engine < 0 && file_phase[coef_phase] == 1 && n == file_rotation[coef_phase] &&
        expected.info[0] && words_left[s][expected.packet] >= 40 && coefs[s][$].packet > expected.packet + 1) begin
      full_cut_engine = n;
      full_cut_block  = expected.packet;
      full_cut_next   = -1;
      for (int k = index; k < coefs[s].size() && full_cut_next < 0; k++)
        if (coefs[s][k].packet != expected.packet)
          full_cut_next = coefs[s][k].packet;
      full_cut_hold = 1'b1;
    end
  endtask

  task automatic recon_sample();
    bit closed;
    bit guarded;
    recon_edge++;
    closed  = recon_reset_edges >= CLOSE_EDGES;
    guarded = !rst_recon_n || recon_free_edges <= REOPEN_EDGES || !rst_core_n || core_free_edges <= 4 * REOPEN_EDGES;
    if (closed)
      recon_settled = 1'b1;
    for (int n = 0; n < ENGINES; n++) begin
      logic        valid;
      logic        ready;
      logic [63:0] data;
      logic [9:0]  info;
      valid = iq_coef_valid[n];
      ready = iq_coef_ready[n];
      data  = iq_coef_data[64*n +: 64];
      info  = iq_coef_info[10*n +: 10];
      if (closed) begin
        if (valid !== 1'b0)
          fail($sformatf("engine %0d: iq_coef_valid not 0 while rst_recon_n holds the reconstruction side in reset", n));
        coef_pending[n] = 1'b0;
        coef_seen[n]    = 1'b0;
        continue;
      end
      if (!recon_settled)
        continue;
      if ($isunknown(valid))
        fail($sformatf("engine %0d: unknown value on iq_coef_valid", n));
      if (valid === 1'b1 && $isunknown({data, info}))
        fail($sformatf("engine %0d: unknown bits in a presented coefficient word", n));
      // Coefficient data holds from one word to the next
      if (valid === 1'b1 || guarded) begin
        coef_seen[n] = valid === 1'b1 || coef_seen[n];
        coef_last[n] = {data, info};
      end else if (coef_seen[n] && {data, info} !== coef_last[n]) begin
        fail($sformatf("engine %0d: iq_coef_data or iq_coef_info changed while iq_coef_valid was 0", n));
        coef_last[n] = {data, info};
      end

      if (valid === 1'b1) begin
        last_coef_edge = recon_edge;
        if (!coef_pending[n]) begin
          coef_pending[n] = 1'b1;
          coef_held[n]    = {data, info};
        end else if ({data, info} !== coef_held[n] && !guarded) begin
          fail($sformatf("engine %0d: coefficient word changed before it was taken", n));
        end
      end else if (coef_pending[n]) begin
        if (!guarded)
          fail($sformatf("engine %0d: iq_coef_valid fell before the word was taken", n));
        coef_pending[n] = 1'b0;
      end
      if (valid === 1'b1 && ready === 1'b1) begin
        coef_pending[n] = 1'b0;
        receive_coef(n, data, info);
      end
    end
  endtask

  task automatic recon_drive();
    for (int n = 0; n < ENGINES; n++) begin
      if (cut_hold || (full_cut_hold && n == full_cut_engine)) begin
        iq_coef_ready[n] = 1'b0;
      end else if (!stalls) begin
        iq_coef_ready[n] = 1'b1;
      end else if (ready_holdoff[n] > 0) begin
        ready_holdoff[n]--;
        iq_coef_ready[n] = 1'b0;
      end else if (recon_random_below(400) == 0) begin
        ready_holdoff[n] = 100 + recon_random_below(200);
        iq_coef_ready[n] = 1'b0;
      end else begin
        iq_coef_ready[n] = recon_random_below(10) < 7;
      end
    end
  endtask

  initial begin : recon_side
    wait (recon_period_ns > 0.0);
    forever begin
      @(negedge clk_recon);
      recon_sample();
      @(posedge clk_recon);
      #(DRIVE_DELAY_NS);
      recon_drive();
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic pulse_core_reset(int next_phase);
    rst_core_n      = 1'b0;
    core_reset_time = $realtime;
    armed_phase     = next_phase;
    phase_armed     = 1'b1;
    #(RESET_RECON_CYCLES * recon_period_ns);
    if (phase_armed)
      fail("the core reset ended before the ports closed");
    rst_core_n      = 1'b1;
    core_reset_time = $realtime;
    coef_phase      = next_phase;
    for (int n = 0; n < ENGINES; n++) begin
      coef_index[n]     = 0;
      coef_pending[n]   = 1'b0;
      resync[n]         = 1'b0;
      core_cut_check[n] = 1'b1;
    end
  endtask

  task automatic pulse_recon_reset(int cycles);
    rst_recon_n      = 1'b0;
    recon_reset_time = $realtime;
    for (int n = 0; n < ENGINES; n++)
      resync[n] = 1'b1;
    #(cycles * recon_period_ns);
    rst_recon_n      = 1'b1;
    recon_reset_time = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Phase completion
  // ---------------------------------------------------------------------------

  function automatic bit states_done(int phase);
    for (int n = 0; n < ENGINES; n++)
      if (taken[n] < packets[slot_of(phase, n)].size())
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit coefs_done(int phase);
    for (int n = 0; n < ENGINES; n++)
      if (coef_index[n] < coefs[slot_of(phase, n)].size())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic settle_missing(int phase);
    for (int n = 0; n < ENGINES; n++) begin
      int s;
      int index;
      int blocks;
      s     = slot_of(phase, n);
      index = coef_index[n];
      if (index >= coefs[s].size())
        continue;
      blocks = 1;
      for (int k = index + 1; k < coefs[s].size(); k++)
        if (coefs[s][k].packet != coefs[s][k - 1].packet)
          blocks++;
      if (resync[n] && blocks <= MAX_DROPPED_BLOCKS) begin
        $display("NOTE %s engine %0d: rst_recon_n dropped the last %0d block(s) of phase %0d", now_text(), n, blocks, phase);
        dropped_blocks += blocks;
        mark_dropped(s, index, coefs[s].size());
        coef_index[n] = coefs[s].size();
        resync[n]     = 1'b0;
      end else begin
        fail($sformatf("engine %0d phase %0d: %0d coefficient word(s) never came; next expected %h %h of block %0d",
                       n, phase, coefs[s].size() - index, coefs[s][index].data, coefs[s][index].info,
                       coefs[s][index].packet));
      end
    end
  endtask

  task automatic wait_phase(int phase);
    while (phase_armed || drive_phase != phase || !states_done(phase))
      @(posedge clk_core);
    while (!coefs_done(phase)) begin
      @(posedge clk_recon);
      if (recon_edge - last_coef_edge > SILENT_RECON_CYCLES) begin
        settle_missing(phase);
        break;
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk_core);
    phase_counted[phase] = 1'b1;
    $display("phase %0d done at %s", phase, now_text());
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic report_settings();
    $display("run %s: cases %s, rotation %0d of %0d, seed %0d, clk_core %0.4f ns, clk_recon %0.4f ns, %0d engines",
             test_name, case_file, rotate, rotations, seed, core_period_ns, recon_period_ns, ENGINES);
  endtask

  task automatic report_results();
    real    rate_sum;
    int     rate_count;
    longint regular_all;
    longint usable_all;
    longint block_bins_all;
    longint block_cycles;
    rate_sum       = 0.0;
    rate_count     = 0;
    regular_all    = 0;
    usable_all     = 0;
    block_bins_all = 0;
    block_cycles   = 0;
    for (int n = 0; n < ENGINES; n++) begin
      longint bin_total;
      longint cycles;
      longint regular;
      bin_total = 0;
      cycles    = 0;
      regular   = 0;
      for (int p = 0; p < phases; p++) begin
        int s;
        s = slot_of(p, n);
        if (!phase_counted[p] || first_block_edge[s] < 0)
          continue;
        bin_total    += block_bins[s];
        regular      += block_regular[s];
        cycles       += last_taken_edge[s] - first_block_edge[s];
        usable_all   += (last_taken_edge[s] - first_block_edge[s]) - block_bypass_cyc[s]
                        - LATENCY_ALLOWANCE * block_count[s];
      end
      regular_all += regular;
      if (cycles > 0) begin
        rate_sum += real'(bin_total) / real'(cycles) * CORE_MHZ;
        rate_count++;
        $display("engine %0d: %0d bins (%0d regular) in %0d cycles, %0.1f Mbin/s", n, bin_total, regular, cycles,
                 real'(bin_total) / real'(cycles) * CORE_MHZ);
      end
    end

    // Whole block: every engine's bins over each phase's span, from the first
    // block accepted on any engine to the last state word taken on any engine
    for (int p = 0; p < phases; p++) begin
      longint first;
      longint last;
      first = -1;
      last  = -1;
      for (int n = 0; n < ENGINES; n++) begin
        int s;
        s = slot_of(p, n);
        if (!phase_counted[p] || first_block_edge[s] < 0)
          continue;
        block_bins_all += block_bins[s];
        if (first < 0 || first_block_edge[s] < first)
          first = first_block_edge[s];
        if (last_taken_edge[s] > last)
          last = last_taken_edge[s];
      end
      if (first >= 0)
        block_cycles += last - first;
    end
    if (block_cycles > 0)
      $display("block: %0d bins on %0d engines in %0d cycles, %0.1f Mbin/s", block_bins_all, ENGINES, block_cycles,
               real'(block_bins_all) / real'(block_cycles) * CORE_MHZ);

    if (check_latency)
      $display("latency: %0d blocks checked, smallest margin %0d cycles, %0d compared across engines",
               latency_checked, worst_margin, latency_compared);
    if (check_drain) begin
      $display("drain: %0d blocks compared across engines", drain_compared);
      if (drain_compared == 0)
        fail("no block's drain was compared across engines");
    end
    if (dropped_blocks > 0)
      $display("rst_recon_n dropped %0d block(s) in all", dropped_blocks);
    if (report_figures) begin
      if (rate_count == 0 || usable_all <= 0) begin
        fail("no transform block was decoded, so the figures cannot be computed");
      end else begin
        $display("FIGURE engine_mbin_per_s %0.1f", rate_sum / rate_count);
        if (BLOCK_FIGURE)
          $display("FIGURE block_mbin_per_s %0.1f", real'(block_bins_all) / real'(block_cycles) * CORE_MHZ);
        $display("FIGURE regular_bin_efficiency_pct %0.1f", 100.0 * real'(regular_all) / real'(usable_all));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  task automatic choose_test();
    string file_name;
    int    start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.1765;
    if (!$value$plusargs("recon_period_ns=%f", recon_period_ns))
      recon_period_ns = RECON_PERIOD_NS;
    // A rotation moves the traffic of case engine n to engine n + rotate, so
    // that every engine instance meets every kind of traffic over the runs.
    if (!$value$plusargs("rotate=%d", rotate) || rotate < 0)
      rotate = 0;

    // Further rotations repeat the case files as later phases, each behind a
    // core reset, so that one run puts every case engine's traffic on every
    // engine
    if (!$value$plusargs("rotations=%d", rotations) || rotations < 1)
      rotations = 1;

    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = CASE_DIR;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 8;

    // Long bitstream gaps empty the decoding window in mid-block, so a
    // regular bin must wait for its bits
    if (!$value$plusargs("bits_gap_max=%d", bits_gap_max) || bits_gap_max < 1)
      bits_gap_max = 4;

    case (test_name)
      "workload":    begin file_name = "workload.txt"; report_figures = 1'b1; end
      "stalls":      begin file_name = "mixed.txt";    stalls = 1'b1; check_latency = 1'b0; check_buffers = 1'b1; end
      "late_bits":   begin file_name = "mixed.txt";    late_bits = 1'b1; end
      "blocks":      file_name = "blocks.txt";
      "config":      file_name = "config.txt";
      "errors":      file_name = "errors.txt";
      "reset_core":  begin file_name = "reset.txt";    cut_core = 1'b1; end
      "reset_recon": begin file_name = "reset.txt";    cut_recon = 1'b1; end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_fail();
      end
    endcase
    choose_stream_and_clock();
    check_drain = !stalls && !cut_core && !cut_recon && rotations > 1 && recon_periods.size() == 0 &&
                  recon_period_ns == core_period_ns;
    // Several case files, separated by commas, are loaded in turn as the
    // phases of each rotation
    if ($value$plusargs("file=%s", case_file))
      file_name = case_file;
    case_file = {case_dir, "/", file_name};
    case_files.delete();
    start = 0;
    for (int i = 0; i <= file_name.len(); i++)
      if (i == file_name.len() || file_name.getc(i) == ",") begin
        case_files.push_back({case_dir, "/", file_name.substr(start, i - 1)});
        start = i + 1;
      end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    recon_random_state = xorshift(~random_state);
    if (random_state == 0)
      random_state = 64'h1;
    if (recon_random_state == 0)
      recon_random_state = 64'h1;
  endtask

  function automatic longint time_limit_ns();
    longint budget;
    budget = 200000;
    for (int s = 0; s < phases * ENGINES; s++) begin
      budget += 4 * words[s].size() + 8 * coefs[s].size();
      for (int i = 0; i < packets[s].size(); i++)
        budget += 400 + 4 * packets[s][i].cycles;
    end
    return longint'(real'(budget) * core_period_ns);
  endfunction

  // The cut comes once half of the phase's blocks have returned, while some
  // engine has a block with more than CUT_HOLD_CYCLES of decoding left. The
  // inverse quantizer stops taking words for those cycles first, so that
  // words wait in the FIFOs, which the reset must empty.
  task automatic cut_core_phase(int phase);
    int  total;
    int  done;
    bit  decoding;
    total = 0;
    for (int n = 0; n < ENGINES; n++)
      for (int i = 0; i < packets[slot_of(phase, n)].size(); i++)
        total += is_block(packets[slot_of(phase, n)][i].data);
    do begin
      @(posedge clk_core);
      done     = 0;
      decoding = 1'b0;
      for (int n = 0; n < ENGINES; n++) begin
        packet_t packet;
        done += blocks_taken[n];
        if (accepted[n] > presented[n]) begin
          packet = packets[slot_of(phase, n)][presented[n]];
          if (is_block(packet.data) && !packet.state[26] &&
              accept_edge[n] + packet.cycles - core_edge > CUT_HOLD_CYCLES + LATENCY_ALLOWANCE)
            decoding = 1'b1;
        end
      end
    end while (phase_armed || drive_phase != phase || done < total / 2 || !decoding);
    cut_hold = 1'b1;
    repeat (CUT_HOLD_CYCLES) @(posedge clk_core);
    #(0.37);
    $display("rst_core_n asserted in phase %0d at %s, in mid-block, after %0d of %0d blocks, iq_coef_valid %b",
             phase, now_text(), done, total, iq_coef_valid);
    pulse_core_reset(phase + 1);
    cut_hold = 1'b0;
  endtask

  initial begin : sequence_run
    initialize_state();
    rst_core_n       = 1'b0;
    rst_recon_n      = 1'b0;
    choose_test();
    // Latencies and drains are compared by a phase's place within its
    // rotation, so the phases of one rotation are numbered on across its files
    for (int r = 0; r < rotations; r++) begin
      int rotation_base;
      rotation_base = phases;
      foreach (case_files[f])
        load_cases(case_files[f], phases, phases - rotation_base, (rotate + r) % ENGINES);
    end
    limit_streams();
    if (cut_core && phases < 2) begin
      fail("reset_core needs a case file with a second phase");
      finish_fail();
    end
    fork
      begin
        #(time_limit_ns());
        fail("time limit of the run reached");
        finish_fail();
      end
    join_none

    // Power-on reset of both domains
    armed_phase = 0;
    phase_armed = 1'b1;
    coef_phase  = 0;
    #(START_RECON_CYCLES * recon_period_ns);
    rst_recon_n      = 1'b1;
    recon_reset_time = $realtime;
    #(0.61);
    rst_core_n      = 1'b1;
    core_reset_time = $realtime;

    if (cut_recon)
      fork
        begin
          wait (recon_cut_trigger);
          #(0.29);
          $display("rst_recon_n asserted in mid-block at %s", now_text());
          recon_cut_done = 1'b1;
          pulse_recon_reset(RESET_RECON_CYCLES);
        end
        // The engine stalls with both level buffers full. The long pulse gives
        // it time to decode the short block after them into the buffer that
        // the reset frees, so that two finished blocks wait for the drain.
        forever begin
          int n;
          wait (full_cut_hold);
          n = full_cut_engine;
          while (taken[n] <= full_cut_next)
            @(posedge clk_core);
          repeat (FULL_CUT_WAIT_CYCLES) @(posedge clk_core);
          #(0.29);
          $display("rst_recon_n asserted at %s with both level buffers of engine %0d full (packets %0d and %0d)",
                   now_text(), n, full_cut_block, full_cut_next);
          expect_resume[n] = full_cut_next;
          pulse_recon_reset(FULL_CUT_RECON_CYCLES);
          full_cut_hold = 1'b0;
          full_cut_count++;
          wait (file_phase[coef_phase] != 1);
          full_cut_engine = -1;
        end
      join_none

    for (int phase = 0; phase < phases; phase++) begin
      if (phase > 0) begin
        switch_recon_period(phase);
        #(DRIVE_DELAY_NS);
        pulse_core_reset(phase);
      end
      if (cut_core && file_phase[phase] == 0) begin
        cut_core_phase(phase);
        phase++;
      end
      wait_phase(phase);
    end
    if (cut_recon && !recon_cut_done)
      fail("no mid-block point was found for the reconstruction reset");
    if (cut_recon && full_cut_count < rotations)
      fail($sformatf("the reconstruction reset with full level buffers ran %0d times, not %0d", full_cut_count, rotations));

    report_reset_edges();
    report_settings();
    report_results();
    // The simulator may finish the time step after $finish, so the verdict
    // lines exclude each other.
    if (errors > 0) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// cabac_snapshot.sv : wavefront snapshot stores and their sequencer
// -----------------------------------------------------------------------------

module cabac_snapshot #(
  parameter int ENGINES      = 3,
  parameter int RETURN_DELAY = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Requests from the links
  input  logic [ENGINES-1:0]       save_request,
  input  logic [ENGINES-1:0]       restore_request,
  input  logic [ENGINES-1:0][7:0]  row,
  input  logic [ENGINES-1:0]       init_done,
  output logic [ENGINES-1:0]       snap_done,

  // Context read, data back RETURN_DELAY cycles after the enable
  output logic [ENGINES-1:0]       read_enable,
  output logic                     read_sel,
  output logic [5:0]               read_addr,
  input  logic [63:0]              read_data,

  // Context write, whole words
  output logic [ENGINES-1:0]       write_enable,
  output logic                     write_sel,
  output logic [5:0]               write_addr,
  output logic [63:0]              write_data
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    SAVE,
    SAVE_DRAIN,
    RESTORE,
    FINISH
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic active;
  logic gclk;

  assign active = rst | (state != IDLE) | (|save_request) | (|restore_request) | (|init_done);

  cabac_clock_gate gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Row starts
  // ---------------------------------------------------------------------------

  // started_flags[i] tells whether row highest - i has started. Rows 16 to
  // 127 below the highest row started count as started, rows above it not.
  logic        any_started;
  logic [7:0]  highest;
  logic [15:0] started_flags;

  function automatic logic row_started(logic [7:0] number, logic known, logic [7:0] top, logic [15:0] flags);
    logic [7:0] distance;
    distance = top - number;
    return known & ~distance[7] & ((distance[6:4] != 3'd0) | flags[distance[3:0]]);
  endfunction

  typedef struct packed {
    logic        known;
    logic [7:0]  top;
    logic [15:0] flags;
  } record_t;

  function automatic record_t record_start(record_t record, logic [7:0] number);
    record_t    next;
    logic [7:0] distance;
    logic [7:0] rise;
    next     = record;
    distance = record.top - number;
    rise     = number - record.top;
    if (!record.known) begin
      next.known = 1'b1;
      next.top   = number;
      next.flags = 16'd1;
    end
    else if (distance[7]) begin
      next.top   = number;
      next.flags = (rise[7:4] != 4'd0) ? 16'd1 : ((record.flags << rise[3:0]) | 16'd1);
    end
    else if (distance[6:4] == 3'd0) begin
      next.flags[distance[3:0]] = 1'b1;
    end
    return next;
  endfunction

  logic       restore_finish;
  logic [7:0] row_held;
  logic [7:0] init_row;

  always_comb begin
    init_row = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (init_done[engine]) begin
        init_row = init_row | row[engine];
      end
    end
  end

  // An initialization and the end of a restore can start two rows in one cycle
  record_t record_now;
  record_t record_init;
  record_t record_next;

  assign record_now  = '{known: any_started, top: highest, flags: started_flags};
  assign record_init = (|init_done) ? record_start(record_now, init_row) : record_now;
  assign record_next = restore_finish ? record_start(record_init, row_held) : record_init;

  always_ff @(posedge gclk) begin
    if (rst) begin
      any_started <= 1'b0;
    end
    else begin
      any_started <= record_next.known;
    end
  end

  always_ff @(posedge gclk) begin
    if ((|init_done) || restore_finish) begin
      highest       <= record_next.top;
      started_flags <= record_next.flags;
    end
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  // A store keeps its snapshot until the row after it starts
  logic [1:0][7:0] tag_row;
  logic [1:0]      tag_full;
  logic [1:0]      tag_ended;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      tag_ended[bank] = ((|init_done) && (tag_row[bank] == init_row - 8'd1))
                      | (restore_finish && (tag_row[bank] == row_held - 8'd1));
    end
  end

  // A save may go once a store is empty or holds its own row, or at once
  // when the row below it has started. A restore may go once a store holds
  // the snapshot of the row above.
  logic [ENGINES-1:0] save_ready;
  logic [ENGINES-1:0] restore_ready;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [7:0] above;
      logic [7:0] below;
      logic       own;
      above                 = row[engine] - 8'd1;
      below                 = row[engine] + 8'd1;
      own                   = (tag_full[0] & (tag_row[0] == row[engine])) | (tag_full[1] & (tag_row[1] == row[engine]));
      save_ready[engine]    = ~(&tag_full) | own | row_started(below, any_started, highest, started_flags);
      restore_ready[engine] = (tag_full[0] & (tag_row[0] == above)) | (tag_full[1] & (tag_row[1] == above));
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Round robin over the requests that may go now, so a waiting request
  // never blocks the one that it waits for
  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] last_grant;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] pick;
  logic [ENGINES-1:0] above_last;
  logic [ENGINES-1:0] eligible_above;

  assign eligible       = (save_request & save_ready) | (restore_request & restore_ready);
  assign above_last     = ~((last_grant << 1) - 1'b1);
  assign eligible_above = eligible & above_last;
  assign pick           = (eligible_above != '0) ? (eligible_above & (~eligible_above + 1'b1)) : (eligible & (~eligible + 1'b1));

  logic [7:0] row_selected;

  always_comb begin
    row_selected = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (pick[engine]) begin
        row_selected = row_selected | row[engine];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic       store;
  logic       below_started;
  logic [6:0] issue_index;
  logic [6:0] fill_index;
  logic       returned;
  logic       save_last;

  // A save whose next row has already started writes nothing. It is decided
  // one cycle after the grant, off the arbitration path, and again when the
  // copy ends, since that row can start by initialization meanwhile.
  logic below_starting;

  assign below_started  = row_started(row_held + 8'd1, any_started, highest, started_flags);
  assign below_starting = (|init_done) && (init_row == row_held + 8'd1);
  assign save_last      = returned & (fill_index == 7'd127);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state          <= IDLE;
      grant          <= '0;
      last_grant     <= '0;
      snap_done      <= '0;
      restore_finish <= 1'b0;
      tag_full       <= 2'b00;
      issue_index    <= 7'd0;
    end
    else begin
      snap_done      <= '0;
      restore_finish <= 1'b0;
      tag_full       <= tag_full & ~tag_ended;
      case (state)
        IDLE: begin
          issue_index <= 7'd0;
          if (eligible != '0) begin
            grant      <= pick;
            last_grant <= pick;
            state      <= ((save_request & pick) != '0) ? CHECK : RESTORE;
          end
        end
        CHECK: begin
          if (below_started) begin
            snap_done <= grant;
            state     <= FINISH;
          end
          else begin
            state <= SAVE;
          end
        end
        SAVE: begin
          issue_index <= issue_index + 7'd1;
          if (issue_index == 7'd127) begin
            state <= SAVE_DRAIN;
          end
        end
        SAVE_DRAIN: begin
          if (save_last) begin
            tag_full[store] <= ~(below_started | below_starting);
            snap_done       <= grant;
            state           <= FINISH;
          end
        end
        RESTORE: begin
          issue_index <= issue_index + 7'd1;
          if (issue_index == 7'd127) begin
            tag_full[store] <= 1'b0;
            snap_done       <= grant;
            restore_finish  <= 1'b1;
            state           <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A save replaces a kept snapshot of its own row. Otherwise it takes store
  // row mod 2 if that is empty and the other one if not. A restore reads the
  // store that holds the row above.
  logic [1:0] holds_selected;
  logic       save_store;
  logic       restore_store;

  assign holds_selected[0] = tag_full[0] & (tag_row[0] == row_selected);
  assign holds_selected[1] = tag_full[1] & (tag_row[1] == row_selected);
  assign save_store        = holds_selected[0] ? 1'b0
                           : holds_selected[1] ? 1'b1
                           : (tag_full[row_selected[0]] ? ~row_selected[0] : row_selected[0]);
  assign restore_store     = ~(tag_full[0] & (tag_row[0] == row_selected - 8'd1));

  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      store    <= ((save_request & pick) != '0) ? save_store : restore_store;
      row_held <= row_selected;
    end
  end

  always_ff @(posedge gclk) begin
    if (save_last) begin
      tag_row[store] <= row_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Save: engine contexts into a store
  // ---------------------------------------------------------------------------

  logic                    issuing_save;
  logic [RETURN_DELAY-1:0] in_flight;

  assign issuing_save = (state == SAVE);

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_enable <= '0;
      in_flight   <= '0;
      fill_index  <= 7'd0;
    end
    else begin
      read_enable <= issuing_save ? grant : '0;
      in_flight   <= {in_flight[RETURN_DELAY-2:0], |read_enable};
      if (state == IDLE) begin
        fill_index <= 7'd0;
      end
      else if (returned) begin
        fill_index <= fill_index + 7'd1;
      end
    end
  end

  assign returned = in_flight[RETURN_DELAY-1];

  always_ff @(posedge gclk) begin
    if (issuing_save) begin
      read_sel  <= issue_index[6];
      read_addr <= issue_index[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot stores
  // ---------------------------------------------------------------------------

  logic              issuing_restore;
  logic [1:0][63:0]  store_rdata;

  assign issuing_restore = (state == RESTORE);

  for (genvar bank = 0; bank < 2; bank++) begin : stores
    cabac_snap_ram ram (
      .rclk  (clk),
      .ren   (issuing_restore & (store == 1'(bank))),
      .raddr (issue_index),
      .rdata (store_rdata[bank]),
      .wclk  (clk),
      .wen   (returned & (store == 1'(bank))),
      .waddr (fill_index),
      .wdata (read_data),
      .wmask ({64{1'b1}})
    );
  end

  // ---------------------------------------------------------------------------
  // Restore: a store into the engine contexts
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_enable <= '0;
    end
    else begin
      write_enable <= issuing_restore ? grant : '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (issuing_restore) begin
      write_sel  <= issue_index[6];
      write_addr <= issue_index[5:0];
    end
  end

  assign write_data = store_rdata[store];

endmodule

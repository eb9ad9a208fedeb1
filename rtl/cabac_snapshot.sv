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

  // started_flags[i] tells whether row lowest_open + i has started. Rows up
  // to 128 below lowest_open count as started, and rows 16 to 127 above it
  // as not started.
  logic        any_started;
  logic [7:0]  lowest_open;
  logic [15:0] started_flags;

  function automatic logic row_started(logic [7:0] number, logic known, logic [7:0] lowest, logic [15:0] flags);
    logic [7:0] distance;
    distance = number - lowest;
    return known & (distance[7] | ((distance[6:4] == 3'd0) & flags[distance[3:0]]));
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

  // Both units can finish a row in one cycle. The first start after reset is
  // always an initialization, since a restore needs one on its own link.
  logic [7:0]  base;
  logic [15:0] marked;
  logic [7:0]  init_distance;
  logic [7:0]  restore_distance;
  logic [4:0]  advance;
  logic [15:0] remaining;

  always_comb begin
    base             = any_started ? lowest_open : init_row;
    init_distance    = init_row - base;
    restore_distance = row_held - base;
    marked           = any_started ? started_flags : 16'd0;
    if ((|init_done) && init_distance[7:4] == 4'd0) begin
      marked[init_distance[3:0]] = 1'b1;
    end
    if (restore_finish && restore_distance[7:4] == 4'd0) begin
      marked[restore_distance[3:0]] = 1'b1;
    end

    advance = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!marked[i]) begin
        advance = 5'(i);
      end
    end
    remaining = marked >> advance;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      any_started <= 1'b0;
    end
    else if ((|init_done) || restore_finish) begin
      any_started <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if ((|init_done) || restore_finish) begin
      lowest_open   <= base + 8'(advance);
      started_flags <= remaining;
    end
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] tag_row;
  logic [1:0]      tag_full;

  // A save may go once the row above has started. A restore may go once the
  // other store holds the snapshot of the row above.
  logic [ENGINES-1:0] save_ready;
  logic [ENGINES-1:0] restore_ready;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [7:0] above;
      above                 = row[engine] - 8'd1;
      save_ready[engine]    = row_started(above, any_started, lowest_open, started_flags);
      restore_ready[engine] = tag_full[above[0]] & (tag_row[above[0]] == above);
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
  // one cycle after the grant, off the arbitration path.
  assign below_started = row_started(row_held + 8'd1, any_started, lowest_open, started_flags);
  assign save_last     = returned & (fill_index == 7'd127);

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
            tag_full[store] <= 1'b1;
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

  // A save writes store row mod 2, a restore reads the store of the row above
  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      store    <= ((save_request & pick) != '0) ? row_selected[0] : ~row_selected[0];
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

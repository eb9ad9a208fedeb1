// -----------------------------------------------------------------------------
// cabac_snapshot.sv : wavefront snapshot stores and their sequencer
// -----------------------------------------------------------------------------

module cabac_snapshot #(
  parameter int ENGINES      = 4,
  parameter int RETURN_DELAY = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Requests from the links
  input  logic [ENGINES-1:0]       save_request,
  input  logic [ENGINES-1:0]       restore_request,
  input  logic [ENGINES-1:0][7:0]  row,
  input  logic [ENGINES-1:0]       parity,
  output logic [ENGINES-1:0]       snap_done,

  // Context read, data back RETURN_DELAY cycles after the enable
  output logic [ENGINES-1:0]       read_enable,
  output logic                     read_sel,
  output logic [5:0]               read_addr,
  input  logic [ENGINES-1:0][63:0] read_data,

  // Context write, whole words
  output logic [ENGINES-1:0]       write_enable,
  output logic                     write_sel,
  output logic [5:0]               write_addr,
  output logic [63:0]              write_data
);

  typedef enum logic [2:0] {
    IDLE,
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

  assign active = rst | (state != IDLE) | (|save_request) | (|restore_request);

  cabac_clock_gate gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] tag_row;
  logic [1:0]      tag_parity;
  logic [1:0]      tag_full;

  // A save waits while its store holds an unrestored snapshot of a lower
  // row of the same picture. A restore waits until the other store holds the row above.
  logic [ENGINES-1:0] save_blocked;
  logic [ENGINES-1:0] restore_ready;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic save_store;
      logic restore_store;
      save_store            = row[engine][0];
      restore_store         = ~row[engine][0];
      save_blocked[engine]  = tag_full[save_store]
                            & (tag_parity[save_store] == parity[engine])
                            & (tag_row[save_store] < row[engine]);
      restore_ready[engine] = tag_full[restore_store]
                            & (tag_parity[restore_store] == parity[engine])
                            & ({1'b0, tag_row[restore_store]} + 9'd1 == {1'b0, row[engine]});
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Round robin over the requests that may go now, so a waiting request
  // never blocks the save that it waits for
  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] last_grant;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] pick;
  logic [ENGINES-1:0] above_last;
  logic [ENGINES-1:0] eligible_above;

  assign eligible       = (save_request & ~save_blocked) | (restore_request & restore_ready);
  assign above_last     = ~((last_grant << 1) - 1'b1);
  assign eligible_above = eligible & above_last;
  assign pick           = (eligible_above != '0) ? (eligible_above & (~eligible_above + 1'b1)) : (eligible & (~eligible + 1'b1));

  logic [7:0] row_selected;
  logic       parity_selected;

  always_comb begin
    row_selected    = '0;
    parity_selected = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (pick[engine]) begin
        row_selected    = row_selected | row[engine];
        parity_selected = parity_selected | parity[engine];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic       store;
  logic [7:0] row_held;
  logic       parity_held;
  logic [6:0] issue_index;
  logic [6:0] fill_index;
  logic       returned;
  logic       save_last;

  assign save_last = returned & (fill_index == 7'd127);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state       <= IDLE;
      grant       <= '0;
      last_grant  <= '0;
      snap_done   <= '0;
      tag_full    <= 2'b00;
      issue_index <= 7'd0;
    end
    else begin
      snap_done <= '0;
      case (state)
        IDLE: begin
          issue_index <= 7'd0;
          if (eligible != '0) begin
            grant      <= pick;
            last_grant <= pick;
            state      <= ((save_request & pick) != '0) ? SAVE : RESTORE;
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
            state           <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      store       <= ((save_request & pick) != '0) ? row_selected[0] : ~row_selected[0];
      row_held    <= row_selected;
      parity_held <= parity_selected;
    end
  end

  always_ff @(posedge gclk) begin
    if (save_last) begin
      tag_row[store]    <= row_held;
      tag_parity[store] <= parity_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Save: engine contexts into a store
  // ---------------------------------------------------------------------------

  logic                    issuing_save;
  logic [RETURN_DELAY-1:0] in_flight;
  logic [63:0]             returned_data;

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

  always_comb begin
    returned_data = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant[engine]) begin
        returned_data = returned_data | read_data[engine];
      end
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
      .wdata (returned_data),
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

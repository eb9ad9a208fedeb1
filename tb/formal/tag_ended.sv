// -----------------------------------------------------------------------------
// tag_ended.sv : proof of the restore term of the snapshot tag end
// -----------------------------------------------------------------------------

// Two snapshot sequencers behind their own clock gates, with the same free
// inputs in every step: cabac_snapshot, and a copy whose tag end has
// restore_finish stuck at 0 in its restore term. Both must drive the same
// outputs and the same store ports in every cycle.
module tag_ended_proof #(
  parameter int ENGINES = 4
) (
  input  logic                     step,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [ENGINES-1:0]       save_request,
  input  logic [ENGINES-1:0]       restore_request,
  input  logic [ENGINES-1:0][7:0]  row,
  input  logic [ENGINES-1:0]       init_done,
  input  logic [63:0]              read_data
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic first = 1'b1;

  always @(posedge step) begin
    clk   <= !clk;
    first <= 1'b0;
  end

  // Reset at the first edge. The registers without a reset start free, and
  // equal in both copies, as in one block at power-up.
`ifndef FREE_START
  always @* begin
    if (first) begin
      assume (rst);
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Sequencers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [ENGINES-1:0] snap_done;
    logic [ENGINES-1:0] read_enable;
    logic               read_sel;
    logic [5:0]         read_addr;
    logic [ENGINES-1:0] write_enable;
    logic               write_sel;
    logic [5:0]         write_addr;
    logic [63:0]        write_data;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  cabac_snapshot #(
    .ENGINES (ENGINES)
  ) original (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .save_request    (save_request),
    .restore_request (restore_request),
    .row             (row),
    .init_done       (init_done),
    .snap_done       (original_out.snap_done),
    .read_enable     (original_out.read_enable),
    .read_sel        (original_out.read_sel),
    .read_addr       (original_out.read_addr),
    .read_data       (read_data),
    .write_enable    (original_out.write_enable),
    .write_sel       (original_out.write_sel),
    .write_addr      (original_out.write_addr),
    .write_data      (original_out.write_data)
  );

  cabac_snapshot_tag_ended #(
    .ENGINES (ENGINES)
  ) mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .save_request    (save_request),
    .restore_request (restore_request),
    .row             (row),
    .init_done       (init_done),
    .snap_done       (mutant_out.snap_done),
    .read_enable     (mutant_out.read_enable),
    .read_sel        (mutant_out.read_sel),
    .read_addr       (mutant_out.read_addr),
    .read_data       (read_data),
    .write_enable    (mutant_out.write_enable),
    .write_sel       (mutant_out.write_sel),
    .write_addr      (mutant_out.write_addr),
    .write_data      (mutant_out.write_data)
  );

  // ---------------------------------------------------------------------------
  // Stimulus of the older variant
  // ---------------------------------------------------------------------------

`ifdef SCENARIO
  // Link 0 saves row 2 twice, and link 1 then asks to restore row 3 until
  // the end. Zero read data keeps the search short, since one failing trace
  // is all that the variant needs.
  logic [1:0] saves_done = 2'd0;

  always @(posedge clk) begin
    if (original.snap_done[0] && saves_done != 2'd2) begin
      saves_done <= saves_done + 2'd1;
    end
  end

  always @* begin
    assume (first || !rst);
    assume (!scan_en && init_done == '0);
    assume (row[0] == 8'd2 && row[1] == 8'd3);
    assume (save_request == ENGINES'(saves_done != 2'd2));
    assume (restore_request == (ENGINES'(saves_done == 2'd2) << 1));
    assume (original.store_rdata == '0);
  end
`endif

  // ---------------------------------------------------------------------------
  // Snapshot stores
  // ---------------------------------------------------------------------------

  // The macros return free read data. A store's contents and read data
  // follow from its port history alone, so while both copies drive the same
  // store ports, as asserted below, the mutant's stores return what the
  // original's return.
  typedef struct packed {
    logic        ren;
    logic [6:0]  raddr;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] wdata;
  } store_port_t;

  store_port_t [1:0] original_port;
  store_port_t [1:0] mutant_port;

  assign original_port[0] = '{original.stores[0].ram.ren, original.stores[0].ram.raddr, original.stores[0].ram.wen,
                              original.stores[0].ram.waddr, original.stores[0].ram.wdata};
  assign original_port[1] = '{original.stores[1].ram.ren, original.stores[1].ram.raddr, original.stores[1].ram.wen,
                              original.stores[1].ram.waddr, original.stores[1].ram.wdata};
  assign mutant_port[0]   = '{mutant.stores[0].ram.ren, mutant.stores[0].ram.raddr, mutant.stores[0].ram.wen,
                              mutant.stores[0].ram.waddr, mutant.stores[0].ram.wdata};
  assign mutant_port[1]   = '{mutant.stores[1].ram.ren, mutant.stores[1].ram.raddr, mutant.stores[1].ram.wen,
                              mutant.stores[1].ram.waddr, mutant.stores[1].ram.wdata};

  always @* begin
    assume (mutant.store_rdata == original.store_rdata);
  end

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------

  always @* begin
    if (!first) begin
      assert (mutant_out == original_out);
      assert (mutant_port == original_port);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Registers of both copies, the clock gate's latch included
  `define SNAPSHOT_STATE(copy) {copy.state, copy.grant, copy.last_grant, copy.snap_done, copy.restore_finish, \
    copy.tag_full, copy.tag_row, copy.issue_index, copy.store, copy.row_held, copy.any_started, copy.highest, \
    copy.started_flags, copy.read_enable, copy.in_flight, copy.fill_index, copy.read_sel, copy.read_addr, \
    copy.write_enable, copy.write_sel, copy.write_addr, copy.gate.gate.enable_latched}

  always @* begin
    if (first) begin
      assume (`SNAPSHOT_STATE(mutant) == `SNAPSHOT_STATE(original));
    end
  end

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] CHECK      = 3'd1;
  localparam logic [2:0] SAVE       = 3'd2;
  localparam logic [2:0] SAVE_DRAIN = 3'd3;
  localparam logic [2:0] RESTORE    = 3'd4;
  localparam logic [2:0] FINISH     = 3'd5;

  // Context reads of a save, as in the snapshot store proof
  logic [7:0] accounted;

  assign accounted = {1'b0, original.fill_index} + {7'd0, original.in_flight[0]} + {7'd0, original.in_flight[1]}
                   + {7'd0, original.in_flight[2]} + {7'd0, original.read_enable != '0};

  // Stores holding the held row or the row above it
  logic [1:0] holds_held;
  logic [1:0] holds_above;
  logic       other;

  assign other = !original.store;

  for (genvar bank = 0; bank < 2; bank++) begin : tags
    assign holds_held[bank]  = original.tag_full[bank] && original.tag_row[bank] == original.row_held;
    assign holds_above[bank] = original.tag_full[bank] && original.tag_row[bank] == original.row_held - 8'd1;
  end

`ifndef NO_INVARIANTS
  always @* begin
    if (!first) begin
      assert (`SNAPSHOT_STATE(mutant) == `SNAPSHOT_STATE(original));

      assert (original.state <= FINISH);
      assert (original.state == IDLE || (original.grant != '0 && (original.grant & (original.grant - 1'b1)) == '0));
      if (original.state == SAVE) begin
        assert (accounted == {1'b0, original.issue_index});
      end
      else if (original.state == SAVE_DRAIN) begin
        assert (accounted == 8'd128);
      end
      else begin
        assert (original.in_flight == '0 && original.read_enable == '0 && original.fill_index == 7'd0);
      end

      // No two full stores hold one row
      assert (!(&original.tag_full) || original.tag_row[0] != original.tag_row[1]);

      // A save's row is not in the other store, nor a restore's row above
      if (original.state == CHECK || original.state == SAVE || original.state == SAVE_DRAIN) begin
        assert (!holds_held[other]);
      end
      if (original.state == RESTORE) begin
        assert (!holds_above[other]);
        assert (original.tag_row[original.store] == original.row_held - 8'd1);
      end

      // At the end of a restore the store just read still carries the row
      // above, so the term is 1, but no full store holds that row
      if (original.restore_finish) begin
        assert (original.state == FINISH);
        assert (original.tag_row[original.store] == original.row_held - 8'd1);
        assert (holds_above == 2'b00);
      end
    end
  end
`endif

endmodule


// -----------------------------------------------------------------------------
// snapshot_store.sv : proof that no snapshot store is read while written
// -----------------------------------------------------------------------------

// The snapshot sequencer alone, behind its clock gate, with every input free in
// every step and a start of zeros. No cycle both reads and writes a store.
module snapshot_store_proof #(
  parameter int ENGINES = 4
) (
  input  logic                     step,
  input  logic                     rst,
  input  logic [ENGINES-1:0]       save_request,
  input  logic [ENGINES-1:0]       restore_request,
  input  logic [ENGINES-1:0][7:0]  row,
  input  logic [ENGINES-1:0]       init_done,
  input  logic [63:0]              read_data
);

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  cabac_snapshot #(
    .ENGINES (ENGINES)
  ) snapshot (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .save_request    (save_request),
    .restore_request (restore_request),
    .row             (row),
    .init_done       (init_done),
    .snap_done       (),
    .read_enable     (),
    .read_sel        (),
    .read_addr       (),
    .read_data       (read_data),
    .write_enable    (),
    .write_sel       (),
    .write_addr      (),
    .write_data      ()
  );

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------

  // A store is read only in a restore and written only as the context words
  // of a save return. Both enables come from registers of the rising edge, so
  // a write moved to the falling edge stores the same word half a cycle
  // earlier, which only a read in the same cycle could see.
  logic reading;
  logic writing;

  assign reading = snapshot.issuing_restore;
  assign writing = snapshot.returned;

`ifdef GAP
  // Bad property: no store is read within GAP cycles after a write
  logic [1:0] since_write = 2'd3;

  always @(posedge clk) begin
    if (writing) begin
      since_write <= 2'd0;
    end
    else if (since_write != 2'd3) begin
      since_write <= since_write + 2'd1;
    end
  end

  always @* begin
    if (reading) begin
      assert (since_write >= 2'(`GAP));
    end
  end
`else
  always @* begin
    assert (!(reading && writing));
  end
`endif

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Every context read issued by a save has either returned (fill_index), or
  // is in flight, or waits at the read enable, so the drain ends with none
  // in flight, and a restore starts from an empty pipeline.
  localparam logic [2:0] SAVE       = 3'd2;
  localparam logic [2:0] SAVE_DRAIN = 3'd3;
  localparam logic [2:0] FINISH     = 3'd5;

  logic [7:0] accounted;

  assign accounted = {1'b0, snapshot.fill_index} + {7'd0, snapshot.in_flight[0]} + {7'd0, snapshot.in_flight[1]}
                   + {7'd0, snapshot.in_flight[2]} + {7'd0, snapshot.read_enable != '0};

  always @* begin
    assert (snapshot.state <= FINISH);
    if (snapshot.state == SAVE) begin
      assert (accounted == {1'b0, snapshot.issue_index});
    end
    else if (snapshot.state == SAVE_DRAIN) begin
      assert (accounted == 8'd128);
    end
    else begin
      assert (snapshot.in_flight == '0 && snapshot.read_enable == '0 && snapshot.fill_index == 7'd0);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// cabac_front.sv : shared configuration, initialization and snapshots
// -----------------------------------------------------------------------------

module cabac_front #(
  parameter int ENGINES = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Configuration packets
  input  logic [ENGINES-1:0]       pkt_valid,
  input  logic [ENGINES-1:0][63:0] pkt_data,
  output logic [ENGINES-1:0]       pkt_done,
  output logic [ENGINES-1:0][2:0]  pkt_err,

  // Slice settings
  output logic [ENGINES-1:0]       dep_quant,
  output logic [ENGINES-1:0]       sign_hiding,
  output logic [ENGINES-1:0]       ts_rc_disabled,

  // Context memory access
  output logic [ENGINES-1:0]       ctx_wen,
  output logic [ENGINES-1:0]       ctx_wsel,
  output logic [ENGINES-1:0][5:0]  ctx_waddr,
  output logic [ENGINES-1:0][63:0] ctx_wdata,
  output logic [ENGINES-1:0][63:0] ctx_wmask,
  output logic [ENGINES-1:0]       ctx_ren,
  output logic [ENGINES-1:0]       ctx_rsel,
  output logic [ENGINES-1:0][5:0]  ctx_raddr,
  input  logic [ENGINES-1:0][63:0] ctx_rdata
);

  // Context read data reaches the snapshot sequencer three cycles after its
  // read enable: the output register, the memory and the input register.
  localparam int RETURN_DELAY = 3;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0]       packet_valid;
  logic [ENGINES-1:0][3:0]  packet_opcode;
  logic [ENGINES-1:0][10:0] packet_fields;
  logic [ENGINES-1:0][29:0] packet_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= '0;
    end
    else begin
      packet_valid <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (pkt_valid[engine]) begin
        packet_opcode[engine] <= pkt_data[engine][63:60];
        packet_fields[engine] <= pkt_data[engine][59:49];
        packet_table[engine]  <= pkt_data[engine][29:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Per-link configuration
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0]      finish;
  logic [ENGINES-1:0][2:0] finish_err;
  logic [ENGINES-1:0][5:0] slice_qp;
  logic [ENGINES-1:0][1:0] init_type;
  logic [ENGINES-1:0]      init_request;
  logic [ENGINES-1:0]      table_request;
  logic [ENGINES-1:0]      save_request;
  logic [ENGINES-1:0]      restore_request;
  logic [ENGINES-1:0]      init_done;
  logic [ENGINES-1:0]      table_done;
  logic [ENGINES-1:0]      snap_done;
  logic [ENGINES-1:0][7:0] row;
  logic [ENGINES-1:0][7:0] table_address;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : links
    cabac_cfg cfg (
      .clk             (clk),
      .rst             (rst),
      .pkt_valid       (packet_valid[engine]),
      .pkt_opcode      (packet_opcode[engine]),
      .pkt_fields      (packet_fields[engine]),
      .pkt_done        (finish[engine]),
      .pkt_err         (finish_err[engine]),
      .slice_qp        (slice_qp[engine]),
      .init_type       (init_type[engine]),
      .dep_quant       (dep_quant[engine]),
      .sign_hiding     (sign_hiding[engine]),
      .ts_rc_disabled  (ts_rc_disabled[engine]),
      .init_request    (init_request[engine]),
      .table_request   (table_request[engine]),
      .save_request    (save_request[engine]),
      .restore_request (restore_request[engine]),
      .init_done       (init_done[engine]),
      .table_done      (table_done[engine]),
      .snap_done       (snap_done[engine])
    );

    assign row[engine]           = packet_fields[engine][10:3];
    assign table_address[engine] = packet_fields[engine][10:3];
  end

  // ---------------------------------------------------------------------------
  // Shared units
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] init_write;
  logic               init_sel;
  logic [5:0]         init_addr;
  logic               init_high;
  logic [31:0]        init_word;

  cabac_ctx_init #(
    .ENGINES (ENGINES)
  ) ctx_init (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .init_request  (init_request),
    .table_request (table_request),
    .slice_qp      (slice_qp),
    .init_type     (init_type),
    .table_address (table_address),
    .table_word    (packet_table),
    .init_done     (init_done),
    .table_done    (table_done),
    .write_enable  (init_write),
    .write_sel     (init_sel),
    .write_addr    (init_addr),
    .write_high    (init_high),
    .write_word    (init_word)
  );

  logic [ENGINES-1:0] snap_read;
  logic [63:0]        returned_data;
  logic               snap_rsel;
  logic [5:0]         snap_raddr;
  logic [ENGINES-1:0] snap_write;
  logic               snap_wsel;
  logic [5:0]         snap_waddr;
  logic [63:0]        snap_wdata;

  cabac_snapshot #(
    .ENGINES      (ENGINES),
    .RETURN_DELAY (RETURN_DELAY)
  ) snapshot (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .save_request    (save_request),
    .restore_request (restore_request),
    .row             (row),
    .init_done       (init_done),
    .snap_done       (snap_done),
    .read_enable     (snap_read),
    .read_sel        (snap_rsel),
    .read_addr       (snap_raddr),
    .read_data       (returned_data),
    .write_enable    (snap_write),
    .write_sel       (snap_wsel),
    .write_addr      (snap_waddr),
    .write_data      (snap_wdata)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // One engine is served by one unit at a time, since its link holds one
  // packet, so the two write sources never meet on one engine.
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_done <= '0;
      ctx_wen  <= '0;
      ctx_ren  <= '0;
    end
    else begin
      pkt_done <= finish;
      ctx_wen  <= init_write | snap_write;
      ctx_ren  <= snap_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (finish[engine]) begin
        pkt_err[engine] <= finish_err[engine];
      end

      if (snap_read[engine]) begin
        ctx_rsel[engine]  <= snap_rsel;
        ctx_raddr[engine] <= snap_raddr;
      end
    end
  end

  // Write fields have a clock gate per engine, so they only toggle while that
  // engine is served.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : ports
    logic        write_clock;
    logic        write_sel;
    logic [5:0]  write_addr;
    logic [63:0] write_data;
    logic        mask_low;
    logic        mask_high;

    cabac_clock_gate write_gate (
      .clk     (clk),
      .en      (init_write[engine] | snap_write[engine]),
      .test_en (scan_en),
      .gclk    (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (init_write[engine]) begin
        write_sel  <= init_sel;
        write_addr <= init_addr;
        write_data <= {init_word, init_word};
        mask_low   <= ~init_high;
        mask_high  <= init_high;
      end
      else begin
        write_sel  <= snap_wsel;
        write_addr <= snap_waddr;
        write_data <= snap_wdata;
        mask_low   <= 1'b1;
        mask_high  <= 1'b1;
      end
    end

    assign ctx_wsel[engine]  = write_sel;
    assign ctx_waddr[engine] = write_addr;
    assign ctx_wdata[engine] = write_data;
    assign ctx_wmask[engine] = {{32{mask_high}}, {32{mask_low}}};
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Read data comes back the cycle after the read enable leaves. Only the
  // engine being saved is read, so one register takes the data of all.
  logic [ENGINES-1:0] returning;
  logic [63:0]        read_selected;
  logic               return_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= '0;
    end
    else begin
      returning <= ctx_ren;
    end
  end

  always_comb begin
    read_selected = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (returning[engine]) begin
        read_selected = read_selected | ctx_rdata[engine];
      end
    end
  end

  cabac_clock_gate return_gate (
    .clk     (clk),
    .en      (|returning),
    .test_en (scan_en),
    .gclk    (return_clock)
  );

  always_ff @(posedge return_clock) begin
    returned_data <= read_selected;
  end

endmodule

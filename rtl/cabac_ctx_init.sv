// -----------------------------------------------------------------------------
// cabac_ctx_init.sv : context initialization from the init table
// -----------------------------------------------------------------------------

module cabac_ctx_init
  import cabac_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Requests from the links
  input  logic [ENGINES-1:0]       init_request,
  input  logic [ENGINES-1:0]       table_request,
  input  logic [ENGINES-1:0][5:0]  slice_qp,
  input  logic [ENGINES-1:0][1:0]  init_type,
  input  logic [ENGINES-1:0][7:0]  table_address,
  input  logic [ENGINES-1:0][29:0] table_word,
  output logic [ENGINES-1:0]       init_done,
  output logic [ENGINES-1:0]       table_done,

  // Context write, one 32-bit half a cycle
  output logic [ENGINES-1:0]       write_enable,
  output logic                     write_sel,
  output logic [5:0]               write_addr,
  output logic                     write_high,
  output logic [31:0]              write_word
);

  // Unused context indices, written as init value 0 and rate index 0
  localparam int UNUSED_A_FIRST = CTX_SB_CODED + 7;
  localparam int UNUSED_B_FIRST = CTX_SIGN + 6;

  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    READ,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] requests;
  logic               active;
  logic               gclk;

  assign requests = init_request | table_request;
  assign active   = rst | (state != IDLE) | (|requests);

  cabac_clock_gate gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Round robin, starting above the engine served last
  logic [ENGINES-1:0] last_grant;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] pick;
  logic [ENGINES-1:0] above_last;
  logic [ENGINES-1:0] requests_above;

  assign above_last     = ~((last_grant << 1) - 1'b1);
  assign requests_above = requests & above_last;
  assign pick           = (requests_above != '0) ? (requests_above & (~requests_above + 1'b1)) : (requests & (~requests + 1'b1));

  // Granted engine's settings
  logic [5:0]  qp_selected;
  logic [1:0]  type_selected;
  logic [7:0]  address_selected;
  logic [29:0] word_selected;

  always_comb begin
    qp_selected      = '0;
    type_selected    = '0;
    address_selected = '0;
    word_selected    = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (pick[engine]) begin
        qp_selected   = qp_selected | slice_qp[engine];
        type_selected = type_selected | init_type[engine];
      end
      if (grant[engine]) begin
        address_selected = address_selected | table_address[engine];
        word_selected    = word_selected | table_word[engine];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic signed [6:0] qp_offset;
  logic [1:0]        type_held;
  logic [7:0]        index;
  logic              read_valid;
  logic [7:0]        read_index;
  logic              field_valid;
  logic [7:0]        field_index;
  logic              sum_valid;
  logic [7:0]        sum_index;

  always_ff @(posedge gclk) begin
    if (rst) begin
      state      <= IDLE;
      grant      <= '0;
      last_grant <= '0;
      index      <= 8'd0;
      init_done  <= '0;
      table_done <= '0;
    end
    else begin
      init_done  <= '0;
      table_done <= '0;
      case (state)
        IDLE: begin
          index <= 8'd0;
          if (requests != '0) begin
            grant      <= pick;
            last_grant <= pick;
            state      <= ((table_request & pick) != '0) ? TABLE : READ;
          end
        end
        TABLE: begin
          table_done <= grant;
          state      <= FINISH;
        end
        READ: begin
          index <= index + 8'd1;
          if (index == 8'd255) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (sum_valid && !field_valid && !read_valid) begin
            init_done <= grant;
            state     <= FINISH;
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
      qp_offset <= signed'({1'b0, qp_selected} - 7'd16);
      type_held <= type_selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Init table
  // ---------------------------------------------------------------------------

  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;

  assign table_write  = (state == TABLE);
  assign table_enable = (state == TABLE) | (state == READ);
  assign table_addr   = table_write ? address_selected : index;

  cabac_init_ram table_ram (
    .clk   (clk),
    .ce    (table_enable),
    .we    (table_write),
    .addr  (table_addr),
    .wdata ({2'b00, word_selected}),
    .rdata (table_rdata)
  );

  // ---------------------------------------------------------------------------
  // Initialization pipeline
  // ---------------------------------------------------------------------------

  // Valid flags of the stages
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      field_valid  <= 1'b0;
      sum_valid    <= 1'b0;
      write_enable <= '0;
    end
    else begin
      read_valid   <= (state == READ);
      field_valid  <= read_valid;
      sum_valid    <= field_valid;
      write_enable <= sum_valid ? grant : '0;
    end
  end

  // Table field of the init type
  logic [9:0] field;
  logic       field_unused;
  logic [2:0] slope;
  logic [2:0] offset;
  logic [3:0] field_shift;

  always_comb begin
    case (type_held)
      2'd0:    field = table_rdata[9:0];
      2'd1:    field = table_rdata[19:10];
      default: field = table_rdata[29:20];
    endcase
  end

  assign field_unused = ((read_index >= 8'(UNUSED_A_FIRST)) && !read_index[7]) || (read_index >= 8'(UNUSED_B_FIRST));

  always_ff @(posedge gclk) begin
    read_index  <= index;
    field_index <= read_index;
    sum_index   <= field_index;
    if (field_unused) begin
      slope       <= 3'd0;
      offset      <= 3'd0;
      field_shift <= 4'd0;
    end
    else begin
      slope       <= field[5:3];
      offset      <= field[2:0];
      field_shift <= field[9:6];
    end
  end

  // Linear model in the slice QP
  logic signed [3:0]  slope_centered;
  logic signed [8:0]  product;
  logic signed [8:0]  product_half;
  logic signed [8:0]  offset_term;
  logic signed [8:0]  sum;
  logic signed [8:0]  sum_held;
  logic [3:0]         sum_shift;

  assign slope_centered = signed'({1'b0, slope} - 4'd4);
  assign product        = slope_centered * qp_offset;
  assign product_half   = product >>> 1;
  assign offset_term    = signed'({2'b00, offset, 4'b0000} + {5'b00000, offset, 1'b0});
  assign sum            = product_half + offset_term + 9'sd1;

  always_ff @(posedge gclk) begin
    sum_held  <= sum;
    sum_shift <= field_shift;
  end

  // Clip to 1..127 and form the context word
  logic [6:0] estimate;

  always_comb begin
    if (sum_held[8] || sum_held == 9'sd0) begin
      estimate = 7'd1;
    end
    else if (sum_held[7]) begin
      estimate = 7'd127;
    end
    else begin
      estimate = sum_held[6:0];
    end
  end

  always_ff @(posedge gclk) begin
    write_sel  <= sum_index[7];
    write_addr <= sum_index[6:1];
    write_high <= sum_index[0];
    write_word <= {4'd0, sum_shift, estimate, 7'd0, estimate, 3'd0};
  end

endmodule

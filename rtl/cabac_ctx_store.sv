// -----------------------------------------------------------------------------
// cabac_ctx_store.sv : context memories, read-ahead and forwarding
// -----------------------------------------------------------------------------

module cabac_ctx_store
  import cabac_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // Read-ahead, one address per outcome of the bin of this cycle
  input  logic            select,
  input  logic [1:0]      read_a_enable,
  input  logic [1:0][5:0] read_a_address,
  input  logic [1:0]      read_b_enable,
  input  logic [1:0][5:0] read_b_address,

  // Context register load, one candidate per outcome
  input  logic            load,
  input  logic [1:0][7:0] load_index,

  // Write-back of the context used in this cycle
  input  logic            stall,
  input  logic            write,
  input  logic [7:0]      write_index,
  input  logic [27:0]     write_word,
  input  logic [5:0]      write_high,

  // Context register
  output logic [27:0]     context_word,
  output logic [5:0]      context_high,
  output logic [7:0]      context_index,

  // Front access while the engine is idle
  input  logic            front_ctx_wen,
  input  logic            front_ctx_wsel,
  input  logic [5:0]      front_ctx_waddr,
  input  logic [63:0]     front_ctx_wdata,
  input  logic [63:0]     front_ctx_wmask,
  input  logic            front_ctx_ren,
  input  logic            front_ctx_rsel,
  input  logic [5:0]      front_ctx_raddr,
  output logic [63:0]     front_ctx_rdata
);

  localparam int CODED_BASE = CTX_SB_CODED;

  logic [63:0] data_a;
  logic [63:0] data_b;

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  logic       ren_a;
  logic       ren_b;
  logic [5:0] raddr_a;
  logic [5:0] raddr_b;

  always_comb begin
    ren_a   = read_a_enable[select];
    raddr_a = read_a_address[select];
    ren_b   = read_b_enable[select];
    raddr_b = read_b_address[select];
    if (front_ctx_ren) begin
      ren_a   = ~front_ctx_rsel;
      raddr_a = front_ctx_raddr;
      ren_b   = front_ctx_rsel;
      raddr_b = front_ctx_raddr;
    end
  end

  // ---------------------------------------------------------------------------
  // Write ports
  // ---------------------------------------------------------------------------

  logic        wen_a;
  logic        wen_b;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;

  always_comb begin
    wen_a = write & ~write_index[7];
    wen_b = write & write_index[7];
    waddr = write_index[6:1];
    wdata = {4'd0, write_word, 4'd0, write_word};
    wmask = write_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (front_ctx_wen) begin
      wen_a = ~front_ctx_wsel;
      wen_b = front_ctx_wsel;
      waddr = front_ctx_waddr;
      wdata = front_ctx_wdata;
      wmask = front_ctx_wmask;
    end
  end

  cabac_ctx_ram ram_a (
    .rclk  (clk),
    .ren   (ren_a),
    .raddr (raddr_a),
    .rdata (data_a),
    .wclk  (clk),
    .wen   (wen_a),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  cabac_ctx_ram ram_b (
    .rclk  (clk),
    .ren   (ren_b),
    .raddr (raddr_b),
    .rdata (data_b),
    .wclk  (clk),
    .wen   (wen_b),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  // Front read data
  logic front_sel_q;

  always_ff @(posedge clk) begin
    if (front_ctx_ren) begin
      front_sel_q <= front_ctx_rsel;
    end
  end

  assign front_ctx_rdata = front_sel_q ? data_b : data_a;

  // ---------------------------------------------------------------------------
  // Forwarding of the last two writes
  // ---------------------------------------------------------------------------

  // A context written at the edge that read its word comes back old from the
  // memory, and one written in this cycle is not in memory yet. The last
  // write stays forwarded while a bin waits for bitstream, since the words
  // read with it are held.
  logic        last_valid;
  logic [7:0]  last_index;
  logic [27:0] last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end
    else begin
      last_valid <= write | (last_valid & stall);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      last_index <= write_index;
      last_word  <= write_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Contexts held in registers
  // ---------------------------------------------------------------------------

  // The seven sb_coded_flag contexts and the six of bin 0 of
  // last_sig_coeff_y_prefix are mirrored in registers and written through,
  // so neither competes for memory A with the read-ahead of the bin before.
  localparam int HELD = 13;

  function automatic logic [7:0] held_index(input int i);
    logic [7:0] index;
    case (i)
      7:       index = 8'(CTX_LAST_Y);
      8:       index = 8'(CTX_LAST_Y + 3);
      9:       index = 8'(CTX_LAST_Y + 6);
      10:      index = 8'(CTX_LAST_Y + 10);
      11:      index = 8'(CTX_LAST_Y + 15);
      12:      index = 8'(CTX_LAST_Y + 20);
      default: index = 8'(CODED_BASE + i);
    endcase
    return index;
  endfunction

  logic [HELD-1:0][27:0] held_ctx;

  // The front masks whole 32-bit halves, so one mask bit stands for its half
  always_ff @(posedge clk) begin
    for (int i = 0; i < HELD; i++) begin
      logic [7:0] index;
      logic [5:0] word;
      index = held_index(i);
      word  = index[6:1];
      if (front_ctx_wen && !front_ctx_wsel && front_ctx_waddr == word && front_ctx_wmask[{index[0], 5'd0}]) begin
        held_ctx[i] <= index[0] ? front_ctx_wdata[59:32] : front_ctx_wdata[27:0];
      end
      else if (write && write_index == index) begin
        held_ctx[i] <= write_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context register
  // ---------------------------------------------------------------------------

  // Every compare is made for both candidates ahead of the bin, which then
  // only selects.
  logic [1:0][27:0] stored;
  logic [1:0][27:0] held;
  logic [1:0]       write_hit;
  logic [1:0][27:0] fresh;
  logic [1:0][5:0]  fresh_high;
  logic [7:0]       candidate;
  logic [27:0]      loaded;
  logic [5:0]       loaded_high;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [63:0]     data;
      logic [HELD-1:0] hit;
      logic [27:0]     mirror;
      data   = load_index[c][7] ? data_b : data_a;
      mirror = 28'd0;
      for (int i = 0; i < HELD; i++) begin
        hit[i] = (load_index[c] == held_index(i));
        mirror = mirror | ({28{hit[i]}} & held_ctx[i]);
      end
      stored[c] = (|hit) ? mirror : (load_index[c][0] ? data[59:32] : data[27:0]);
      held[c]   = stored[c];
      if (last_valid && last_index == load_index[c]) begin
        held[c] = last_word;
      end
      write_hit[c] = (write_index == load_index[c]);
      fresh[c]      = (write && write_hit[c]) ? write_word : held[c];
      fresh_high[c] = (write && write_hit[c]) ? write_high : probability_high(held[c]);
    end
  end

  assign candidate   = load_index[select];
  assign loaded      = fresh[select];
  assign loaded_high = fresh_high[select];

  always_ff @(posedge clk) begin
    if (load) begin
      context_word  <= loaded;
      context_high  <= loaded_high;
      context_index <= candidate;
    end
  end

endmodule

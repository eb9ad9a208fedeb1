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
  input  logic            write,
  input  logic [7:0]      write_index,
  input  logic [27:0]     write_word,

  // Context register
  output logic [27:0]     context_word,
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
  // memory, and one written in this cycle is not in memory yet.
  logic        last_valid;
  logic [7:0]  last_index;
  logic [27:0] last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end
    else begin
      last_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      last_index <= write_index;
      last_word  <= write_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Coded-group contexts
  // ---------------------------------------------------------------------------

  // The seven sb_coded_flag contexts are mirrored in registers, written
  // through with every write to their memory words, so a coded-group flag
  // never competes with a sig_coeff_flag word for the read port of memory A.
  logic [6:0][27:0] coded_ctx;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      logic [7:0]  index;
      logic [5:0]  word;
      logic [63:0] merged;
      index = 8'(CODED_BASE + i);
      word  = index[6:1];
      if (front_ctx_wen && !front_ctx_wsel && front_ctx_waddr == word) begin
        merged = (index[0] ? {4'd0, coded_ctx[i], 32'd0} : {36'd0, coded_ctx[i]}) & ~front_ctx_wmask;
        merged = merged | (front_ctx_wdata & front_ctx_wmask);
        coded_ctx[i] <= index[0] ? merged[59:32] : merged[27:0];
      end
      else if (write && write_index == index) begin
        coded_ctx[i] <= write_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context register
  // ---------------------------------------------------------------------------

  logic [7:0]  candidate;
  logic [63:0] candidate_data;
  logic [27:0] stored;
  logic [27:0] loaded;

  assign candidate      = load_index[select];
  assign candidate_data = candidate[7] ? data_b : data_a;
  logic        coded_hit;
  logic [2:0]  coded_slot;

  assign coded_slot     = 3'(candidate - 8'(CODED_BASE));
  assign coded_hit      = (candidate >= 8'(CODED_BASE)) && (candidate < 8'(CODED_BASE + 7));

  always_comb begin
    stored = candidate[0] ? candidate_data[59:32] : candidate_data[27:0];
    if (coded_hit) begin
      stored = coded_ctx[coded_slot];
    end
  end

  always_comb begin
    loaded = stored;
    if (last_valid && last_index == candidate) begin
      loaded = last_word;
    end
    if (write && write_index == candidate) begin
      loaded = write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      context_word  <= loaded;
      context_index <= candidate;
    end
  end

endmodule

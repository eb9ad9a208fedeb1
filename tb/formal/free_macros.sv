// -----------------------------------------------------------------------------
// free_macros.sv : memory macros with free read data, for proofs
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  (* anyseq *) logic [63:0] free_data;

  assign rdata_out = free_data;

endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  (* anyseq *) logic [31:0] free_data;

  assign rd_out = free_data;

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  (* anyseq *) logic [63:0] free_data;

  assign rd_out = free_data;

endmodule

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  (* anyseq *) logic [63:0] free_data;

  assign rdata_out = free_data;

endmodule

// -----------------------------------------------------------------------------
// cabac_ctx_ram.sv : context memory, 64 words of 64 bits
// -----------------------------------------------------------------------------

module cabac_ctx_ram (
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_64x64 macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule

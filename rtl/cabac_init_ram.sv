// -----------------------------------------------------------------------------
// cabac_init_ram.sv : context init table, 256 words of 32 bits
// -----------------------------------------------------------------------------

module cabac_init_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

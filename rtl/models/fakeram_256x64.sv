// -----------------------------------------------------------------------------
// fakeram_256x64.sv : behavioural model of the 256x64 single-port RAM
// -----------------------------------------------------------------------------

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Every access reads the addressed word before a write replaces it.
  // An unknown control or address spoils the read data and every word that
  // the access may have written.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b0 && (^addr_in) !== 1'bx) begin
        rd_out <= memory[addr_in];
      end
      else if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx) begin
        rd_out <= memory[addr_in];
        memory[addr_in] <= wd_in;
      end
      else if (we_in !== 1'b0 && (^addr_in) !== 1'bx) begin
        rd_out <= 'x;
        memory[addr_in] <= 'x;
      end
      else if (we_in !== 1'b0) begin
        rd_out <= 'x;
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
      else begin
        rd_out <= 'x;
      end
    end
  end

endmodule

// -----------------------------------------------------------------------------
// fakeregfile_128x64.sv : behavioural model of the 128x64 register file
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

  logic [63:0] memory [128];

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in === 1'b1 && (^raddr_in) !== 1'bx) begin
        rdata_out <= memory[raddr_in];
      end
      else begin
        rdata_out <= 'x;
      end
    end
  end

  // Write port
  // An unknown enable or mask bit leaves its bits unknown, and an unknown
  // address spoils every word, since the cell that was written is not known.
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ((^waddr_in) === 1'bx) begin
        for (int word = 0; word < 128; word++) begin
          for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (wmask_in[bit_index] !== 1'b0) begin
              memory[word][bit_index] <= 1'bx;
            end
          end
        end
      end
      else begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (wen_in === 1'b1 && wmask_in[bit_index] === 1'b1) begin
            memory[waddr_in][bit_index] <= wdata_in[bit_index];
          end
          else if (wmask_in[bit_index] !== 1'b0) begin
            memory[waddr_in][bit_index] <= 1'bx;
          end
        end
      end
    end
  end

endmodule

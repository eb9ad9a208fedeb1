// -----------------------------------------------------------------------------
// cabac_pkg.sv : shared constants of the residual decoder
// -----------------------------------------------------------------------------

package cabac_pkg;

  // Packet opcodes
  localparam logic [3:0] OP_BLOCK      = 4'd0;
  localparam logic [3:0] OP_SLICE      = 4'd1;
  localparam logic [3:0] OP_INIT       = 4'd2;
  localparam logic [3:0] OP_SAVE       = 4'd3;
  localparam logic [3:0] OP_RESTORE    = 4'd4;
  localparam logic [3:0] OP_TABLE      = 4'd5;

  // Error codes of the state word
  localparam logic [2:0] ERR_NONE       = 3'd0;
  localparam logic [2:0] ERR_DESCRIPTOR = 3'd1;
  localparam logic [2:0] ERR_OVERFLOW   = 3'd3;
  localparam logic [2:0] ERR_OPCODE     = 3'd4;
  localparam logic [2:0] ERR_RESTORE    = 3'd5;
  localparam logic [2:0] ERR_INIT_TYPE  = 3'd6;

  // Context map bases
  localparam int CTX_SIG      = 0;
  localparam int CTX_LAST_X   = 63;
  localparam int CTX_LAST_Y   = 86;
  localparam int CTX_SB_CODED = 109;
  localparam int CTX_GTX      = 128;
  localparam int CTX_PAR      = 200;
  localparam int CTX_SIGN     = 233;

endpackage

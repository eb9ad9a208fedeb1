// -----------------------------------------------------------------------------
// cabac_quad.sv : four-engine residual CABAC decoder
// -----------------------------------------------------------------------------

module cabac_quad #(
  parameter int ENGINES = 4
) (
  // Clocks and resets
  input  logic                    clk_core,
  input  logic                    clk_recon,
  input  logic                    rst_core_n,
  input  logic                    rst_recon_n,

  // Syntax engine links
  input  logic [ENGINES-1:0]      se_desc_valid,
  output logic [ENGINES-1:0]      se_desc_ready,
  input  logic [64*ENGINES-1:0]   se_desc_data,
  input  logic [ENGINES-1:0]      se_bits_valid,
  output logic [ENGINES-1:0]      se_bits_ready,
  input  logic [64*ENGINES-1:0]   se_bits_data,
  output logic [ENGINES-1:0]      se_state_valid,
  input  logic [ENGINES-1:0]      se_state_ready,
  output logic [32*ENGINES-1:0]   se_state_data,

  // Inverse quantizer links
  output logic [ENGINES-1:0]      iq_coef_valid,
  input  logic [ENGINES-1:0]      iq_coef_ready,
  output logic [64*ENGINES-1:0]   iq_coef_data,
  output logic [10*ENGINES-1:0]   iq_coef_info,

  // Scan
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  cabac_top #(
    .ENGINES (ENGINES)
  ) block (
    .clk_core       (clk_core),
    .clk_recon      (clk_recon),
    .rst_core_n     (rst_core_n),
    .rst_recon_n    (rst_recon_n),
    .se_desc_valid  (se_desc_valid),
    .se_desc_ready  (se_desc_ready),
    .se_desc_data   (se_desc_data),
    .se_bits_valid  (se_bits_valid),
    .se_bits_ready  (se_bits_ready),
    .se_bits_data   (se_bits_data),
    .se_state_valid (se_state_valid),
    .se_state_ready (se_state_ready),
    .se_state_data  (se_state_data),
    .iq_coef_valid  (iq_coef_valid),
    .iq_coef_ready  (iq_coef_ready),
    .iq_coef_data   (iq_coef_data),
    .iq_coef_info   (iq_coef_info),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule

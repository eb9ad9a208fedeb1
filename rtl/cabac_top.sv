// -----------------------------------------------------------------------------
// cabac_top.sv : residual CABAC decoder, engines and front
// -----------------------------------------------------------------------------

module cabac_top #(
  parameter int ENGINES = 3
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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The port flops are cleared from the synchronizer output, one cycle
  // before the logic reset, and stay cleared one cycle after it.
  logic core_released;
  logic recon_released;
  logic rst_core_port;
  logic rst_recon_port;
  logic rst_core;
  logic rst_recon;

  cabac_sync core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_released)
  );

  cabac_sync recon_reset_sync (
    .clk (clk_recon),
    .d   (rst_recon_n),
    .q   (recon_released)
  );

  assign rst_core_port  = ~core_released;
  assign rst_recon_port = ~recon_released;

  always_ff @(posedge clk_core) begin
    rst_core <= rst_core_port;
  end

  always_ff @(posedge clk_recon) begin
    rst_recon <= rst_recon_port;
  end

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0]       cfg_pkt_valid;
  logic [ENGINES-1:0][63:0] cfg_pkt_data;
  logic [ENGINES-1:0]       cfg_done;
  logic [ENGINES-1:0][2:0]  cfg_err;
  logic [ENGINES-1:0]       dep_quant;
  logic [ENGINES-1:0]       sign_hiding;
  logic [ENGINES-1:0]       ts_rc_disabled;
  logic [ENGINES-1:0]       ctx_wen;
  logic [ENGINES-1:0]       ctx_wsel;
  logic [ENGINES-1:0][5:0]  ctx_waddr;
  logic [ENGINES-1:0][63:0] ctx_wdata;
  logic [ENGINES-1:0][63:0] ctx_wmask;
  logic [ENGINES-1:0]       ctx_ren;
  logic [ENGINES-1:0]       ctx_rsel;
  logic [ENGINES-1:0][5:0]  ctx_raddr;
  logic [ENGINES-1:0][63:0] ctx_rdata;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    cabac_engine engine_unit (
      .clk_core        (clk_core),
      .clk_recon       (clk_recon),
      .rst_core        (rst_core),
      .rst_core_port   (rst_core_port),
      .rst_recon       (rst_recon),
      .rst_recon_port  (rst_recon_port),
      .scan_en         (scan_en),
      .se_desc_valid   (se_desc_valid[engine]),
      .se_desc_ready   (se_desc_ready[engine]),
      .se_desc_data    (se_desc_data[64*engine +: 64]),
      .se_bits_valid   (se_bits_valid[engine]),
      .se_bits_ready   (se_bits_ready[engine]),
      .se_bits_data    (se_bits_data[64*engine +: 64]),
      .se_state_valid  (se_state_valid[engine]),
      .se_state_ready  (se_state_ready[engine]),
      .se_state_data   (se_state_data[32*engine +: 32]),
      .iq_coef_valid   (iq_coef_valid[engine]),
      .iq_coef_ready   (iq_coef_ready[engine]),
      .iq_coef_data    (iq_coef_data[64*engine +: 64]),
      .iq_coef_info    (iq_coef_info[10*engine +: 10]),
      .cfg_pkt_valid   (cfg_pkt_valid[engine]),
      .cfg_pkt_data    (cfg_pkt_data[engine]),
      .cfg_done        (cfg_done[engine]),
      .cfg_err         (cfg_err[engine]),
      .dep_quant       (dep_quant[engine]),
      .sign_hiding     (sign_hiding[engine]),
      .ts_rc_disabled  (ts_rc_disabled[engine]),
      .front_ctx_wen   (ctx_wen[engine]),
      .front_ctx_wsel  (ctx_wsel[engine]),
      .front_ctx_waddr (ctx_waddr[engine]),
      .front_ctx_wdata (ctx_wdata[engine]),
      .front_ctx_wmask (ctx_wmask[engine]),
      .front_ctx_ren   (ctx_ren[engine]),
      .front_ctx_rsel  (ctx_rsel[engine]),
      .front_ctx_raddr (ctx_raddr[engine]),
      .front_ctx_rdata (ctx_rdata[engine])
    );
  end

  // ---------------------------------------------------------------------------
  // Front
  // ---------------------------------------------------------------------------

  cabac_front #(
    .ENGINES (ENGINES)
  ) front (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .pkt_valid      (cfg_pkt_valid),
    .pkt_data       (cfg_pkt_data),
    .pkt_done       (cfg_done),
    .pkt_err        (cfg_err),
    .dep_quant      (dep_quant),
    .sign_hiding    (sign_hiding),
    .ts_rc_disabled (ts_rc_disabled),
    .ctx_wen        (ctx_wen),
    .ctx_wsel       (ctx_wsel),
    .ctx_waddr      (ctx_waddr),
    .ctx_wdata      (ctx_wdata),
    .ctx_wmask      (ctx_wmask),
    .ctx_ren        (ctx_ren),
    .ctx_rsel       (ctx_rsel),
    .ctx_raddr      (ctx_raddr),
    .ctx_rdata      (ctx_rdata)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement, so the outputs stay low here.
  assign scan_out = 16'd0;

endmodule

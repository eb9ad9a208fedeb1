# ------------------------------------------------------------------------------
# test_reset_sim.py : reset simulation on a small stand-in top
# ------------------------------------------------------------------------------

import json
import os
import subprocess
import sys
import tempfile
import unittest

CHECK = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "reset_sim.py")
SIMULATOR = os.environ.get("CHECK_SIMULATOR", "")

# Each domain resets its handshake outputs through a two-flop synchronizer,
# so they are 0 from the third edge, as the interface asks.
TOP = """\
module cabac_top #(parameter int ENGINES = ENGINE_COUNT) (
  input  logic                  clk_core,
  input  logic                  clk_recon,
  input  logic                  rst_core_n,
  input  logic                  rst_recon_n,
  input  logic [ENGINES-1:0]    se_desc_valid,
  output logic [ENGINES-1:0]    se_desc_ready,
  input  logic [64*ENGINES-1:0] se_desc_data,
  input  logic [ENGINES-1:0]    se_bits_valid,
  output logic [ENGINES-1:0]    se_bits_ready,
  input  logic [64*ENGINES-1:0] se_bits_data,
  output logic [ENGINES-1:0]    se_state_valid,
  input  logic [ENGINES-1:0]    se_state_ready,
  output logic [32*ENGINES-1:0] se_state_data,
  output logic [ENGINES-1:0]    iq_coef_valid,
  input  logic [ENGINES-1:0]    iq_coef_ready,
  output logic [64*ENGINES-1:0] iq_coef_data,
  output logic [10*ENGINES-1:0] iq_coef_info,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);
  logic [1:0] core_sync;
  logic [1:0] recon_sync;
  logic       data;

  always_ff @(posedge clk_core) core_sync <= {core_sync[0], rst_core_n};
  always_ff @(posedge clk_recon) recon_sync <= {recon_sync[0], rst_recon_n};

  always_ff @(posedge clk_core) begin
    if (!core_sync[1]) begin
      se_desc_ready  <= '0;
      se_bits_ready  <= '0;
      STATE_RESET
    end
    else begin
      se_desc_ready  <= '0;
      se_bits_ready  <= '1;
      se_state_valid <= se_state_valid;
    end
  end

  always_ff @(posedge clk_recon) begin
    if (!recon_sync[1]) begin
      iq_coef_valid <= '0;
    end
  end

  always_ff @(posedge clk_core) data <= data ^ se_bits_data[0];

  assign se_state_data = '0;
  assign iq_coef_data  = '0;
  assign iq_coef_info  = '0;
  assign scan_out      = SCAN_OUT;
endmodule
"""

GOOD = {"ENGINE_COUNT": "3", "STATE_RESET": "se_state_valid <= '0;", "SCAN_OUT": "'0"}


class ResetSimulationTest(unittest.TestCase):
    def run_check(self, changes=None, simulator=None, module=None, design_top=None):
        self.assertTrue(SIMULATOR, "CHECK_SIMULATOR is not set: run the tests through make")
        text = TOP
        for key, value in dict(GOOD, **(changes or {})).items():
            text = text.replace(key, value)
        if module:
            text = text.replace("module cabac_top", "module " + module)
        with tempfile.TemporaryDirectory() as folder:
            top = os.path.join(folder, "top.sv")
            with open(top, "w") as handle:
                handle.write(text)
            design = os.path.join(folder, "design.json")
            with open(design, "w") as handle:
                json.dump(dict({"files": [top]}, **({"top": design_top} if design_top else {})), handle)
            result = subprocess.run(
                [sys.executable, CHECK, "--design", design, "--simulator", simulator or SIMULATOR,
                 "--work", os.path.join(folder, "work")],
                capture_output=True, text=True)
        return result.returncode, result.stdout

    def assert_fails(self, text, **options):
        code, output = self.run_check(**options)
        self.assertEqual(code, 1, output)
        self.assertIn(text, output)

    def test_reset_outputs_pass(self):
        code, output = self.run_check()
        self.assertEqual(code, 0, output)

    def test_output_without_reset(self):
        self.assert_fails("core: a handshake output was not 0", changes={"STATE_RESET": ""})

    def test_engine_count_from_the_design(self):
        code, output = self.run_check(changes={"ENGINE_COUNT": "5"})
        self.assertEqual(code, 0, output)
        self.assertIn("engines 5 ", output)

    def test_top_engine_without_reset(self):
        self.assert_fails("core: a handshake output was not 0",
                          changes={"ENGINE_COUNT": "5", "STATE_RESET": "se_state_valid[3:0] <= '0;"})

    def test_scan_out_from_unreset_flop(self):
        self.assert_fails("scan_out: unknown", changes={"SCAN_OUT": "{16{data}}"})

    def test_top_from_the_design(self):
        code, output = self.run_check(changes={"ENGINE_COUNT": "4"}, module="cabac_quad", design_top="cabac_quad")
        self.assertEqual(code, 0, output)
        self.assertIn("engines 4 ", output)

    def test_top_not_in_the_design(self):
        self.assert_fails("could not run", module="cabac_quad", design_top="cabac_top")

    def test_missing_simulator(self):
        self.assert_fails("could not run", simulator="no-such-simulator {files}")


if __name__ == "__main__":
    unittest.main()

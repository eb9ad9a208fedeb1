# ------------------------------------------------------------------------------
# test_scan_shift.py : scan shift check on a two-chain netlist
# ------------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

CHECK = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan_shift.py")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
SIMULATOR = os.environ.get("CHECK_SIMULATOR", "")

REPORT = """\
chain  0  clk_core       3 flops  first f0  last f2
chain  1  clk_recon      2 flops  first g0  last g1
"""


def netlist(changes=None):
    changes = changes or {}
    enable = {name: "scan_en" for name in ("f0", "f1", "f2", "g0", "g1")}
    enable.update(changes.get("enable", {}))
    g1_input = changes.get("g1_input", "g0_q")
    inverter = changes.get("inverter", "INVx1_ASAP7_75t_L")
    return f"""\
module tiny (clk_core, clk_recon, scan_en, scan_in, scan_out);
 input clk_core;
 input clk_recon;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_q;
 wire f1_d;
 wire f1_q;
 wire f2_q;
 wire g0_q;
 wire g1_q;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk_core), .QN(f0_q), .D(f2_q), .SE({enable['f0']}), .SI(scan_in[0]));
 {inverter} inv (.A(f0_q), .Y(f1_d));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk_core), .QN(f1_q), .D(f0_q), .SE({enable['f1']}), .SI(f1_d));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk_core), .QN(f2_q), .D(f1_q), .SE({enable['f2']}), .SI(f1_q));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(f2_q), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L g0 (.CLK(clk_recon), .QN(g0_q), .D(g1_q), .SE({enable['g0']}), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L g1 (.CLK(clk_recon), .QN(g1_q), .D(g0_q), .SE({enable['g1']}), .SI({g1_input}));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(g1_q), .Y(scan_out[1]));
endmodule
"""


class ScanShiftTest(unittest.TestCase):
    def run_check(self, changes=None, report=REPORT, simulator=None):
        self.assertTrue(SIMULATOR, "CHECK_SIMULATOR is not set: run the tests through make")
        self.assertTrue(os.path.isdir(CELL_MODELS), f"no cell models in {CELL_MODELS}")
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("tiny.v", netlist(changes)), ("chains.txt", report)):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            result = subprocess.run(
                [sys.executable, CHECK, "--netlist", paths["tiny.v"], "--chains", paths["chains.txt"],
                 "--cell-models", CELL_MODELS, "--simulator", simulator or SIMULATOR,
                 "--work", os.path.join(folder, "work")],
                capture_output=True, text=True)
        return result.returncode, result.stdout

    def assert_fails(self, text, **options):
        code, output = self.run_check(**options)
        self.assertEqual(code, 1, output)
        self.assertIn(text, output)

    def test_good_chains_pass(self):
        code, output = self.run_check()
        self.assertEqual(code, 0, output)

    # Timing repair may size a chain inverter up to a clock inverter cell
    def test_clock_inverter_in_chain_passes(self):
        code, output = self.run_check(changes={"inverter": "CKINVDCx20_ASAP7_75t_L"})
        self.assertEqual(code, 0, output)
        self.assertIn("2 of 2 chains shift exactly", output)

    def test_flop_out_of_shift(self):
        self.assert_fails("chain 0: 0 early and", changes={"enable": {"f1": "low"}})

    def test_report_length(self):
        self.assert_fails("3 flops in the netlist, 4 in the report", report=REPORT.replace("  3 flops", "  4 flops"))

    def test_broken_chain(self):
        self.assert_fails("could not run: chain 1", changes={"g1_input": "low"})

    def test_missing_simulator(self):
        self.assert_fails("could not run", simulator="no-such-simulator {files}")


if __name__ == "__main__":
    unittest.main()

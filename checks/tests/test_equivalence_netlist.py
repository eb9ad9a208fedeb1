# ------------------------------------------------------------------------------
# test_equivalence_netlist.py : clock gate copies merged on small netlists
# ------------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

FOLDER = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(FOLDER, "tools", "equivalence_netlist.py")

HEADER = """module top (clk,
    enable,
    scan_en,
    scan_out,
    q);
  input clk;
  input enable;
  input scan_en;
  output [0:0] scan_out;
  output q;

  wire enable_buffered;
  wire gated;
  wire clk_branch;
  wire \\u_ram_clk_clock_gated ;
  wire ram_clock;
"""

UNIT_GATE = """ ICGx1_ASAP7_75t_R \\u_unit.gate  (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated));
"""

COPY = """ BUFx4_ASAP7_75t_L clock_feed (.A(clk),
    .Y(clk_branch));
 BUFx2_ASAP7_75t_L enable_buffer (.A({enable_source}),
    .Y(enable_buffered));
 ICGx5_ASAP7_75t_L \\u_ram_clk_clock_gate  (.ENA(enable_buffered),
    .GCLK(\\u_ram_clk_clock_gated ),
    .SE(scan_en),
    .CLK(clk_branch));
 BUFx8_ASAP7_75t_L clock_driver (.A(\\u_ram_clk_clock_gated ),
    .Y(ram_clock));
 DFFHQNx1_ASAP7_75t_L q_reg (.CLK(gated),
    .D(ram_clock),
    .QN(q));
endmodule
"""


def merge(text):
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "in.v")
        target = os.path.join(folder, "out.v")
        with open(source, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, "--merge-gate-copies", source, target],
                                capture_output=True, text=True)
        output = ""
        if result.returncode == 0:
            with open(target) as handle:
                output = handle.read()
        return result, output


class MergeGateCopiesTest(unittest.TestCase):

    def test_copy_behind_buffers_is_merged(self):
        result, output = merge(HEADER + UNIT_GATE + COPY.format(enable_source="enable"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("1 clock gate copies merged", result.stdout)
        self.assertNotIn("u_ram_clk_clock_gate", output)
        self.assertIn("clock_driver (.A(gated )", output)
        self.assertNotIn("output [0:0] scan_out", output)

    def test_copy_with_another_enable_fails(self):
        result, _ = merge(HEADER + UNIT_GATE + COPY.format(enable_source="scan_en"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no clock gate with the inputs", result.stderr)

    def test_copy_without_unit_gate_fails(self):
        result, _ = merge(HEADER + COPY.format(enable_source="enable"))
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()

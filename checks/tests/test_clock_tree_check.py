# ------------------------------------------------------------------------------
# test_clock_tree_check.py : clock tree check on a four-flop layout
# ------------------------------------------------------------------------------

import os
import shlex
import subprocess
import tempfile
import unittest

CHECK = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "clock_tree_check.tcl")
LAYOUT_TOOL = os.environ.get("CHECK_LAYOUT", "")
KIT_VARIABLES = ("TECH_LEF", "CELL_LEFS", "LIBS_SS", "LIBS_FF", "RC_SCRIPT")

# Flop r0 and q0 hang on their clock pins; r1 and r2 sit 40 um away behind
# three buffers, so clk_core has a clear insertion delay and skew.
DEF = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
TRACKLINES
COMPONENTS 7 ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - b0 BUFx2_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - b1 BUFx2_ASAP7_75t_L + PLACED ( 20000 0 ) N ;
    - b2 BUFx2_ASAP7_75t_L + PLACED ( 40000 0 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 0 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 0 ) N ;
    - q0 DFFHQNx1_ASAP7_75t_L + PLACED ( 50004 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 0 2700 ) N ;
    - clk_recon + NET clk_recon + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 54000 2700 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( r0 CLK ) ( b0 A ) + USE CLOCK ;
    - tree_1 ( b0 Y ) ( b1 A ) + USE CLOCK ;
    - tree_2 ( b1 Y ) ( b2 A ) + USE CLOCK ;
    - tree_3 ( b2 Y ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK ;
    - clk_recon ( PIN clk_recon ) ( q0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
"""

# Track offsets and pitches (nm) of the kit, one pitch for M2 in place of its
# row pattern
PITCHES = {"M1": (9, 36, 9, 36), "M2": (9, 36, 45, 36), "M3": (9, 36, 9, 36), "M4": (9, 36, 12, 48),
           "M5": (12, 48, 12, 48), "M6": (12, 48, 16, 64), "M7": (16, 64, 16, 64), "M8": (116, 80, 116, 80),
           "M9": (116, 80, 116, 80)}
TRACKS = "".join(
    f"TRACKS X {x_offset} DO {54000 // x_pitch} STEP {x_pitch} LAYER {layer} ;\n"
    f"TRACKS Y {y_offset} DO {5400 // y_pitch} STEP {y_pitch} LAYER {layer} ;\n"
    for layer, (x_offset, x_pitch, y_offset, y_pitch) in PITCHES.items())

SDC = """\
create_clock -name clk_core -period 1176.5 [get_ports clk_core]
create_clock -name clk_recon -period 1428.6 [get_ports clk_recon]
"""


class ClockTreeCheckTest(unittest.TestCase):
    def run_check(self, limits, database="tiny.def"):
        self.assertTrue(LAYOUT_TOOL, "CHECK_LAYOUT is not set: run the tests through make")
        for name in KIT_VARIABLES:
            self.assertTrue(os.environ.get(name), f"{name} is not set: run the tests through make")
        with tempfile.TemporaryDirectory() as folder:
            for name, text in (("tiny.def", DEF.replace("TRACKLINES\n", TRACKS)), ("tiny.sdc", SDC)):
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(text)
            environment = dict(os.environ, CHECK_DB=os.path.join(folder, database),
                               CHECK_SDC=os.path.join(folder, "tiny.sdc"), CHECK_SPEF="",
                               CHECK_LIMITS=limits, FLOW_OUT=folder, MACRO_LEFS="", MACRO_LIBS="")
            result = subprocess.run(shlex.split(LAYOUT_TOOL) + [CHECK], capture_output=True, text=True,
                                    env=environment, cwd=folder)
        return result.returncode, result.stdout + result.stderr

    def test_within_limits(self):
        code, output = self.run_check("clk_core=1000 clk_recon=1000")
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"clk_core\s+3\s")

    def test_insertion_over_limit(self):
        code, output = self.run_check("clk_core=10 clk_recon=1000")
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL clk_core: insertion delay", output)

    def test_skew_within_limit(self):
        code, output = self.run_check("clk_core=1000/1000 clk_recon=1000/1000")
        self.assertEqual(code, 0, output)

    def test_skew_over_limit(self):
        code, output = self.run_check("clk_core=1000/1 clk_recon=1000")
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL clk_core: skew", output)
        self.assertNotIn("FAIL clk_recon", output)

    def test_malformed_skew_limit(self):
        code, output = self.run_check("clk_core=1000/fast")
        self.assertNotEqual(code, 0, output)
        self.assertIn("could not run: skew limit 'fast'", output)

    def test_missing_database(self):
        code, output = self.run_check("clk_core=1000", database="none.odb")
        self.assertNotEqual(code, 0, output)
        self.assertIn("could not run: no database", output)


if __name__ == "__main__":
    unittest.main()

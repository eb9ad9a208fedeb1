# ------------------------------------------------------------------------------
# test_cell_checks.py : utilization, hold and SLVT shares on a made-up DEF
# ------------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

FOLDER = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Core 100 x 100 um less a 20 x 20 um keep-out. Sixteen 100 um2 cells and a
# 3,584 um2 macro give exactly 54%.
LEF = """\
MACRO fakeram_test
  SIZE 44.800 BY 80.000 ;
END fakeram_test
MACRO BUFx2_ASAP7_75t_L
  SIZE 10.000 BY 10.000 ;
END BUFx2_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_SL
  SIZE 10.000 BY 10.000 ;
END BUFx2_ASAP7_75t_SL
MACRO INVx1_ASAP7_75t_L
  SIZE 10.000 BY 10.000 ;
END INVx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  SIZE 1.000 BY 10.000 ;
END TAPCELL_ASAP7_75t_L
"""


def layout(cells=16, hold=0, slvt=0, keepout=True, master="BUFx2_ASAP7_75t_L"):
    rows = "".join(f"ROW ROW_{index} core 0 {index * 10000} N DO 1000 BY 1 STEP 100 0 ;\n"
                   for index in range(10))
    components = ["- u_ram fakeram_test + FIXED ( 50000 10000 ) N ;", "- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;"]
    for index in range(cells):
        name = f"hold{index + 1}" if index < hold else f"u_cell_{index}"
        flavour = master.replace("_L", "_SL") if index >= cells - slvt else master
        components.append(f"- {name} {flavour} + PLACED ( {index * 2000} 0 ) N ;")
    blockages = ["- LAYER M1 RECT ( 30000 20000 ) ( 50000 40000 ) ;"]
    if keepout:
        blockages.append("- PLACEMENT RECT ( 30000 20000 ) ( 50000 40000 ) ;")
    return ("VERSION 5.8 ;\nDESIGN test ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n" + rows +
            f"COMPONENTS {len(components)} ;\n    " + "\n    ".join(components) + "\nEND COMPONENTS\n" +
            f"BLOCKAGES {len(blockages)} ;\n    " + "\n    ".join(blockages) + "\nEND BLOCKAGES\n" +
            "NETS 0 ;\nEND NETS\nEND DESIGN\n")


class CellChecksTest(unittest.TestCase):
    def run_check(self, script, arguments, layouts):
        with tempfile.TemporaryDirectory() as folder:
            paths = {"lef": os.path.join(folder, "cells.lef")}
            with open(paths["lef"], "w") as handle:
                handle.write(LEF)
            for name, text in layouts.items():
                paths[name] = os.path.join(folder, f"{name}.def")
                with open(paths[name], "w") as handle:
                    handle.write(text)
            command = [sys.executable, os.path.join(FOLDER, script)] + [
                paths.get(word, word) for word in arguments]
            result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout

    def utilization(self, floorplan, final=None):
        return self.run_check("utilization_check.py", ["--floorplan", "floorplan", "--final", "final", "--lef", "lef"],
                              {"floorplan": floorplan, "final": final or floorplan})

    def hold(self, text):
        return self.run_check("hold_share_check.py", ["--def", "final", "--lef", "lef"], {"final": text})

    def slvt(self, text):
        return self.run_check("slvt_share_check.py", ["--def", "final"], {"final": text})

    def test_utilization_on_target(self):
        code, output = self.utilization(layout())
        self.assertEqual(code, 0, output)
        self.assertIn("0.5400", output)

    def test_utilization_off_target(self):
        code, output = self.utilization(layout(cells=24))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL starting utilization 0.6233", output)

    def test_utilization_without_keepout(self):
        code, output = self.utilization(layout(keepout=False))
        self.assertEqual(code, 1, output)
        self.assertIn("could not run: no placement blockage", output)

    def test_hold_share_within_limit(self):
        code, output = self.hold(layout(hold=1))
        self.assertEqual(code, 0, output)
        self.assertIn("hold share 6.25 %", output)

    def test_hold_share_over_limit(self):
        code, output = self.hold(layout(hold=2))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL hold buffers take 12.50 %", output)

    def test_hold_name_on_other_cell(self):
        code, output = self.hold(layout(hold=1, master="INVx1_ASAP7_75t_L"))
        self.assertEqual(code, 1, output)
        self.assertIn("could not run: hold1 is named as a hold buffer", output)

    def test_slvt_share_within_limit(self):
        code, output = self.slvt(layout(slvt=5))
        self.assertEqual(code, 0, output)
        self.assertIn("SLVT share 31.25 %", output)

    def test_slvt_share_over_limit(self):
        code, output = self.slvt(layout(slvt=6))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL SLVT cells are 37.50 %", output)

    def test_slvt_unknown_flavour(self):
        code, output = self.slvt(layout().replace("u_cell_3 BUFx2_ASAP7_75t_L", "u_cell_3 BUFx2_OTHER"))
        self.assertEqual(code, 1, output)
        self.assertIn("could not run: u_cell_3: no threshold flavour", output)


if __name__ == "__main__":
    unittest.main()

# ------------------------------------------------------------------------------
# test_macro_place_check.py : macro placement against a made-up start DEF
# ------------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

FOLDER = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MACROS = {
    "u_ram_a": ("fakeram_256x64", "FIXED", 10000, 20000, "N"),
    "u_ram_b": ("fakeregfile_64x64", "FIXED", 60000, 20000, "FN"),
}


def layout(macros=None, scale=1000):
    macros = MACROS if macros is None else macros
    components = [f"- {name} {master} + {status} ( {x} {y} ) {orient} ;"
                  for name, (master, status, x, y, orient) in macros.items()]
    components.append("- u_cell BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;")
    return (f"VERSION 5.8 ;\nDESIGN test ;\nUNITS DISTANCE MICRONS {scale} ;\n"
            "DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
            "ROW ROW_0 core 0 0 N DO 1000 BY 1 STEP 100 0 ;\n"
            f"COMPONENTS {len(components)} ;\n    " + "\n    ".join(components) + "\nEND COMPONENTS\n"
            "NETS 0 ;\nEND NETS\nEND DESIGN\n")


def changed(name, **fields):
    macros = dict(MACROS)
    master, status, x, y, orient = macros[name]
    values = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    values.update(fields)
    macros[name] = (values["master"], values["status"], values["x"], values["y"], values["orient"])
    return macros


class MacroPlaceCheckTest(unittest.TestCase):
    def run_check(self, start, final):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, text in (("start", start), ("final", final)):
                paths.append(os.path.join(folder, f"{name}.def"))
                with open(paths[-1], "w") as handle:
                    handle.write(text)
            command = [sys.executable, os.path.join(FOLDER, "macro_place_check.py"),
                       "--start", paths[0], "--def", paths[1]]
            result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_unchanged(self):
        code, output = self.run_check(layout(), layout())
        self.assertEqual(code, 0, output)
        self.assertIn("macros 2 in the start layout, 0 changed", output)

    def test_moved(self):
        code, output = self.run_check(layout(), layout(changed("u_ram_a", x=10054)))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL u_ram_a stands FIXED at (10.054, 20.000) N, was FIXED at (10.000, 20.000) N", output)

    def test_flipped(self):
        code, output = self.run_check(layout(), layout(changed("u_ram_b", orient="N")))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL u_ram_b stands", output)

    def test_unfixed(self):
        code, output = self.run_check(layout(), layout(changed("u_ram_b", status="PLACED")))
        self.assertEqual(code, 1, output)
        self.assertIn("PLACED at (60.000, 20.000) FN, was FIXED", output)

    def test_missing_and_new(self):
        macros = dict(MACROS)
        macros["u_ram_c"] = macros.pop("u_ram_a")
        code, output = self.run_check(layout(), layout(macros))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL u_ram_a (fakeram_256x64) is missing", output)
        self.assertIn("FAIL u_ram_c (fakeram_256x64) is new", output)

    def test_other_units(self):
        code, output = self.run_check(layout(), layout(scale=2000))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL database units differ", output)

    def test_start_without_macros(self):
        code, output = self.run_check(layout({}), layout())
        self.assertEqual(code, 1, output)
        self.assertIn("could not run", output)


if __name__ == "__main__":
    unittest.main()

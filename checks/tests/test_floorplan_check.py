# ------------------------------------------------------------------------------
# test_floorplan_check.py : floorplan check on a small made-up layout
# ------------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

CHECK = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "floorplan_check.py")

SETTINGS = """\
set utilization            0.54
set keepout_size           20.0
set keepout_x_fraction     0.30
set keepout_y_fraction     0.19
set keepout_top_layer      M7
set edge_pin_layers        {M4 M6}
set south_pin_layers       {M5 M7}
set signal_layers          M2-M7
set clock_layers           M4-M7
set core_chains            1
set recon_chains           1
set scan_flop              SDFH
set sync_first_stage       stage1
set sync_second_stage      stage2
"""

RECORD = """\
band_0_um            0.000 54.000
band_1_um            54.000 108.000
"""

# Core 97.2 x 108 um at (1, 1); a 3,000 um2 macro and 2,442 um2 of cells give
# 53.9% of the core less the keep-out.
LEF = """\
MACRO fakeram_test
  SIZE 48.000 BY 62.500 ;
END fakeram_test
MACRO SDFHx1_ASAP7_75t_L
  SIZE 1.000 BY 0.270 ;
END SDFHx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_L
  SIZE 0.500 BY 0.270 ;
END BUFx2_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_L
  SIZE 0.300 BY 0.270 ;
END INVx1_ASAP7_75t_L
MACRO ICGx1_ASAP7_75t_R
  SIZE 1.500 BY 0.270 ;
END ICGx1_ASAP7_75t_R
MACRO FILL_TEST
  SIZE 20.000 BY 1.000 ;
END FILL_TEST
"""


def layout(changes=None):
    changes = changes or {}
    rows = "".join(
        f"ROW ROW_{index} asap7sc7p5t 1000 {1000 + index * 270} N DO 1800 BY 1 STEP 54 0 ;\n"
        for index in range(400))
    components = {
        "u_ram.macro": "fakeram_test + FIXED ( 50000 45000 ) {orient}".format(orient=changes.get("orient", "N")),
        "u_a.f0": "SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N",
        "u_a.sync.stage1": "SDFHx1_ASAP7_75t_L + PLACED ( 6000 5000 ) N",
        "u_a.sync.stage2": "SDFHx1_ASAP7_75t_L + PLACED ( 7000 5000 ) N",
        "u_a.inv": "INVx1_ASAP7_75t_L + PLACED ( 6500 5270 ) N",
        "u_b.g0": "SDFHx1_ASAP7_75t_L + PLACED ( 90000 5000 ) N",
        "u_b.gate": "ICGx1_ASAP7_75t_R + PLACED ( 91000 5000 ) N",
        "scan_out_buffer_0": "BUFx2_ASAP7_75t_L + PLACED ( 8000 5000 ) N",
    }
    if changes.get("buffered"):
        components["repair_buffer"] = "BUFx2_ASAP7_75t_L + PLACED ( 5500 5270 ) N"
    for index in range(122):
        components[f"fill_{index}"] = f"FILL_TEST + PLACED ( 2000 {45000 + index * 400} ) N"
    if "fill" in changes:
        components["stray"] = "BUFx2_ASAP7_75t_L + PLACED ( {x} {y} ) N".format(**changes["fill"])

    pins = {
        "clk_core": ("M5", 40000, 0),
        "clk_recon": ("M5", 90000, 0),
        "rst_core_n": ("M5", 38000, 0),
        "scan_en": ("M5", 42000, 0),
        "scan_in[0]": ("M5", 10000, 0),
        "scan_in[1]": ("M5", 80000, 0),
        "scan_out[0]": ("M5", 12000, 0),
        "scan_out[1]": ("M5", 82000, 0),
        "se_desc_valid[0]": ("M4", 0, 20000),
        "se_desc_valid[1]": ("M4", 0, 80000),
        "iq_coef_valid[0]": ("M6", 99200, 20000),
        "iq_coef_valid[1]": ("M6", 99200, 80000),
    }
    pins.update(changes.get("pins", {}))
    pin_text = "".join(
        f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
        f"        + LAYER {layer} ( -12 -42 ) ( 12 42 )\n        + PLACED ( {x} {y} ) N ;\n"
        for name, (layer, x, y) in pins.items())

    layers = changes.get("blocked_layers", ["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    blockages = [f"    - LAYER {layer} RECT ( 30000 21000 ) ( 51000 42000 ) ;\n" for layer in layers]
    blockages.append("    - PLACEMENT RECT ( 30000 21000 ) ( 51000 42000 ) ;\n")

    chain0 = changes.get("chain0", ["u_a.f0", "u_a.sync.stage1", "u_a.sync.stage2"])
    nets = [f"    - scan_in[0] ( PIN scan_in[0] ) ( {chain0[0]} SI ) + USE SIGNAL ;\n"]
    for index, (source, target) in enumerate(zip(chain0, chain0[1:])):
        extra = " ( u_a.inv A )" if source == "u_a.sync.stage1" else ""
        if index == 0 and changes.get("buffered"):
            nets.append(f"    - chain_{index} ( {source} QN ) ( repair_buffer A ){extra} + USE SIGNAL ;\n")
            nets.append(f"    - chain_{index}_buffered ( repair_buffer Y ) ( {target} SI ) + USE SIGNAL ;\n")
            continue
        nets.append(f"    - chain_{index} ( {source} QN ) ( {target} SI ){extra} + USE SIGNAL ;\n")
    if "u_a.sync.stage1" in chain0[:-1]:
        nets.append("    - sync_d ( u_a.inv Y ) ( u_a.sync.stage2 D ) + USE SIGNAL ;\n")
    else:
        nets.append("    - sync_d ( u_a.sync.stage1 QN ) ( u_a.inv A ) + USE SIGNAL ;\n")
        nets.append("    - sync_e ( u_a.inv Y ) ( u_a.sync.stage2 D ) + USE SIGNAL ;\n")
    nets.append(f"    - tail_0 ( {chain0[-1]} QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;\n")
    nets.append("    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;\n")
    if not changes.get("no_chain1"):
        nets.append("    - scan_in[1] ( PIN scan_in[1] ) ( u_b.g0 SI ) + USE SIGNAL ;\n")
        nets.append("    - scan_out[1] ( PIN scan_out[1] ) ( u_b.g0 QN ) + USE SIGNAL ;\n")
    clocked = " ".join(f"( {flop} CLK )" for flop in ("u_a.f0", "u_a.sync.stage1", "u_a.sync.stage2"))
    nets.append(f"    - clk_core ( PIN clk_core ) {clocked} + USE CLOCK ;\n")
    nets.append("    - clk_recon ( PIN clk_recon ) ( u_b.gate CLK ) + USE CLOCK ;\n")
    nets.append("    - gated ( u_b.gate GCLK ) ( u_b.g0 CLK ) + USE CLOCK ;\n")

    return (
        "VERSION 5.8 ;\nDESIGN test ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 99200 110000 ) ;\n" + rows +
        f"COMPONENTS {len(components)} ;\n" +
        "".join(f"    - {name} {text} ;\n" for name, text in components.items()) +
        "END COMPONENTS\n" +
        f"PINS {len(pins)} ;\n" + pin_text + "END PINS\n" +
        f"BLOCKAGES {len(blockages)} ;\n" + "".join(blockages) + "END BLOCKAGES\n" +
        f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n")


class FloorplanCheckTest(unittest.TestCase):
    def run_check(self, changes=None, settings=SETTINGS):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("placed.def", layout(changes)), ("settings.tcl", settings),
                               ("floorplan.txt", RECORD), ("cells.lef", LEF)):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            result = subprocess.run(
                [sys.executable, CHECK, "--def", paths["placed.def"], "--settings", paths["settings.tcl"],
                 "--record", paths["floorplan.txt"], "--lef", paths["cells.lef"]],
                capture_output=True, text=True)
        return result.returncode, result.stdout

    def assert_fails(self, text, changes=None, settings=SETTINGS):
        code, output = self.run_check(changes, settings)
        self.assertEqual(code, 1, output)
        self.assertIn(text, output)

    def test_good_layout_passes(self):
        code, output = self.run_check()
        self.assertEqual(code, 0, output)

    def test_utilization_off_target(self):
        self.assert_fails("utilization:", settings=SETTINGS.replace("0.54", "0.60"))

    def test_macro_orientation(self):
        self.assert_fails("not N or FN", {"orient": "FS"})

    def test_missing_routing_blockage(self):
        self.assert_fails("no M5 blockage", {"blocked_layers": ["M1", "M2", "M3", "M4", "M6", "M7"]})

    def test_cell_in_keepout(self):
        self.assert_fails("lies in it", {"fill": {"x": 35000, "y": 30000}})

    def test_pin_in_wrong_band(self):
        self.assert_fails("outside band 1", {"pins": {"se_desc_valid[1]": ("M4", 0, 20000)}})

    def test_pin_on_wrong_edge(self):
        self.assert_fails("not on the west edge", {"pins": {"se_desc_valid[0]": ("M4", 99200, 20000)}})

    def test_pin_layer(self):
        self.assert_fails("not M4 or M6", {"pins": {"se_desc_valid[0]": ("M5", 0, 20000)}})

    # Timing repair may buffer the net between two chain flops
    def test_buffered_chain_passes(self):
        code, output = self.run_check({"buffered": True})
        self.assertEqual(code, 0, output)

    def test_chain_count(self):
        self.assert_fails("1 stitched, 2 wanted", {"no_chain1": True})

    def test_chain_ends_on_first_stage(self):
        self.assert_fails("ends on the first stage",
                          {"chain0": ["u_a.f0", "u_a.sync.stage2", "u_a.sync.stage1"]})

    def test_signal_layers(self):
        self.assert_fails("layers:", settings=SETTINGS.replace("M2-M7", "M2-M9"))


if __name__ == "__main__":
    unittest.main()

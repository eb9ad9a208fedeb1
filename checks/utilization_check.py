#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# utilization_check.py : utilization of the core less the keep-out
# ------------------------------------------------------------------------------

import argparse
import sys

import def_cells

TARGET = 0.54
TOLERANCE = 0.02


def utilization(layout, sizes):
    if not layout.placement_blockages:
        raise ValueError("no placement blockage for the keep-out")
    keepout = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in layout.placement_blockages)
    cells = sum(def_cells.area(sizes, master) for _name, master in layout.cells())
    macros = sum(def_cells.area(sizes, master) for _name, master in layout.macros())
    core = layout.core_area()
    return (cells + macros) / (core - keepout), cells, macros, core, keepout


def main():
    parser = argparse.ArgumentParser(description="Standard cells and macros over the core less the keep-out.")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, held to the target")
    parser.add_argument("--final", help="DEF of a later stage, for its figure")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    arguments = parser.parse_args()

    faults = []
    try:
        sizes = def_cells.read_lef_sizes(arguments.lef)
        print(f"{'stage':<10} {'cells um2':>10} {'macros um2':>10} {'core um2':>10} {'keep-out':>8} {'util':>7}")
        for stage, path in (("floorplan", arguments.floorplan), ("final", arguments.final)):
            if path is None:
                continue
            figure, cells, macros, core, keepout = utilization(def_cells.Layout(path), sizes)
            print(f"{stage:<10} {cells:>10.1f} {macros:>10.1f} {core:>10.1f} {keepout:>8.1f} {figure:>7.4f}")
            if stage == "floorplan" and abs(figure - TARGET) > TOLERANCE:
                faults.append(f"starting utilization {figure:.4f}, target {TARGET} +-{TOLERANCE}")
    except (OSError, ValueError) as error:
        print(f"utilization check: could not run: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    print("utilization check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

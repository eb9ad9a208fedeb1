#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_place_check.py : macros unmoved against a start layout
# ------------------------------------------------------------------------------

import argparse
import sys

import def_cells


def compare(start, final):
    faults = []
    if start.scale != final.scale:
        faults.append(f"database units differ: {start.scale:g} and {final.scale:g} per um")
        return faults
    start_macros = dict(start.macros())
    final_macros = dict(final.macros())
    for name, master in sorted(start_macros.items()):
        if name not in final_macros:
            faults.append(f"{name} ({master}) is missing")
            continue
        if final_macros[name] != master:
            faults.append(f"{name} is a {final_macros[name]}, was a {master}")
        if name not in start.places or name not in final.places:
            faults.append(f"{name} has no placement")
        elif final.places[name] != start.places[name]:
            faults.append(f"{name} stands {format_place(final.places[name], final.scale)}, "
                          f"was {format_place(start.places[name], start.scale)}")
    for name in sorted(set(final_macros) - set(start_macros)):
        faults.append(f"{name} ({final_macros[name]}) is new")
    return faults


def format_place(place, scale):
    status, x, y, orientation = place
    return f"{status} at ({x / scale:.3f}, {y / scale:.3f}) {orientation}"


def main():
    parser = argparse.ArgumentParser(description="Macros of a layout against those of its start layout.")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    arguments = parser.parse_args()

    try:
        start = def_cells.Layout(arguments.start)
        final = def_cells.Layout(arguments.def_file)
        if not start.macros():
            raise ValueError(f"{arguments.start}: no macros")
    except (OSError, ValueError) as error:
        print(f"macro place check: could not run: {error}")
        return 1

    faults = compare(start, final)
    print(f"figure: macros {len(start.macros())} in the start layout, {len(faults)} changed")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("macro place check: FAIL")
        return 1
    print("macro place check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

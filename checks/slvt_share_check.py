#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share_check.py : SLVT cells as a share of all cells
# ------------------------------------------------------------------------------

import argparse
import sys

import def_cells

LIMIT = 0.32


def main():
    parser = argparse.ArgumentParser(description="Count of SLVT cells over all standard cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share allowed")
    arguments = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    try:
        layout = def_cells.Layout(arguments.def_file)
        for name, master in layout.cells():
            match = def_cells.FLAVOUR.search(master)
            if not match:
                raise ValueError(f"{name}: no threshold flavour in {master}")
            counts[match.group(1)] += 1
    except (OSError, ValueError) as error:
        print(f"SLVT share check: could not run: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("SLVT share check: could not run: no standard cells")
        return 1

    share = counts["SL"] / total
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"figure: SLVT share {100 * share:.2f} % (limit {100 * arguments.limit:.0f} %)")
    if share > arguments.limit:
        print(f"FAIL SLVT cells are {100 * share:.2f} % of all cells")
        print("SLVT share check: FAIL")
        return 1
    print("SLVT share check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

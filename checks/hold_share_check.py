#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_share_check.py : hold buffers as a share of cell area
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import def_cells

LIMIT = 0.08
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")

# The repair names every buffer that it inserts for hold hold<N>, and no
# other step uses that stem. Setup repair and placement use other stems.
HOLD_NAME = r"hold\d+"


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers over standard-cell area.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share allowed")
    parser.add_argument("--name", default=HOLD_NAME, help="pattern of hold buffer names")
    arguments = parser.parse_args()

    try:
        sizes = def_cells.read_lef_sizes(arguments.lef)
        layout = def_cells.Layout(arguments.def_file)
        pattern = re.compile(arguments.name)
        total = 0.0
        hold = 0.0
        count = 0
        for name, master in layout.cells():
            cell_area = def_cells.area(sizes, master)
            total += cell_area
            if pattern.fullmatch(name):
                if not BUFFER.match(master):
                    raise ValueError(f"{name} is named as a hold buffer but is a {master}")
                hold += cell_area
                count += 1
        if total == 0:
            raise ValueError("no standard cells")
    except (OSError, ValueError, re.error) as error:
        print(f"hold share check: could not run: {error}")
        return 1

    share = hold / total
    print(f"hold buffers {count}, {hold:.1f} um2 of {total:.1f} um2 standard-cell area")
    print(f"figure: hold share {100 * share:.2f} % (limit {100 * arguments.limit:.0f} %)")
    if share > arguments.limit:
        print(f"FAIL hold buffers take {100 * share:.2f} % of standard-cell area")
        print("hold share check: FAIL")
        return 1
    print("hold share check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

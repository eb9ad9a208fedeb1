# ------------------------------------------------------------------------------
# def_cells.py : cells, rows and keep-outs of a DEF
# ------------------------------------------------------------------------------

import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise ValueError(f"no cell sizes in {' '.join(paths)}")
    return sizes


class Layout:
    """The parts of a DEF before its wiring: rows, components and blockages."""

    def __init__(self, path):
        self.scale = None
        self.rows = []
        self.components = {}
        self.places = {}
        self.placement_blockages = []
        section = None
        pending = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.scale = float(words[3])
                    elif words[0] == "ROW":
                        self.add_row(words)
                    elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                        section = words[0]
                    elif words[0] in ("SPECIALNETS", "NETS"):
                        break
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    if section == "COMPONENTS":
                        self.add_component(pending)
                    else:
                        self.add_blockage(pending)
                    pending = ""
        if self.scale is None:
            raise ValueError(f"{path}: no UNITS line")
        if not self.rows or not self.components:
            raise ValueError(f"{path}: no rows or no components")

    def add_row(self, words):
        # ROW name site x y orient DO count BY 1 STEP step 0 ;
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        self.rows.append((x, y, x + count * step, y))

    def add_component(self, text):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise ValueError(f"component not understood: {text[:80]}")
        self.components[match.group(1)] = match.group(2)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if place:
            self.places[match.group(1)] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))

    def add_blockage(self, text):
        match = re.search(r"-\s+PLACEMENT\b.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            self.placement_blockages.append(tuple(float(value) / self.scale for value in match.groups()))

    def core_area(self):
        """Area of the box round every row, in um2."""
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        heights = sorted({row[1] for row in self.rows})
        if len(heights) < 2:
            raise ValueError("fewer than two row heights")
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        y1 = heights[-1] + row_height
        return (x1 - x0) * (y1 - y0) / self.scale ** 2

    def cells(self):
        """Standard cells that carry logic, as name and master."""
        for name, master in self.components.items():
            if not MACRO.match(master) and not PHYSICAL.match(master):
                yield name, master

    def macros(self):
        return [(name, master) for name, master in self.components.items() if MACRO.match(master)]


def area(sizes, master):
    if master not in sizes:
        raise ValueError(f"no LEF size for {master}")
    width, height = sizes[master]
    return width * height

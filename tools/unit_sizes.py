#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_sizes.py : unit size tables from the synthesis cell report
# ------------------------------------------------------------------------------

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|HB)")

# Scan flop area less the DFFHQNx1 that it replaces (SDFHx1 0.3645 um2,
# DFFHQNx1 0.2916 um2)
SCAN_EXTRA = 0.0729

# Unit, module, function and the plan's estimate of its cells
ENGINE_UNITS = [
    ("Link interface", "cabac_link", "packet demux, bitstream buffer, state register", 1200),
    ("Arithmetic decoder", "cabac_arith", "64-bit window, bins, renormalization, update", 1500),
    ("Context store", "cabac_ctx_store", "context RAMs, read-ahead, forwarding", 1800),
    ("Context selection", "cabac_ctx_select", "context indices, quantizer state, templates", 1800),
    ("Residual sequencer", "cabac_resid_seq", "scan order, passes, bin budget", 900),
    ("Level assembly", "cabac_level_asm", "Rice parameter, remainders, signs, sign hiding", 1300),
    ("Level buffer", "cabac_level_buf", "level RAMs, coded-group map, edge stores, drain", 1000),
    ("Coefficient output", "cabac_coef_out", "8-word asynchronous FIFO, reset handshake", 1100),
]
ENGINE_REST = ("Engine level", "cabac_engine", "clock gates, packet split", None)

FRONT_UNITS = [
    ("Configuration", "cabac_cfg", "packet parsing, per-engine slice settings", 1500),
    ("Context initialization", "cabac_ctx_init", "init table, initialization sequence", 1200),
    ("Snapshot", "cabac_snapshot", "snapshot stores, save and restore", 800),
]
FRONT_REST = ("Pipeline registers", "cabac_front", "one register stage each way to the engines", 1000)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Size:
    def __init__(self):
        self.cells = 0
        self.logic = 0
        self.flops = 0
        self.area = 0.0
        self.macros = 0

    def add(self, other, times=1):
        self.cells += other.cells * times
        self.logic += other.logic * times
        self.flops += other.flops * times
        self.area += other.area * times
        self.macros += other.macros * times

    def scan_area(self):
        return self.area + self.flops * SCAN_EXTRA


def base_name(module):
    return module.split("$")[0]


def parse(path):
    """Return {module: (own Size, {submodule: count}, reported cells)}."""
    modules = {}
    name = None
    in_submodules = False
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                in_submodules = False
                if name == "design hierarchy":
                    name = None
                    continue
                modules[name] = [Size(), {}, None]
                continue
            if name is None:
                continue
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                modules[name][2] = int(fields[0])
            elif len(fields) == 3 and fields[1] == "-" and fields[2] == "submodules":
                in_submodules = True
            elif len(fields) == 3 and fields[1] == "-" and in_submodules:
                modules[name][1][fields[2]] = int(fields[0])
            elif len(fields) == 3 and re.match(r"^\d+$", fields[0]) and re.match(r"^[\d.]+$", fields[1]):
                count, area, cell = int(fields[0]), float(fields[1]), fields[2]
                own = modules[name][0]
                if not STANDARD_CELL.search(cell):
                    own.macros += count
                    continue
                own.cells += count
                own.area += area
                if FLOP.match(cell):
                    own.flops += count
                if not BUFFER_OR_INVERTER.match(cell):
                    own.logic += count
    for module, (own, subs, reported) in modules.items():
        if reported is None:
            raise SystemExit(f"unit_sizes: no cell count for {module}")
        listed = own.cells + own.macros
        if listed != reported:
            raise SystemExit(f"unit_sizes: {module} lists {listed} cells but reports {reported}")
    return modules


def total(modules, module):
    own, subs, _ = modules[module]
    size = Size()
    size.add(own)
    for sub, count in subs.items():
        size.add(total(modules, sub), count)
    return size


def split(modules, parent, units):
    """Sizes of the units below parent, and of the parent's own rest."""
    own, subs, _ = modules[parent]
    sizes = {unit: Size() for unit in units}
    rest = Size()
    rest.add(own)
    for sub, count in subs.items():
        target = sizes.get(base_name(sub), rest)
        target.add(total(modules, sub), count)
    for unit, size in sizes.items():
        if size.cells == 0:
            raise SystemExit(f"unit_sizes: no instance of {unit} under {parent}")
    return sizes, rest


def flat_size(path):
    modules = parse(path)
    if len(modules) != 1:
        raise SystemExit(f"unit_sizes: {path} holds {len(modules)} modules, not one flat design")
    return next(iter(modules.values()))[0]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def number(value):
    return f"{value:,}"


def table(title, headers, rows):
    widths = [max(len(str(row[i])) for row in headers + rows) for i in range(len(headers[0]))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return "\n".join([f".. table:: {title}", "", rule] + [line(row) for row in headers] + [rule]
                     + [line(row) for row in rows] + [rule, ""])


def unit_rows(entries, sizes, rest, copies):
    rows = []
    for unit, module, function, plan in entries:
        size = sizes[module] if module in sizes else rest
        count = copies.get(module, 1)
        name = unit if count == 1 else f"{unit} ({count} copies)"
        rows.append([name, f"``{module}``", function, number(plan) if plan else "none",
                     number(size.cells), number(size.logic), number(size.flops), f"{size.area:,.1f}"])
    return rows


def size_row(name, size):
    return [name, number(size.cells), number(size.logic), number(size.flops), f"{size.area:,.1f}",
            f"{size.scan_area():,.1f}", number(size.macros)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="cell report of the build with every module kept")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--flat", help="cell report of the flat build, for comparison")
    parser.add_argument("--flat-name", default="flat synthesis", help="name of the flat build in its row")
    arguments = parser.parse_args()

    modules = parse(arguments.report)
    top = [name for name, (_, subs, _) in modules.items()
           if not any(name in other[1] for other in modules.values())]
    if len(top) != 1:
        raise SystemExit(f"unit_sizes: no single top module ({', '.join(top)})")
    top = top[0]

    # The derivative's top wraps the block, so the engines sit one level down
    holders = [name for name, (_, subs, _) in modules.items() if subs.get("cabac_engine")]
    if len(holders) != 1:
        raise SystemExit("unit_sizes: no single module holds the cabac_engine copies")
    engine_count = modules[holders[0]][1]["cabac_engine"]
    front_copies = {base_name(sub): 0 for sub in modules["cabac_front"][1]}
    for sub, count in modules["cabac_front"][1].items():
        front_copies[base_name(sub)] += count

    engine_sizes, engine_rest = split(modules, "cabac_engine", [entry[1] for entry in ENGINE_UNITS])
    front_sizes, front_rest = split(modules, "cabac_front", [entry[1] for entry in FRONT_UNITS])
    engine = total(modules, "cabac_engine")
    front = total(modules, "cabac_front")
    block = total(modules, top)
    top_level = Size()
    top_level.add(block)
    top_level.add(engine, -engine_count)
    top_level.add(front, -1)

    if engine_sizes["cabac_level_buf"].macros == 0:
        raise SystemExit("unit_sizes: the level buffer holds no macro, so the macros were not found")

    header = ["Unit", "Module", "Function", "Plan", "Cells", "Without buffers", "Flip-flops", "Area"]
    subheader = ["", "", "", "(cells)", "", "and inverters", "", "(um2)"]
    out = [".. generated by tools/unit_sizes.py from the cell report of make units, do not edit", ""]
    out.append("The units of one engine are listed below.")
    out.append("")
    rows = unit_rows(ENGINE_UNITS + [ENGINE_REST], engine_sizes, engine_rest, {})
    out.append(table("Units of one engine", [header, subheader], rows))
    out.append("The units of the front are listed below.")
    out.append("")
    rows = unit_rows(FRONT_UNITS + [FRONT_REST], front_sizes, front_rest, front_copies)
    out.append(table("Units of the front", [header, subheader], rows))

    header = ["Part", "Cells", "Without buffers", "Flip-flops", "Area", "Area with", "Macros"]
    subheader = ["", "", "and inverters", "", "(um2)", "scan flops (um2)", ""]
    engines = Size()
    engines.add(engine, engine_count)
    rows = [size_row("One engine", engine), size_row(f"{engine_count} engines", engines),
            size_row("Front", front), size_row("Top level", top_level), size_row("Block", block)]
    if arguments.flat:
        rows.append(size_row(f"Block, {arguments.flat_name}", flat_size(arguments.flat)))
    out.append("The parts of the block add up as given below.")
    out.append("")
    out.append(table("Sizes of the block", [header, subheader], rows))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

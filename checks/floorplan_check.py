#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_check.py : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import re
import sys

SIGNAL_TOP = 7
UTILIZATION_TOLERANCE = 0.02
SOUTH_PREFIXES = ("clk_", "rst_", "scan_")
OUTPUT_PINS = {"GCLK", "Y"}
INPUT_PINS = {"GCLK": "CLK", "Y": "A"}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    design["die"] = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale,
                     float(step) / scale))
    design["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components[name] = (master, float(x) / scale, float(y) / scale, orientation, status)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components[name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None, "UNPLACED")
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place and layer:
            pins[name.group(1)] = (float(place.group(1)) / scale, float(place.group(2)) / scale, layer.group(1))
        elif name:
            pins[name.group(1)] = None
    design["pins"] = pins

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        match = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            layer = match.group(2) or "PLACEMENT"
            blockages.append((layer, [float(value) / scale for value in match.groups()[2:]]))
    design["blockages"] = blockages

    nets = {}
    routed_layers = set()
    for entry in section(text, "NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def core_box(design):
    if not design["rows"]:
        raise ValueError("no rows")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    height = min(b[1] - a[1] for a, b in zip(sorted(design["rows"], key=lambda r: r[1]),
                                             sorted(design["rows"], key=lambda r: r[1])[1:])
                 if b[1] > a[1])
    return (x0, y0, x1, y1 + height), height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checker:
    def __init__(self, design, settings, sizes, record):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.record = record
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def keepout(self):
        core, row_height = core_box(self.design)
        width = core[2] - core[0]
        height = core[3] - core[1]
        site = self.design["rows"][0][3]
        size = self.settings["keepout_size"]
        x = round(self.settings["keepout_x_fraction"] * width / site) * site
        y = round(self.settings["keepout_y_fraction"] * height / row_height) * row_height
        box = (core[0] + x, core[1] + y,
               core[0] + x + round(size / site) * site, core[1] + y + round(size / row_height) * row_height)
        return core, box

    def check_utilization(self, floorplan):
        core, box = self.keepout()
        area = 0.0
        for name, (master, *_rest) in floorplan["components"].items():
            if master.startswith("TAPCELL"):
                continue
            scan = re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", master)
            if scan not in self.sizes:
                self.fail(f"utilization: no LEF size for {scan}")
                return
            width, height = self.sizes[scan]
            area += width * height
        free = (core[2] - core[0]) * (core[3] - core[1]) - (box[2] - box[0]) * (box[3] - box[1])
        utilization = area / free
        target = self.settings["utilization"]
        self.notes.append(f"starting utilization {utilization:.4f} (target {target:.2f})")
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization: {utilization:.4f} at the floorplan, outside {target:.2f} +-{UTILIZATION_TOLERANCE}")

    def check_keepout(self):
        core, box = self.keepout()
        self.notes.append("keep-out at ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*box))
        top = layer_number(self.settings["keepout_top_layer"])
        needed = {"PLACEMENT"} | {f"M{level}" for level in range(1, top + 1)}
        found = {layer for layer, rect in self.design["blockages"] if covers(rect, box)}
        for layer in sorted(needed - found):
            self.fail(f"keep-out: no {layer} blockage covers it")
        for name, (master, x, y, _orientation, _status) in self.design["components"].items():
            if x is None or master not in self.sizes:
                continue
            width, height = self.sizes[master]
            if overlaps((x, y, x + width, y + height), box):
                self.fail(f"keep-out: {name} ({master}) lies in it")

    def check_macros(self):
        count = 0
        for name, (master, x, _y, orientation, status) in self.design["components"].items():
            if not re.match(r"fake(ram|regfile)", master):
                continue
            count += 1
            if orientation not in ("N", "FN"):
                self.fail(f"macro: {name} stands in {orientation}, not N or FN")
            if status not in ("FIXED", "FIRM"):
                self.fail(f"macro: {name} is {status}, not fixed")
        if count == 0:
            self.fail("macro: none found")

    def bands(self):
        bands = []
        for key, value in self.record.items():
            match = re.fullmatch(r"band_(\d+)_um", key)
            if match:
                bottom, top = (float(part) for part in value.split())
                bands.append((int(match.group(1)), bottom, top))
        return [(bottom, top) for _index, bottom, top in sorted(bands)]

    def check_pins(self):
        core, _box = self.keepout()
        die = self.design["die"]
        bands = self.bands()
        if not bands:
            self.fail("pins: the floorplan record has no bands")
            return
        edge_layers = self.settings["edge_pin_layers"].split()
        south_layers = self.settings["south_pin_layers"].split()
        buses = {}
        for name in self.design["pins"]:
            match = re.fullmatch(r"((?:se|iq)_\w+?)(?:\[(\d+)\])?", name)
            if match:
                buses.setdefault(match.group(1), []).append(int(match.group(2) or 0))
        for name, place in self.design["pins"].items():
            if place is None:
                self.fail(f"pins: {name} is not placed")
                continue
            x, y, layer = place
            if layer_number(layer) is None or layer_number(layer) > SIGNAL_TOP:
                self.fail(f"pins: {name} on {layer}, above M{SIGNAL_TOP}")
            match = re.fullmatch(r"((se|iq)_\w+?)(?:\[(\d+)\])?", name)
            if match:
                base, prefix, index = match.group(1), match.group(2), int(match.group(3) or 0)
                width = (max(buses[base]) + 1) // len(bands)
                engine = index // width
                edge_x = die[0] if prefix == "se" else die[2]
                if abs(x - edge_x) > 0.5:
                    self.fail(f"pins: {name} not on the {'west' if prefix == 'se' else 'east'} edge")
                bottom, top = bands[engine]
                if not core[1] + bottom <= y <= core[1] + top:
                    self.fail(f"pins: {name} at y {y:.2f} outside band {engine}")
                if layer not in edge_layers:
                    self.fail(f"pins: {name} on {layer}, not {' or '.join(edge_layers)}")
            elif name.startswith(SOUTH_PREFIXES):
                if abs(y - die[1]) > 0.5:
                    self.fail(f"pins: {name} not on the south edge")
                if layer not in south_layers:
                    self.fail(f"pins: {name} on {layer}, not {' or '.join(south_layers)}")
            else:
                self.fail(f"pins: {name} has no edge rule")

    def check_layers(self):
        for setting in ("signal_layers", "clock_layers"):
            low, high = (layer_number(part) for part in self.settings[setting].split("-"))
            if low is None or high is None or low < 1 or high > SIGNAL_TOP:
                self.fail(f"layers: {setting} {self.settings[setting]} outside M1-M{SIGNAL_TOP}")
        for layer in self.design["routed_layers"]:
            if layer_number(layer) > SIGNAL_TOP:
                self.fail(f"layers: signal wiring on {layer}")

    def clock_of(self, flop, pin_nets, drivers):
        net = pin_nets.get((flop, "CLK"))
        for _depth in range(32):
            if net is None:
                return None
            ports = [pin for component, pin in self.design["nets"][net] if component == "PIN"]
            for port in ports:
                if port.startswith("clk_"):
                    return port
            driver = drivers.get(net)
            if driver is None:
                return None
            net = pin_nets.get((driver[0], INPUT_PINS[driver[1]]))
        return None

    # Scan inputs and ports behind a net. Timing repair may put buffers and
    # inverters into a chain, and the chain ends in an AND gate with the
    # scan enable.
    def behind(self, net, pin_nets, flops):
        loads = []
        ports = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in self.design["nets"].get(net, []):
                if component == "PIN":
                    ports.append(pin)
                    continue
                master = self.design["components"].get(component, ("",))[0]
                if pin == "SI" and component in flops:
                    loads.append(component)
                elif pin == "A" and re.match(r"((CK)?INV|BUF|HB|AND2)", master):
                    pending.append(pin_nets.get((component, "Y")))
        return loads, ports

    def check_chains(self):
        pin_nets = {}
        drivers = {}
        for net, connections in self.design["nets"].items():
            for component, pin in connections:
                pin_nets[(component, pin)] = net
                if pin in OUTPUT_PINS and component != "PIN":
                    drivers[net] = (component, pin)
        scan_master = self.settings["scan_flop"]
        flops = {name for name, entry in self.design["components"].items() if entry[0].startswith(scan_master)}
        first = self.settings["sync_first_stage"]
        second = self.settings["sync_second_stage"]

        chains = {}
        reached = set()
        for port in sorted(self.design["pins"]):
            match = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if not match:
                continue
            chain = int(match.group(1))
            net = pin_nets.get(("PIN", port))
            members = []
            while net is not None:
                loads, _ports = self.behind(net, pin_nets, flops)
                if len(loads) != 1:
                    break
                flop = loads[0]
                if flop in reached:
                    self.fail(f"chains: {flop} is reached twice")
                    break
                reached.add(flop)
                members.append(flop)
                net = pin_nets.get((flop, "QN"))
            if not members:
                continue
            chains[chain] = members
            _loads, ports = self.behind(pin_nets.get((members[-1], "QN")), pin_nets, flops)
            if f"scan_out[{chain}]" not in ports:
                self.fail(f"chains: chain {chain} does not reach scan_out[{chain}]")
            if first in members[-1].split(".")[-1]:
                self.fail(f"chains: chain {chain} ends on the first stage {members[-1]}")

        expected = int(self.settings["core_chains"] + self.settings["recon_chains"])
        if len(chains) != expected:
            self.fail(f"chains: {len(chains)} stitched, {expected} wanted")
        missing = flops - reached
        if missing:
            self.fail(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")

        split = {}
        for chain, members in chains.items():
            clocks = {self.clock_of(flop, pin_nets, drivers) for flop in members}
            if len(clocks) != 1 or None in clocks:
                self.fail(f"chains: chain {chain} mixes clocks {sorted(str(c) for c in clocks)}")
                continue
            clock = clocks.pop()
            split[clock] = split.get(clock, 0) + 1
        self.notes.append(f"chains per clock: {split}")
        for clock, setting in (("clk_core", "core_chains"), ("clk_recon", "recon_chains")):
            if split.get(clock, 0) != int(self.settings[setting]):
                self.fail(f"chains: {split.get(clock, 0)} on {clock}, {int(self.settings[setting])} wanted")

        # Inverters and buffers between the stages are looked through.
        for flop in flops:
            if f".{first}" not in flop:
                continue
            partner = flop.replace(f".{first}", f".{second}")
            loads = set()
            pending = [pin_nets.get((flop, "QN"))]
            while pending:
                net = pending.pop()
                for component, pin in self.design["nets"].get(net, []):
                    if component == flop or pin in OUTPUT_PINS:
                        continue
                    master = self.design["components"].get(component, ("",))[0]
                    if pin == "A" and re.match(r"(INV|BUF|HB)", master):
                        pending.append(pin_nets.get((component, "Y")))
                    else:
                        loads.add(component)
            if loads != {partner}:
                self.fail(f"chains: first stage {flop} feeds {sorted(loads)[:3]}, not only {partner}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split(None, 1)
            if len(parts) == 2:
                record[parts[0]] = parts[1].strip()
    return record


def run(arguments):
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    sizes = read_lef_sizes(arguments.lef)
    record = read_record(arguments.record)
    design = read_def(arguments.def_file)
    floorplan = read_def(arguments.floorplan) if arguments.floorplan else design
    checker = Checker(design, settings, sizes, record)
    for check in (lambda: checker.check_utilization(floorplan), checker.check_keepout,
                  checker.check_macros, checker.check_pins, checker.check_layers, checker.check_chains):
        check()
    return checker


def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed and stitched DEF")
    parser.add_argument("--floorplan", help="DEF at the floorplan, for the starting utilization")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings.tcl, then any file that replaces some of its values")
    parser.add_argument("--record", required=True, help="floorplan.txt of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    arguments = parser.parse_args()
    try:
        checker = run(arguments)
    except (OSError, ValueError, KeyError, AttributeError, ZeroDivisionError) as error:
        print(f"floorplan check: could not run: {error}")
        return 1
    for note in checker.notes:
        print(f"note: {note}")
    for fault in checker.faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + ("FAIL" if checker.faults else "PASS"))
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equivalence_netlist.py : netlist copy for eqcheck
# ------------------------------------------------------------------------------

import argparse
import re

PORT = "scan_out"

# The clock tree stage copies a unit's clock gate beside each macro clock pin
# (cells named *_clock_gate). eqcheck takes each copy for a register without
# a partner and gives no answer, so a routed netlist is compared with every
# copy merged into its unit's gate. A copy is merged only where its enable,
# test enable and clock reach the same nets as one gate's through buffers
# alone, and the merge fails otherwise.
COPY_SUFFIX = "_clock_gate"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")


def strip(text):
    header_end = text.index(");")
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    if PORT not in names:
        raise SystemExit(f"equivalence_netlist: port {PORT} not in the module header")
    kept = [name for name in names if name != PORT]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept)
    body = text[header_end:]
    body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + PORT + r"\s*;",
                          r"\1wire\2 " + PORT + ";", body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"equivalence_netlist: no output declaration of {PORT}")
    return header + body


def net_pattern(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$\[])")


def merge_gate_copies(text):
    header_end = text.index(");") + 2
    statements = text[header_end:].split(";")

    # Buffers and clock gates with their pins
    cells = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        if master.startswith("BUF") or master.startswith("ICG"):
            cells[name.strip()] = (index, master, {pin: net.strip() for pin, net in PIN.findall(pins)})

    buffer_input = {pins["Y"]: pins["A"] for _, master, pins in cells.values() if master.startswith("BUF")}

    def source(net):
        while net in buffer_input:
            net = buffer_input[net]
        return net

    def inputs(name):
        pins = cells[name][2]
        return tuple(source(pins[pin]) for pin in ("ENA", "SE", "CLK"))

    gates = [name for name, (_, master, _) in cells.items() if master.startswith("ICG")]
    copies = [name for name in gates if name.endswith(COPY_SUFFIX)]
    units = {}
    for name in gates:
        if name not in copies:
            units.setdefault(inputs(name), name)

    # Each copy's output net takes its unit gate's output net
    renames = []
    removed = set()
    for name in copies:
        unit = units.get(inputs(name))
        if unit is None:
            raise SystemExit(f"equivalence_netlist: no clock gate with the inputs of {name}")
        renames.append((cells[name][2]["GCLK"], cells[unit][2]["GCLK"]))
        removed.add(cells[name][0])

    declared = {copy_net for copy_net, _ in renames}
    for index, statement in enumerate(statements):
        words = statement.split()
        if len(words) == 2 and words[0] == "wire" and words[1] in {net.strip() for net in declared}:
            removed.add(index)

    kept = [statement for index, statement in enumerate(statements) if index not in removed]
    body = ";".join(kept)
    for copy_net, unit_net in renames:
        body, count = net_pattern(copy_net).subn(unit_net.replace("\\", "\\\\"), body)
        if count == 0:
            raise SystemExit(f"equivalence_netlist: output net {copy_net} of a gate copy not found")
    print(f"equivalence_netlist: {len(copies)} clock gate copies merged into their units' gates")
    return text[:header_end] + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--merge-gate-copies", action="store_true")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    text = strip(text)
    if args.merge_gate_copies:
        text = merge_gate_copies(text)
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py : shift a pattern through every scan chain
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import gate_netlist

PATTERN_BITS = 64
SHIFT_PERIOD_NS = 10.0
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_")
ENABLE_GATE = re.compile(r"AND2x\d+_ASAP7_75t_")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

def connectivity(design, outputs):
    loads = {}
    for name, (master, pins) in design.instances.items():
        if master not in outputs:
            raise CheckError(f"no model for {master} ({name})")
        for pin, net in pins.items():
            if pin not in outputs[master] and net:
                loads.setdefault(net, []).append((name, pin))
    return loads


def from_scan_enable(design, net):
    """True when the net is scan_en or is driven from it through buffers and
    an even number of inverters."""
    if not hasattr(design, "enable_drivers"):
        design.enable_drivers = {
            pins.get("Y"): (pins.get("A"), 1 if INVERTER.match(master) else 0)
            for master, pins in design.instances.values() if BUFFER.match(master) or INVERTER.match(master)}
    drivers = design.enable_drivers
    seen = set()
    inversions = 0
    while net and net not in seen:
        if net == "scan_en":
            return inversions % 2 == 0
        seen.add(net)
        net, inverted = drivers.get(net, (None, 0))
        inversions += inverted
    return False


def follow(design, loads, start, chain):
    """Next scan input or the chain's scan_out behind a net, and its inversions."""
    targets = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            targets.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = design.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                targets.append(("flop", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                pending.append((pins.get("Y"), inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins.get("Y"), inversions + 1))
            elif ENABLE_GATE.match(master) and pin == "A" and from_scan_enable(design, pins.get("B")):
                pending.append((pins.get("Y"), inversions))
    if len(targets) != 1:
        found = ", ".join(target[1] for target in targets) or "nothing"
        raise CheckError(f"chain {chain}: {start} leads to {found}, not to one scan input")
    return targets[0]


def trace_chains(design, loads):
    chains = {}
    for port in design.ports:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        chain = int(match.group(1))
        flops = []
        reached = set()
        inversions = 0
        net = port
        while True:
            kind, name, count = follow(design, loads, net, chain)
            inversions += count
            if kind == "port":
                break
            if name in reached:
                raise CheckError(f"chain {chain}: {name} is reached twice")
            reached.add(name)
            flops.append(name)
            inversions += 1
            net = design.instances[name][1].get("QN")
        if not flops:
            raise CheckError(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")
        chains[chain] = (flops, inversions % 2)
    if not chains:
        raise CheckError("the netlist has no scan_in ports")
    return chains


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_report(path):
    report = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)\s*$", line)
            if not match:
                raise CheckError(f"{path}: line not understood: {line.rstrip()}")
            chain, clock, count, first, last = match.groups()
            report[int(chain)] = (clock, int(count), unescape(first), unescape(last))
    return report


def compare_report(chains, report):
    faults = []
    if sorted(report) != sorted(chains):
        faults.append(f"the report lists chains {sorted(report)}, the netlist has {sorted(chains)}")
    for chain, (clock, count, first, last) in sorted(report.items()):
        if chain not in chains:
            continue
        flops = chains[chain][0]
        if count != len(flops):
            faults.append(f"chain {chain}: {len(flops)} flops in the netlist, {count} in the report")
        if (first, last) != (flops[0], flops[-1]):
            faults.append(f"chain {chain}: runs from {flops[0]} to {flops[-1]}, the report says {first} to {last}")
    return faults


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def patterns(count):
    """A fixed pseudo-random word per chain, so that a shift by one bit shows."""
    state = 0x2545F4914F6CDD1D
    words = []
    for _chain in range(count):
        word = 0
        for _bit in range(PATTERN_BITS):
            state ^= (state << 13) & (2 ** 64 - 1)
            state ^= state >> 7
            state ^= (state << 17) & (2 ** 64 - 1)
            word = (word << 1) | (state & 1)
        words.append(word)
    return words


def testbench(design, chains):
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        raise CheckError(f"chains {sorted(chains)} are not numbered from 0")
    lengths = ", ".join(str(len(chains[chain][0])) for chain in range(count))
    invert = "".join(str(chains[chain][1]) for chain in reversed(range(count)))
    words = ", ".join(f"{PATTERN_BITS}'h{word:016x}" for word in patterns(count))
    steps = max(len(flops) for flops, _invert in chains.values()) + PATTERN_BITS

    widths = {}
    directions = {}
    for port, direction in design.ports.items():
        name, _bracket, bit = port.partition("[")
        widths[name] = max(widths.get(name, 0), int(bit.rstrip("]")) + 1 if bit else 0)
        directions[name] = direction

    declarations = []
    for name, width in widths.items():
        vector = f"[{width - 1}:0] " if width else ""
        if directions[name] == "output":
            declarations.append(f"  wire  {vector}{name};")
        elif name in ("clk_core", "clk_recon"):
            declarations.append(f"  logic {name} = 1'b0;")
        elif name.startswith("rst_") or name == "scan_en":
            declarations.append(f"  logic {vector}{name} = '1;")
        else:
            declarations.append(f"  logic {vector}{name} = '0;")
    connections = ",\n".join(f"    .{name}({name})" for name in widths)

    return f"""// Generated by checks/scan_shift.py from the netlist's chains
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = {count};
  localparam int PATTERN_BITS = {PATTERN_BITS};
  localparam int STEPS        = {steps};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERT = {count}'b{invert};
  localparam logic [PATTERN_BITS-1:0] PATTERN [CHAINS] = '{{{words}}};

{chr(10).join(declarations)}

  {design.top} dut (
{connections}
  );

  always #{SHIFT_PERIOD_NS / 2} clk_core = ~clk_core;
  always #{SHIFT_PERIOD_NS / 2} clk_recon = ~clk_recon;

  int early [CHAINS];
  int wrong [CHAINS];

  // Step s is seen at the falling edge after s rising edges, when the next
  // bit is also driven.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = PATTERN[chain][0];
    end
    for (int step = 1; step < STEPS; step++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step == LENGTH[chain] - 1 && scan_out[chain] !== 1'bx) begin
          early[chain]++;
        end
        if (step >= LENGTH[chain] && step < LENGTH[chain] + PATTERN_BITS &&
            scan_out[chain] !== (PATTERN[chain][step - LENGTH[chain]] ^ INVERT[chain])) begin
          wrong[chain]++;
        end
        scan_in[chain] = step < PATTERN_BITS ? PATTERN[chain][step] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d length %0d inverting %0d early %0d wrong %0d",
               chain, LENGTH[chain], INVERT[chain], early[chain], wrong[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(arguments):
    started = time.monotonic()
    os.makedirs(arguments.work, exist_ok=True)
    design = gate_netlist.Netlist(arguments.netlist)

    models = gate_netlist.model_files(design, arguments.cell_models, arguments.macro_models, arguments.work)
    loads = connectivity(design, gate_netlist.output_pins(models))

    chains = trace_chains(design, loads)
    faults = compare_report(chains, read_report(arguments.chains)) if arguments.chains else []

    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(design, chains))
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([f"-v {models[0]}"] + models[1:] + [arguments.netlist, bench]) + "\n")

    command = arguments.simulator.format(files=files, top="scan_shift_tb", work=arguments.work)
    log = os.path.join(arguments.work, "simulation.log")
    try:
        done = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=arguments.timeout)
        output = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took over {arguments.timeout} s")
    with open(log, "w") as handle:
        handle.write(f"# {command}\n{output}")
    if done.returncode != 0:
        raise CheckError(f"the simulator exited with {done.returncode}, see {log}")

    results = re.findall(r"^SHIFT chain (\d+) length (\d+) inverting (\d) early (\d+) wrong (\d+)$", output, re.M)
    if "SHIFT DONE" not in output or len(results) != len(chains):
        raise CheckError(f"the simulation printed {len(results)} of {len(chains)} chain results, see {log}")

    print(f"{'chain':>5}  {'flops':>5}  {'inverting':>9}  {'early':>5}  {'wrong':>5}")
    for chain, length, inverting, early, wrong in results:
        print(f"{chain:>5}  {length:>5}  {inverting:>9}  {early:>5}  {wrong:>5}")
        if int(early) or int(wrong):
            faults.append(f"chain {chain}: {early} early and {wrong} wrong bits of {PATTERN_BITS}")
    passed = len(results) - sum(1 for _c, _l, _i, early, wrong in results if int(early) or int(wrong))
    print(f"figure: {passed} of {len(results)} chains shift exactly, "
          f"{sum(len(flops) for flops, _invert in chains.values())} flops, "
          f"{time.monotonic() - started:.0f} s")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--chains", help="the stitcher's chain report, compared with the netlist")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    try:
        faults = run(arguments)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"scan shift: could not run: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    print("scan shift: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

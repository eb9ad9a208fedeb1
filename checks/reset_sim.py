#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_sim.py : four-state reset simulation on RTL or netlist
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

import gate_netlist

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_tb.sv")


class CheckError(Exception):
    pass


def design_files(arguments):
    if arguments.design:
        with open(arguments.design) as handle:
            files = json.load(handle)["files"]
        return ["-v " + path for path in arguments.rtl_models] + files

    design = gate_netlist.Netlist(arguments.netlist)
    models = gate_netlist.model_files(design, arguments.cell_models, arguments.rtl_models, arguments.work)
    return [f"-v {models[0]}"] + models[1:] + [arguments.netlist]


# The bench instantiates the top module that this header names.
def top_header(arguments):
    top = arguments.top
    if not top and arguments.design:
        with open(arguments.design) as handle:
            top = json.load(handle).get("top")
    path = os.path.join(arguments.work, "reset_top.svh")
    with open(path, "w") as handle:
        handle.write(f"`define RESET_TOP {top or 'cabac_top'}\n")
    return path


def run(arguments):
    started = time.monotonic()
    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(design_files(arguments) + [top_header(arguments), BENCH]) + "\n")

    command = arguments.simulator.format(files=files, top="reset_tb", work=arguments.work)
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

    lines = re.findall(r"^RESET .*$", output, re.M)
    verdicts = [line for line in lines if re.match(r"RESET (PASS|FAIL)", line)]
    if len(lines) != 5 or len(verdicts) != 1:
        raise CheckError(f"the testbench printed {len(lines)} of 5 result lines, see {log}")
    for line in lines:
        print(line)

    faults = []
    for domain, in_reset, not_closed, samples, unknown in re.findall(
            r"^RESET (core|recon)\s+edges_in_reset (\d+) not_closed (\d+) samples (\d+) unknown (\d+)$", output, re.M):
        if int(not_closed):
            faults.append(f"{domain}: a handshake output was not 0 at {not_closed} samples in reset")
        if int(unknown):
            faults.append(f"{domain}: a handshake output was unknown at {unknown} of {samples} samples after reset")
    scan = re.search(r"^RESET scan\s+samples (\d+) unknown (\d+) last (\S+)$", output, re.M)
    if not scan:
        raise CheckError(f"no scan_out line, see {log}")
    if int(scan.group(2)):
        unknown_bits = sum(1 for bit in scan.group(3) if bit.lower() in "xz")
        faults.append(f"scan_out: unknown at {scan.group(2)} of {scan.group(1)} samples after reset, "
                      f"{unknown_bits} of {len(scan.group(3))} bits at the end")
    if verdicts[0].startswith("RESET FAIL") and not faults:
        faults.append(verdicts[0])
    print(f"figure: {len(faults)} faults, {time.monotonic() - started:.0f} s")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of cabac_top.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for the RTL")
    source.add_argument("--netlist", help="gate-level netlist")
    parser.add_argument("--top", help="top module; by default the design description's, or cabac_top")
    parser.add_argument("--rtl-models", nargs="*", default=[], help="the project's cell and macro models")
    parser.add_argument("--cell-models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    if arguments.netlist and not arguments.cell_models:
        parser.error("--netlist needs --cell-models")
    try:
        faults = run(arguments)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"reset simulation: could not run: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    print("reset simulation: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

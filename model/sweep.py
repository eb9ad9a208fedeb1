#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sweep.py : random blocks from the model through the testbench
# -----------------------------------------------------------------------------
"""Write random blocks into case files, run each file through the testbench
binary and sort what fails: idle-cycle and other assertions of the RTL, and
the testbench's own errors at the ports.

    python3 model/sweep.py --blocks 3000 --seed 1

The testbench binary is built by make bench-build. Every failure is written to
failures.csv in the work folder, and a summary by class is printed.
"""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases                             # noqa: E402
from cabac import contexts as cx             # noqa: E402

KINDS = {1: "lastx", 2: "lasty", 3: "lpos", 4: "sbf", 5: "sig", 6: "gt1", 7: "par", 8: "gt3", 9: "sgn",
         10: "gtx", 11: "byp", 12: "end"}

ACCEPTED = re.compile(r"^TRACE ([\d.]+) ns engine (\d+) accepted packet (\d+)")
ASSERTION = re.compile(r"^\[(\d+)\] %Error: \S+ Assertion failed in \S*engines\[(\d+)\]\S*: (.*)$")
IDLE = re.compile(r"idle cycle before step kind (\d+) at group (\d+),(\d+) position (\d+)")
BENCH_ERROR = re.compile(r"^ERROR at ([\d.]+) ns: (.*)$")
ENGINE_IN_ERROR = re.compile(r"engine (\d+)")


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def describe(packet):
    params = packet.params
    return {
        "component": params.c_idx,
        "size": "%dx%d" % (1 << params.log2_width, 1 << params.log2_height),
        "ts": int(params.ts_path),
        "bdpcm": int(params.bdpcm),
        "sbt_mts": int(params.sbt_mts),
        "dep_quant": int(params.dep_quant),
        "sign_hiding": int(params.sign_hiding),
    }


def write_chunk(folder, seed, index, count, skip_share):
    links = gen_cases.random_case(seed * 100000 + index, count, skip_share)
    name = "sweep_%d_%04d.txt" % (seed, index)
    phases = [[link.packets for link in links]]
    gen_cases.write_case(os.path.join(folder, name), "random blocks, seed %d, part %d" % (seed, index), phases,
                         [None] * cx.CONTEXT_COUNT)
    blocks = {}
    for engine, link in enumerate(links):
        for number, packet in enumerate(link.packets):
            if packet.kind == "block":
                blocks[(engine, number)] = describe(packet)
    return name, blocks


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_chunk(bench, folder, name, blocks, period, stalls):
    test = ["+test=stalls", "+seed=%d" % stalls] if stalls else ["+test=blocks"]
    command = [bench] + test + ["+cases=" + folder, "+file=" + name, "+trace", "+max_errors=100000",
                                "+verilator+error+limit+100000", "+period_ns=%s" % period]
    done = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    output = done.stdout + done.stderr
    with open(os.path.join(folder, name.replace(".txt", ".log")), "w") as handle:
        handle.write(output)

    current = {}
    failures = []
    for line in output.splitlines():
        match = ACCEPTED.match(line)
        if match:
            current[int(match[2])] = int(match[3])
            continue
        match = ASSERTION.match(line)
        if match:
            engine = int(match[2])
            record = {"file": name, "time_ns": int(match[1]) / 1000.0, "engine": engine,
                      "packet": current.get(engine, -1), "message": match[3]}
            idle = IDLE.search(match[3])
            if idle:
                record.update(kind="idle", step=KINDS.get(int(idle[1]), idle[1]), group="%s,%s" % (idle[2], idle[3]),
                              position=int(idle[4]))
            else:
                record.update(kind="assertion", step="", group="", position="")
            record.update(blocks.get((engine, record["packet"]), {}))
            failures.append(record)
            continue
        match = BENCH_ERROR.match(line)
        if match:
            engine_match = ENGINE_IN_ERROR.search(match[2])
            engine = int(engine_match[1]) if engine_match else -1
            record = {"file": name, "time_ns": float(match[1]), "engine": engine,
                      "packet": current.get(engine, -1), "message": match[2], "kind": "port", "step": "",
                      "group": "", "position": ""}
            record.update(blocks.get((engine, record["packet"]), {}))
            failures.append(record)
    passed = "BENCH PASS" in output and not failures
    return passed, failures


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def port_class(message):
    return re.sub(r"[0-9a-f]{6,}|\d+", "N", message)[:90]


def summary(failures):
    classes = collections.Counter()
    detail = collections.Counter()
    for record in failures:
        if record["kind"] == "idle":
            classes[("idle", record["step"], "ts" if record.get("ts") else "regular")] += 1
            detail[(record["step"], record["group"], record["position"], record.get("size", "?"),
                    record.get("component", "?"), "ts" if record.get("ts") else "regular")] += 1
        elif record["kind"] == "assertion":
            classes[("assertion", port_class(record["message"]), "")] += 1
        else:
            classes[("port", port_class(record["message"]), "ts" if record.get("ts") else "regular")] += 1
    return classes, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--blocks", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-file", type=int, default=90, help="blocks in each case file")
    parser.add_argument("--skip-share", type=float, default=0.5, help="share of transform-skip blocks")
    parser.add_argument("--bench", default="build/tb/verilator/bench")
    parser.add_argument("--work", default="build/sweep")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--period", default="1.1765")
    parser.add_argument("--stalls", type=int, default=0, help="run with random link stalls from this seed")
    options = parser.parse_args()

    if not os.path.exists(options.bench):
        sys.exit("no testbench binary at %s: run make bench-build" % options.bench)
    folder = os.path.abspath(options.work)
    os.makedirs(folder, exist_ok=True)
    chunks = []
    left = options.blocks
    index = 0
    while left > 0:
        count = min(left, options.per_file)
        chunks.append(write_chunk(folder, options.seed, index, count, options.skip_share))
        left -= count
        index += 1

    failures = []
    failed_files = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_chunk, options.bench, folder, name, blocks, options.period,
                               options.stalls)
                   for name, blocks in chunks]
        for future in futures:
            passed, found = future.result()
            failed_files += not passed
            failures += found

    fields = ["file", "engine", "packet", "time_ns", "kind", "step", "group", "position", "size", "component", "ts",
              "bdpcm", "sbt_mts", "dep_quant", "sign_hiding", "message"]
    with open(os.path.join(folder, "failures.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(failures)

    blocks = sum(len(item[1]) for item in chunks)
    failed_blocks = len({(record["file"], record["engine"], record["packet"]) for record in failures})
    classes, detail = summary(failures)
    print("blocks %d in %d files, seed %d: %d failures in %d blocks, %d files failed"
          % (blocks, len(chunks), options.seed, len(failures), failed_blocks, failed_files))
    for key, number in sorted(classes.items()):
        print("%6d  %s" % (number, "  ".join(str(part) for part in key if part != "")))
    if detail:
        print("idle cycles by step kind, group, position, size, component and path:")
        for key, number in sorted(detail.items(), key=lambda item: (-item[1], str(item[0]))):
            print("%6d  %s" % (number, "  ".join(str(part) for part in key)))
    sys.exit(1 if failures or failed_files else 0)


if __name__ == "__main__":
    main()

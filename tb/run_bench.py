#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_bench.py : runs every testbench run of design.json
# ------------------------------------------------------------------------------
"""Run the testbench runs listed in design.json and judge each log.

A run passes when its command exits with 0, it prints no BENCH FAIL, and the
last line that starts with BENCH is BENCH PASS.
"""

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(output, code):
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", output, re.M)
    if "BENCH FAIL" in output:
        errors = re.findall(r"^ERROR.*$", output, re.M)
        return False, errors[0] if errors else verdicts[-1]
    if code != 0:
        return False, f"exit code {code}"
    if not verdicts:
        return False, "no BENCH verdict printed"
    if verdicts[-1] != "BENCH PASS":
        return False, verdicts[-1]
    return True, ""


def run_one(command, plusargs, period, log, timeout):
    arguments = f"{plusargs} +period_ns={period}"
    line = command.replace("{args}", arguments)
    start = time.monotonic()
    try:
        done = subprocess.run(shlex.split(line), capture_output=True, text=True, timeout=timeout)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output, code = output + f"\ntimed out after {timeout} s\n", -1
    seconds = time.monotonic() - start
    log.write_text(f"# {line}\n" + output)
    passed, reason = verdict(output, code)
    if code == -1:
        passed, reason = False, f"timed out after {timeout} s"
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M))
    return passed, reason, seconds, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--command", required=True, help="command line, with {args} for the plusargs")
    parser.add_argument("--logs", required=True, help="folder for one log a run")
    parser.add_argument("--only", default="", help="comma-separated test names (the value of +test)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--budget", type=float, default=0.0, help="seconds that all runs may take together")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run, in place of design.json's list")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = options.run or design["bench"]["plusargs"]
    if options.only:
        wanted = set(options.only.split(","))
        runs = [plusargs for plusargs in runs if re.search(r"\+test=(\S+)", plusargs)[1] in wanted]
    if not runs:
        sys.exit("no run selected")
    logs = Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {plusargs: pool.submit(run_one, options.command, plusargs, period,
                                         logs / f"{run_name(plusargs)}.log", options.timeout) for plusargs in runs}
        results = {plusargs: future.result() for plusargs, future in futures.items()}

    failed = 0
    total = 0.0
    print(f"{'run':<28} {'result':<6} {'seconds':>8}  figures or first error")
    for plusargs, (passed, reason, seconds, figures) in results.items():
        total += seconds
        failed += not passed
        detail = " ".join(f"{name}={value}" for name, value in figures.items()) if passed else reason
        print(f"{run_name(plusargs):<28} {'PASS' if passed else 'FAIL':<6} {seconds:8.1f}  {detail[:160]}")
    print(f"{len(results)} runs, {failed} failed, {total:.1f} s in all")
    if options.budget and total > options.budget:
        print(f"the runs took {total:.1f} s, over the budget of {options.budget:.0f} s")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

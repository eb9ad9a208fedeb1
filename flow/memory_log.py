#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# memory_log.py : machine memory in use, sampled until told to stop
# ------------------------------------------------------------------------------

import os
import sys
import time


def used_gib():
    fields = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) / 2**20


def main():
    log_path, stop_path = sys.argv[1], sys.argv[2]
    start = time.time()
    peak = 0.0
    peak_minute = 0.0
    with open(log_path, "w") as log:
        log.write("minute  used_gib\n")
        while True:
            minute = (time.time() - start) / 60
            used = used_gib()
            if used > peak:
                peak, peak_minute = used, minute
            log.write(f"{minute:6.1f}  {used:8.1f}\n")
            log.flush()
            if os.path.exists(stop_path):
                break
            time.sleep(30)
        log.write(f"peak {peak:.1f} GiB at minute {peak_minute:.0f} of {minute:.0f}\n")


if __name__ == "__main__":
    main()

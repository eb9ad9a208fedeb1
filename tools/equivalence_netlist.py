#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equivalence_netlist.py : netlist copy without scan outputs for eqcheck
# ------------------------------------------------------------------------------

import re
import sys

PORT = "scan_out"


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


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_lookup.py : look-ahead results unused outside the cycle modes
# -----------------------------------------------------------------------------
"""Prove that, in every state of cabac_resid_seq whose cycle mode is clear
(mode_q == 0), the next state and every output are independent of the
context selection's candidate results and of the groups that follow the
look-ahead bases (base_follow), read addresses aside while their enable is
low.

Two copies of the sequencer are written. The second takes free values for
those signals whenever mode_q is 0. Yosys turns every flip-flop of both into
an input and an output, ties the inputs of the two copies together and
proves with its SAT solver that the outputs are equal, which covers every
register state, reachable or not.

    python3 tb/formal/idle_lookup.py --out build/formal/idle

--expect-fail lets the second copy take the free values in every cycle, and
exits 0 only if the solver finds a difference.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# Results of the context selection, and the groups after the bases
RESULTS = [
    ("candidate_index", "[1:0][1:0][7:0]"),
    ("candidate_valid", "[1:0][1:0]"),
    ("candidate_gofs", "[1:0][1:0][4:0]"),
]

ADDRESSES = ["read_a_address", "read_b_address"]

SCRIPT = """read_slang --top {gold} --top {gate} --ignore-assertions cabac_pkg.sv gold.sv gate.sv
proc
opt_clean
dffunmap
expose -evert-dff {gold}/t:$dff {gate}/t:$dff
opt_clean
miter -equiv -flatten -make_assert {gold} {gate} miter
hierarchy -top miter
opt -fast
sat -verify -prove-asserts -show-ports miter
"""


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit("idle_lookup: '%s' is not in cabac_resid_seq.sv once" % old.strip())
    return text.replace(old, new)


def replace_pattern(text, pattern, new):
    result, count = re.subn(pattern, new, text)
    if count != 1:
        sys.exit("idle_lookup: '%s' is not in cabac_resid_seq.sv once" % pattern)
    return result


def sequencer_copy(name, free_when):
    with open(os.path.join(ROOT, "rtl", "cabac_resid_seq.sv")) as handle:
        text = handle.read()
    text = replace_once(text, "module cabac_resid_seq", "module " + name)

    # Results enter on ports of their own and pass a free value when selected
    ports = ""
    select = ""
    assigns = ""
    for signal, dims in RESULTS:
        text = replace_pattern(text, r"(input\s+logic\s+\S+\s+)%s," % signal, r"\g<1>%s_port," % signal)
        ports += "  input  logic %s %s_free,\n" % (dims, signal)
        select += "  logic %s %s;\n" % (dims, signal)
        assigns += "  assign %s = (%s) ? %s_free : %s_port;\n" % (signal, free_when, signal, signal)
    ports += "  input  logic [1:0][6:0]      follow_free,\n"

    # Candidate steps go only to the context selection, whose results are
    # free in those cycles
    text = replace_pattern(text, r"(output\s+step_t\s+\S+\s+)candidate,", r"\g<1>candidate_used,")
    select += "  step_t [1:0][1:0] candidate;\n"
    assigns += "  assign candidate_used = (mode_q == 5'd0) ? '0 : candidate;\n"

    # Read addresses leave only with their enables
    for signal in ADDRESSES:
        text = replace_pattern(text, r"(output\s+logic\s+\S+\s+)%s," % signal, r"\g<1>%s_used," % signal)
        enable = signal.replace("address", "enable")
        select += "  logic [1:0][5:0] %s;\n" % signal
        assigns += "  assign %s_used[0] = %s[0] ? %s[0] : 6'd0;\n" % (signal, enable, signal)
        assigns += "  assign %s_used[1] = %s[1] ? %s[1] : 6'd0;\n" % (signal, enable, signal)

    text = replace_once(text, "  // Transform block descriptor\n", ports + "\n  // Transform block descriptor\n")
    text = replace_once(text, "  logic       ts_first_enter;\n", select + "\n  logic       ts_first_enter;\n")

    finish = text.rindex("endmodule")
    text = text[:finish] + assigns + "\n" + text[finish:]

    # Groups after the bases
    text = replace_once(text, "      if (mode_last) begin\n        base_follow[a] = last_follow;",
                        "      if (%s) begin\n        base_follow[a] = follow_free[a];\n      end\n"
                        "      else if (mode_last) begin\n        base_follow[a] = last_follow;" % free_when)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal", "idle"))
    parser.add_argument("--expect-fail", action="store_true")
    options = parser.parse_args()
    work = os.path.abspath(options.out)
    os.makedirs(work, exist_ok=True)

    free_when = "1'b1" if options.expect_fail else "mode_q == 5'd0"
    with open(os.path.join(ROOT, "rtl", "cabac_pkg.sv")) as handle:
        package = handle.read()
    with open(os.path.join(work, "cabac_pkg.sv"), "w") as handle:
        handle.write(package)
    with open(os.path.join(work, "gold.sv"), "w") as handle:
        handle.write(sequencer_copy("sequencer_gold", "1'b0"))
    with open(os.path.join(work, "gate.sv"), "w") as handle:
        handle.write(sequencer_copy("sequencer_gate", free_when))
    with open(os.path.join(work, "idle.ys"), "w") as handle:
        handle.write(SCRIPT.format(gold="sequencer_gold", gate="sequencer_gate"))

    done = subprocess.run(["yosys", "-q", "-l", "yosys.log", "idle.ys"], cwd=work, capture_output=True, text=True)
    passed = done.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in open(
        os.path.join(work, "yosys.log")).read()
    print("idle look-ahead: %s (%s)" % ("PASS" if passed else "FAIL", os.path.join(work, "yosys.log")))
    if options.expect_fail:
        sys.exit(0 if not passed and done.returncode != 0 and "SAT proof finished - model found" in open(
            os.path.join(work, "yosys.log")).read() else 1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

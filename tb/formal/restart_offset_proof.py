#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# restart_offset_proof.py : group offset of a restarted sig step
# -----------------------------------------------------------------------------
"""Prove that the current step's lookup in cabac_ctx_select, with the sig
term of its template flag stuck at 0, changes no output of the sequencer.

A copy of cabac_ctx_select (cabac_ctx_select_restart) is written with a
second lookup of the current step, cur_*_other, which takes anchor_other and
the sig term stuck at 0. restart_offset.sv follows the offset that a
sequencer with that lookup would hold in cur_q, and SymbiYosys proves by
induction that it equals cur_q.gofs in every cycle of a restart or of the
first step of a stretch, the cycles in which the sequencer reads it, and
that both lookups find the same word in a restart. A structural query on
cabac_ctx_select shows that the anchor's group offset reaches no output but
cur_gofs and cur_index.

    python3 tb/formal/restart_offset_proof.py --out build/tb/proof/restart

--expect-fail runs the failing variant instead, in which the offset of the
stuck sequencer differs at a block start, and exits 0 only if the prover
finds a counterexample.
"""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

SOURCES = ["cabac_pkg.sv", "cabac_resid_seq.sv", "cabac_ctx_select.sv"]

SBY = """[tasks]
prove
start

[options]
prove: mode prove
prove: depth 2
start: mode bmc
start: depth 4
start: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang --top restart_offset_proof cabac_pkg.sv cabac_resid_seq.sv cabac_ctx_select_restart.sv restart_offset.sv
start: read_slang -D BAD_START -D NO_INVARIANTS --top restart_offset_proof cabac_pkg.sv cabac_resid_seq.sv cabac_ctx_select_restart.sv restart_offset.sv
hierarchy -top restart_offset_proof
flatten
setundef -undriven -anyseq
prep -top restart_offset_proof
delete t:$check a:src=*cabac_* %i
setundef -zero -init
opt_clean

[files]
cabac_pkg.sv
cabac_resid_seq.sv
cabac_ctx_select_restart.sv
restart_offset.sv
"""

SIG_TERM = "use_tmpl = (s.kind == K_SIG) ||"
PORTS_AFTER = "  input  logic [1:0]           sbf_inc_next2,\n"

OTHER_PORTS = """  input  step_t                anchor_other,
  output logic [7:0]           cur_index_other,
  output logic                 cur_valid_other,
  output logic [4:0]           cur_gofs_other,
"""

OTHER_ANCHOR = """
  // Current step of the sequencer with the stuck term, which may differ from
  // anchor in its group offset
  logic [3:0] ts_anchor_other;

  assign ts_anchor_other = neighbors_ts(anchor_other, file_nz, file_sign, view_cur, 1'b1);

  always_comb begin
    logic [13:0] result;
    result          = context_of_stuck(anchor_other, 1'b1, block, anchor_other, m1, m2, t1, t2, t15, t14, t_first,
                                       first_ok, edges_cur_valid | ts_cover_cur, edges_next_valid | ts_cover_next,
                                       sbf_inc_cur, sbf_inc_next, sbf_inc_next2,
                                       next_x, next_y, ts_anchor_other, anchor_other);
    cur_index_other = result[7:0];
    cur_gofs_other  = result[12:8];
    cur_valid_other = result[13];
  end

"""

# The selection with its anchor's group offset on a port of its own
CONE_SHELL = """module anchor_cone
  import cabac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 block_start,
  input  block_t               block,
  input  step_t                anchor_rest,
  input  logic [4:0]           anchor_offset,
  input  logic                 restart,
  input  step_t [1:0][1:0]     candidate,
  input  step_t [1:0]          base,
  input  logic                 file_clear,
  input  logic                 commit,
  input  logic [3:0]           commit_pos,
  input  logic [3:0]           commit_level,
  input  logic                 commit_sign,
  input  logic                 commit_qs_high,
  input  logic                 commit_add,
  output logic [15:0][3:0]     file_level,
  output logic [15:0]          file_sign,
  output logic [15:0]          file_qs_high,
  input  edges_t               edges_cur,
  input  logic [7:0]           edges_cur_sign,
  input  logic                 edges_cur_valid,
  input  logic [1:0]           edges_cur_side_ok,
  input  edges_t               edges_next,
  input  logic [7:0]           edges_next_sign,
  input  logic                 edges_next_valid,
  input  logic [1:0]           edges_next_side_ok,
  input  logic                 next_right_is_cur,
  input  logic                 next_below_is_cur,
  input  logic [2:0]           next_x,
  input  logic [2:0]           next_y,
  input  logic [1:0]           sbf_inc_cur,
  input  logic [1:0]           sbf_inc_next,
  input  logic [1:0]           sbf_inc_next2,
  output logic [1:0][1:0][7:0] candidate_index,
  output logic [1:0][1:0]      candidate_valid,
  output logic [1:0][1:0][4:0] candidate_gofs,
  output logic [7:0]           cur_index,
  output logic                 cur_valid,
  output logic [4:0]           cur_gofs
);

  step_t anchor;

  always_comb begin
    anchor      = anchor_rest;
    anchor.gofs = anchor_offset;
  end

  cabac_ctx_select unit (.*);

endmodule
"""

CONE_SCRIPT = """read_slang --top anchor_cone cabac_pkg.sv cabac_ctx_select.sv anchor_cone.sv
hierarchy -top anchor_cone
proc
flatten
opt
select -list w:anchor_offset %co* o:* %i
"""

CONE_OUTPUTS = {"cur_gofs", "cur_index"}


def stuck_function(text):
    start = text.index("  // Returns {valid, gofs, index}\n  function automatic logic [13:0] context_of(")
    end = text.index("endfunction", start) + len("endfunction")
    function = text[start:end]
    if function.count(SIG_TERM) != 1:
        sys.exit("restart_offset_proof: the template flag of context_of is not in cabac_ctx_select.sv once")
    return function.replace(SIG_TERM, "use_tmpl = 1'b0 ||").replace("context_of(", "context_of_stuck(")


def restart_copy(text):
    if text.count(PORTS_AFTER) != 1:
        sys.exit("restart_offset_proof: the ports of cabac_ctx_select have changed")
    copy = text.replace("module cabac_ctx_select", "module cabac_ctx_select_restart", 1)
    copy = copy.replace(PORTS_AFTER, PORTS_AFTER + OTHER_PORTS)
    finish = copy.rindex("endmodule")
    return copy[:finish] + stuck_function(text) + "\n" + OTHER_ANCHOR + copy[finish:]


def run_task(work, task):
    done = subprocess.run(["sby", "-f", "restart_offset.sby", task], cwd=work, capture_output=True, text=True)
    output = done.stdout + done.stderr
    log = os.path.join(work, "sby_%s.log" % task)
    with open(log, "w") as handle:
        handle.write(output)
    verdict = "UNKNOWN"
    for line in output.splitlines():
        if "DONE (" in line:
            verdict = line.split("DONE (")[1].split(",")[0]
    print("restart offset, %s: %s (%s)" % (task, verdict, log))
    return verdict


def anchor_cone(work):
    # Ports of the selection that the anchor's offset reaches through any cell
    with open(os.path.join(work, "anchor_cone.sv"), "w") as handle:
        handle.write(CONE_SHELL)
    with open(os.path.join(work, "anchor_cone.ys"), "w") as handle:
        handle.write(CONE_SCRIPT)
    done = subprocess.run(["yosys", "-l", "anchor_cone.log", "anchor_cone.ys"], cwd=work, capture_output=True,
                          text=True)
    reached = set()
    for line in done.stdout.splitlines():
        if line.startswith("anchor_cone/"):
            reached.add(line.split("/", 1)[1].strip())
    ports = reached
    passed = done.returncode == 0 and "cur_gofs" in ports and ports <= CONE_OUTPUTS
    print("restart offset, anchor cone: %s (reaches %s)" % ("PASS" if passed else "FAIL", ", ".join(sorted(ports))))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tb", "proof", "restart"))
    parser.add_argument("--expect-fail", action="store_true")
    options = parser.parse_args()
    work = os.path.abspath(options.out)
    os.makedirs(work, exist_ok=True)

    for name in SOURCES:
        shutil.copy(os.path.join(ROOT, "rtl", name), work)
    shutil.copy(os.path.join(ROOT, "tb", "formal", "restart_offset.sv"), work)
    with open(os.path.join(ROOT, "rtl", "cabac_ctx_select.sv")) as handle:
        text = handle.read()
    with open(os.path.join(work, "cabac_ctx_select_restart.sv"), "w") as handle:
        handle.write(restart_copy(text))
    with open(os.path.join(work, "restart_offset.sby"), "w") as handle:
        handle.write(SBY)

    if options.expect_fail:
        sys.exit(0 if run_task(work, "start") == "FAIL" else 1)
    passed = run_task(work, "prove") == "PASS"
    passed = anchor_cone(work) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

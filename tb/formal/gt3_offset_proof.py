#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gt3_offset_proof.py : where the template flag of other step kinds reaches
# -----------------------------------------------------------------------------
"""Prove, for the template flag use_tmpl in context_of of cabac_ctx_select
with its gt3 kind term stuck at 1, which candidate results change: every
index is equal, every valid flag of a step that reads a context word is
equal, and a group offset differs only for a step of a regular block whose
kind is none of sig, gt1, par and gt3.

A copy of cabac_ctx_select is written with a second context_of in which
'(s.kind == K_GT3)' is 1 and SymbiYosys proves the statement for any register
contents and inputs, with edges_cur_valid, edges_next_valid and both side
flags at 1, as the level buffer drives them, with no sign or gtx
candidate in a regular block, and with every last-position prefix candidate
at the anchor's group and position. The sequencer proof covers the last two
in every cycle mode.

    python3 tb/formal/gt3_offset_proof.py --out build/formal/gt3

--expect-fail demands equal offsets for every step and exits 0 only if the
prover finds a counterexample.
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

PROPERTY = """
  // Results of the candidates with the flag stuck
  logic [1:0][1:0][13:0] result_other;

  function automatic logic template_kind(input logic [3:0] kind);
    return (kind == K_SIG) || (kind == K_GT1) || (kind == K_PAR) || (kind == K_GT3);
  endfunction

  function automatic logic word_read(input step_t s);
    return ((s.kind == K_LASTX) || ((s.kind == K_LASTY) && (s.cnt != 4'd0)) || (s.kind == K_SIG)
         || (s.kind == K_GT1) || (s.kind == K_PAR) || (s.kind == K_GT3) || (s.kind == K_SGN) || (s.kind == K_GTX));
  endfunction

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        result_other[a][x] = context_of_other(candidate[a][x], restart, block, anchor, m1, m2, t1, t2, t15, t14,
                                              t_first, first_ok, edges_cur_valid | ts_cover_cur,
                                              edges_next_valid | ts_cover_next, sbf_inc_cur, sbf_inc_next,
                                              sbf_inc_next2, next_x, next_y, ts_candidate[a][x], base[a]);
      end
    end
  end

  always_comb begin
    assume (edges_cur_valid && edges_next_valid && edges_cur_side_ok == 2'b11 && edges_next_side_ok == 2'b11);
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        assume (block.ts || (candidate[a][x].kind != K_SGN && candidate[a][x].kind != K_GTX));
        if (candidate[a][x].kind == K_LASTX || candidate[a][x].kind == K_LASTY) begin
          assume (candidate[a][x].xs == anchor.xs && candidate[a][x].ys == anchor.ys
                  && candidate[a][x].pos == anchor.pos);
        end
      end
    end
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        assert (result_other[a][x][7:0] == candidate_index[a][x]);
        if (word_read(candidate[a][x])) begin
          assert (result_other[a][x][13] == candidate_valid[a][x]);
        end
        if (EVERY_OFFSET || block.ts || template_kind(candidate[a][x].kind)) begin
          assert (result_other[a][x][12:8] == candidate_gofs[a][x]);
        end
      end
    end
  end

"""

SBY = """[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read_slang --top cabac_ctx_select --single-unit --ignore-timing --unroll-limit 100000 cabac_pkg.sv cabac_ctx_select.sv
proc
flatten
prep -top cabac_ctx_select

[files]
cabac_pkg.sv
cabac_ctx_select.sv
"""


def select_copy(every_offset):
    with open(os.path.join(ROOT, "rtl", "cabac_ctx_select.sv")) as handle:
        text = handle.read()
    start = text.index("  // Returns {valid, gofs, index}\n  function automatic logic [13:0] context_of(")
    end = text.index("endfunction", start) + len("endfunction")
    function = text[start:end]
    original = "(s.kind == K_GT1) || (s.kind == K_PAR) || (s.kind == K_GT3)"
    if function.count(original) != 1:
        sys.exit("gt3_offset_proof: the template flag of context_of is not in cabac_ctx_select.sv once")
    other = function.replace(original, "(s.kind == K_GT1) || (s.kind == K_PAR) || 1'b1").replace(
        "context_of(", "context_of_other(")
    finish = text.rindex("endmodule")
    declarations = "  localparam bit EVERY_OFFSET = %d;\n\n" % (1 if every_offset else 0)
    return text[:finish] + declarations + other + "\n" + PROPERTY + text[finish:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal", "gt3"))
    parser.add_argument("--expect-fail", action="store_true")
    options = parser.parse_args()
    work = os.path.abspath(options.out)
    os.makedirs(work, exist_ok=True)

    with open(os.path.join(ROOT, "rtl", "cabac_pkg.sv")) as handle:
        package = handle.read()
    with open(os.path.join(work, "cabac_pkg.sv"), "w") as handle:
        handle.write(package)
    with open(os.path.join(work, "cabac_ctx_select.sv"), "w") as handle:
        handle.write(select_copy(options.expect_fail))
    with open(os.path.join(work, "gt3.sby"), "w") as handle:
        handle.write(SBY)
    done = subprocess.run(["sby", "-f", "gt3.sby"], cwd=work, capture_output=True, text=True)
    output = done.stdout + done.stderr
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    verdict = "UNKNOWN"
    for line in output.splitlines():
        if "DONE (" in line:
            verdict = line.split("DONE (")[1].split(",")[0]
    print("gt3 template flag: %s (%s)" % (verdict, os.path.join(work, "sby.log")))
    sys.exit(0 if verdict == ("FAIL" if options.expect_fail else "PASS") else 1)


if __name__ == "__main__":
    main()

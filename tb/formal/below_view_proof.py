#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# below_view_proof.py : where the next group's regular lower edge reaches
# -----------------------------------------------------------------------------
"""Prove that bit 4 of edges_next_regular.below[0][1] in cabac_ctx_select,
which is set only where the next group lies above the current one, reaches
no candidate index, offset or valid flag, and no result of the current step,
unless the block is not in transform skip and some candidate is a sign step.

A copy of cabac_ctx_select is written with a second edge set in which that
bit is inverted while next_below_is_cur is 1, with the next group's view,
template sums and first-group template taken from it, and SymbiYosys proves
the results of both equal for any register contents and inputs outside that
case.

    python3 tb/formal/below_view_proof.py --out build/formal/below

--expect-fail drops the case from the assumption and exits 0 only if the
prover finds a counterexample.
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

PROPERTY = """
  // Candidates of a regular block that read the next view
  logic                  sign_candidate;
  logic [15:0]           view_next_other;
  logic [1:0][1:0][3:0]  ts_candidate_other;
  logic [1:0][1:0][13:0] result_other;
  logic [1:0][1:0][13:0] result_rtl;
  logic [13:0]           cur_other;
  logic [5:0]            t15_other;
  logic [5:0]            t14_other;

  assign t15_other = template_regular(4'd15, zero_group, edges_next_regular_other);
  assign t14_other = template_regular(4'd14, zero_group, edges_next_regular_other);

  always_comb begin
    view_next_other = edge_view(edges_next_view_other, next_sign_view);
    sign_candidate  = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        logic in_cur;
        in_cur = (candidate[a][x].xs == anchor.xs) && (candidate[a][x].ys == anchor.ys);
        ts_candidate_other[a][x] = neighbors_ts(candidate[a][x], file_nz, file_sign,
                                                in_cur ? view_cur : view_next_other, in_cur);
        result_other[a][x] = context_of(candidate[a][x], restart, block, anchor, m1, m2, t1, t2, t15_other,
                                        t14_other, t_first_other, first_ok_other,
                                        edges_cur_valid | ts_cover_cur, edges_next_valid | ts_cover_next,
                                        sbf_inc_cur, sbf_inc_next, sbf_inc_next2, next_x, next_y,
                                        ts_candidate_other[a][x], base[a]);
        result_rtl[a][x] = {candidate_valid[a][x], candidate_gofs[a][x], candidate_index[a][x]};
        sign_candidate = sign_candidate | (!block.ts && candidate[a][x].kind == K_SGN);
      end
    end
    cur_other = context_of(anchor, 1'b1, block, anchor, m1, m2, t1, t2, t15_other, t14_other, t_first_other,
                           first_ok_other, edges_cur_valid | ts_cover_cur, edges_next_valid | ts_cover_next,
                           sbf_inc_cur, sbf_inc_next, sbf_inc_next2, next_x, next_y, ts_anchor, anchor);
  end

  always_comb begin
    if (!FREE_SIGN) begin
      assume (!sign_candidate);
    end
    assert (result_other == result_rtl);
    assert (cur_other == {cur_valid, cur_gofs, cur_index});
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


def block_of(text, first_line, end_marker):
    start = text.index(first_line)
    end = text.index(end_marker, start)
    return start, end


def select_copy(free_sign):
    with open(os.path.join(ROOT, "rtl", "cabac_ctx_select.sv")) as handle:
        text = handle.read()

    # Second lower edge with the bit inverted
    start, end = block_of(text, "  always_comb begin\n    edges_next_regular = edges_next;",
                          "  always_comb begin\n    edges_next_view = edges_next_regular;")
    regular = text[start:end]
    original = "edges_next_regular.below[c][i] = {3'd0, group_clip[scan_pos(2'(i), 2'(c))]};"
    if regular.count(original) != 1:
        sys.exit("below_view_proof: the lower edge assignment of edges_next_regular is not in cabac_ctx_select.sv once")
    regular = regular.replace(original, original[:-1] + " ^ ((c == 0 && i == 1) ? 6'd16 : 6'd0);")
    regular = regular.replace("edges_next_regular", "edges_next_regular_other")

    # Next view from it
    start, end = block_of(text, "  always_comb begin\n    edges_next_view = edges_next_regular;",
                          "  logic [7:0] next_sign_view;")
    view = text[start:end].replace("edges_next_view", "edges_next_view_other").replace(
        "edges_next_regular", "edges_next_regular_other")

    # First-group template from it
    start, end = block_of(text, "  always_comb begin\n    logic       two_d;", "  // ----")
    first = text[start:end].replace("edges_next_regular", "edges_next_regular_other").replace(
        "t_first", "t_first_other").replace("first_ok", "first_ok_other")

    declarations = ("  edges_t edges_next_regular_other;\n  edges_t edges_next_view_other;\n"
                    "  logic [5:0] t_first_other;\n  logic first_ok_other;\n"
                    "  localparam bit FREE_SIGN = %d;\n\n" % (1 if free_sign else 0))
    finish = text.rindex("endmodule")
    return text[:finish] + declarations + regular + view + first + PROPERTY + text[finish:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal", "below"))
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
    with open(os.path.join(work, "below.sby"), "w") as handle:
        handle.write(SBY)
    done = subprocess.run(["sby", "-f", "below.sby"], cwd=work, capture_output=True, text=True)
    output = done.stdout + done.stderr
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    verdict = "UNKNOWN"
    for line in output.splitlines():
        if "DONE (" in line:
            verdict = line.split("DONE (")[1].split(",")[0]
    print("lower edge bit: %s (%s)" % (verdict, os.path.join(work, "sby.log")))
    sys.exit(0 if verdict == ("FAIL" if options.expect_fail else "PASS") else 1)


if __name__ == "__main__":
    main()

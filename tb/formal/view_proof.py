#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_proof.py : where next transform-skip view entries reach indices
# -----------------------------------------------------------------------------
"""Prove, for one row of the left column in the next group's transform-skip
view (edges_next_view.right[0][ROW] in cabac_ctx_select), that the row
reaches no candidate index, offset or valid flag unless some candidate lies
outside the anchor's group, is a sig, sign or gt1 step at scan position 1, 3
or 6, and has none_coded clear. The same for one column of the upper row
(edges_next_view.below[0][COLUMN]) and scan positions 2, 5 and 9.

A copy of cabac_ctx_select is written with a second view. For a row,
'keep_left_next & keep_col_nz[ROW]' takes keep_left_next inverted. For a
column, bit 4 of the entry is set where the next group lies below the
current one. SymbiYosys proves the candidate results of both views equal for
any register contents and inputs outside that case.

    python3 tb/formal/view_proof.py --rows 1,2,3 --columns 1,2,3 --out build/formal/view

--expect-fail runs row 0 and column 0, which position 0 reads, and exits 0
only if the prover finds a counterexample for each.
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

PROPERTY = """
  // Candidates that read entries 1 to 3 of the next view's edge
  function automatic logic far_left(input step_t s, input step_t anc, input block_t blk);
    return blk.ts && !((s.xs == anc.xs) && (s.ys == anc.ys)) && !s.none_coded
        && (s.kind == K_SIG || s.kind == K_SGN || s.kind == K_GT1)
        && (FAR_POSITIONS);
  endfunction

  logic [15:0]           view_next_other;
  logic [1:0][1:0][3:0]  ts_candidate_other;
  logic [1:0][1:0][13:0] result_other;
  logic [1:0][1:0][13:0] result_rtl;
  logic                  far;

  always_comb begin
    view_next_other = edge_view(edges_next_view_other, next_sign_view);
    far             = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int x = 0; x < 2; x++) begin
        logic in_cur;
        in_cur = (candidate[a][x].xs == anchor.xs) && (candidate[a][x].ys == anchor.ys);
        ts_candidate_other[a][x] = neighbors_ts(candidate[a][x], file_nz, file_sign,
                                                in_cur ? view_cur : view_next_other, in_cur);
        result_other[a][x] = context_of(candidate[a][x], restart, block, anchor, m1, m2, t1, t2, t15, t14,
                                        t_first, first_ok, edges_cur_valid | ts_cover_cur,
                                        edges_next_valid | ts_cover_next, sbf_inc_cur, sbf_inc_next,
                                        sbf_inc_next2, next_x, next_y, ts_candidate_other[a][x], base[a]);
        result_rtl[a][x] = {candidate_valid[a][x], candidate_gofs[a][x], candidate_index[a][x]};
        far = far | far_left(candidate[a][x], anchor, block);
      end
    end
  end

  always_comb begin
    assume (!far);
    assert (result_other == result_rtl);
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


# Per edge: the assignment changed in the second view, its changed form, and
# the scan positions of entries 1 to 3
EDGES = {
    "row": ("{5'd0, keep_left_next & keep_col_nz[i]}",
            "{5'd0, ((i == %d) ? ~keep_left_next : keep_left_next) & keep_col_nz[i]}",
            (1, 3, 6)),
    "column": ("{2'd0, file_level[scan_pos(2'(i), 2'd3)]};",
               "{2'd0, file_level[scan_pos(2'(i), 2'd3)]} | ((i == %d) ? 6'd16 : 6'd0);",
               (2, 5, 9)),
}


def select_copy(edge, entry):
    with open(os.path.join(ROOT, "rtl", "cabac_ctx_select.sv")) as handle:
        text = handle.read()
    start = text.index("  always_comb begin\n    edges_next_view = edges_next_regular;")
    end = text.index("  logic [7:0] next_sign_view;")
    original, changed, positions = EDGES[edge]
    if text[start:end].count(original) != 1:
        sys.exit("view_proof: the %s assignment of edges_next_view is not in cabac_ctx_select.sv once" % edge)
    other = text[start:end].replace("edges_next_view", "edges_next_view_other").replace(original, changed % entry)
    text = text[:end] + "  edges_t edges_next_view_other;\n\n" + other + text[end:]
    finish = text.rindex("endmodule")
    far = " || ".join("s.pos == 4'd%d" % position for position in positions)
    return text[:finish] + PROPERTY.replace("FAR_POSITIONS", far) + text[finish:]


def prove_entry(folder, edge, entry):
    work = os.path.join(folder, "%s%d" % (edge, entry))
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "rtl", "cabac_pkg.sv")) as handle:
        package = handle.read()
    with open(os.path.join(work, "cabac_pkg.sv"), "w") as handle:
        handle.write(package)
    with open(os.path.join(work, "cabac_ctx_select.sv"), "w") as handle:
        handle.write(select_copy(edge, entry))
    with open(os.path.join(work, "view.sby"), "w") as handle:
        handle.write(SBY)
    done = subprocess.run(["sby", "-f", "view.sby"], cwd=work, capture_output=True, text=True)
    output = done.stdout + done.stderr
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    verdict = "UNKNOWN"
    for line in output.splitlines():
        if "DONE (" in line:
            verdict = line.split("DONE (")[1].split(",")[0]
    print("%s %d: %s (%s)" % (edge, entry, verdict, os.path.join(work, "sby.log")))
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal", "view"))
    parser.add_argument("--rows", default="1,2,3")
    parser.add_argument("--columns", default="")
    parser.add_argument("--expect-fail", action="store_true")
    options = parser.parse_args()
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)

    if options.expect_fail:
        verdicts = [prove_entry(folder, "row", 0), prove_entry(folder, "column", 0)]
        sys.exit(0 if all(verdict == "FAIL" for verdict in verdicts) else 1)

    entries = [("row", int(row)) for row in options.rows.split(",") if row]
    entries += [("column", int(column)) for column in options.columns.split(",") if column]
    verdicts = [prove_entry(folder, edge, entry) for edge, entry in entries]
    sys.exit(0 if all(verdict == "PASS" for verdict in verdicts) else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# steps.py : read-ahead steps and their context candidates
# -----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cabac import contexts as cx             # noqa: E402
from cabac import residual as rs             # noqa: E402

SIZES = range(2, 7)
QSTATES = range(4)
LOCAL_SCAN = rs.SCAN_4X4


# -----------------------------------------------------------------------------
# Step names
# -----------------------------------------------------------------------------

def step_kind(ctx):
    name, increment = cx.element_of(ctx)
    if name == "sig_coeff_flag":
        return "ts sig" if increment >= 60 else "sig"
    if name == "sb_coded_flag":
        return "ts sb_coded" if increment >= 4 else "sb_coded"
    if name == "abs_level_gtx_flag":
        if increment < 32:
            return "gt1"
        if increment < 64:
            return "gt3"
        if increment < 68:
            return "ts gt1"
        return "ts gt%d" % (2 * (increment - 67) + 1)
    if name == "par_level_flag":
        return "ts par" if increment == 32 else "par"
    if name == "coeff_sign_flag":
        return "ts sign"
    if name == "last_sig_coeff_x_prefix":
        return "last x prefix"
    if name == "last_sig_coeff_y_prefix":
        return "last y prefix"
    return name


class Steps:
    def __init__(self):
        self.sets = {}
        self.targets = {}

    def add(self, kind, targets, candidates):
        key = frozenset(ctx for ctx in candidates if ctx is not None)
        self.sets.setdefault(kind, set()).add(key)
        self.targets.setdefault(kind, set()).update(targets)

    def product(self, kind, targets, first, second):
        for one in first:
            for other in second:
                self.add(kind, targets, (one, other))


def idles(candidates):
    for memory in ("A", "B"):
        words = {cx.word_of(ctx) for ctx in candidates if cx.memory_of(ctx) == memory}
        if len(words) > 1:
            return True
    return False


# -----------------------------------------------------------------------------
# Reachable values
# -----------------------------------------------------------------------------

def template_count(x, y, width, height):
    return len(rs.template_positions(x, y, width, height))


def sum_range(neighbours):
    return range(0, 5 * neighbours + 1)


def regions():
    for log2_width in SIZES:
        for log2_height in SIZES:
            for sbt_mts in (False, True):
                params = rs.BlockParams(0, log2_width, log2_height, sbt_mts=sbt_mts)
                yield log2_width, log2_height, params


def region_positions():
    seen = set()
    for _, _, params in regions():
        key = (params.region_width, params.region_height)
        if key not in seen:
            seen.add(key)
            yield key


def sig_contexts(c_idx, x, y, width, height):
    # all template sums and states
    result = set()
    for qstate in QSTATES:
        for total in sum_range(template_count(x, y, width, height)):
            result.add(cx.SIG + rs.sig_increment(c_idx, qstate, total, x + y))
    return result


def gtx_increments(c_idx, x, y, width, height):
    result = set()
    neighbours = template_count(x, y, width, height)
    for count in range(neighbours + 1):
        for total in range(count, 5 * count + 1):
            result.add(rs.gtx_increment(c_idx, False, total, count, x + y))
    return result


# -----------------------------------------------------------------------------
# Regular residual coding
# -----------------------------------------------------------------------------

def regular_steps(steps):
    for c_idx in (0, 1):
        last_prefix_steps(steps, c_idx)
        for width, height in region_positions():
            for group_y in range(height >> 2):
                for group_x in range(width >> 2):
                    group_steps(steps, c_idx, width, height, group_x, group_y)


def last_prefix_steps(steps, c_idx):
    for log2_width, log2_height, params in regions():
        max_x = (params.region_log2_width << 1) - 1
        max_y = (params.region_log2_height << 1) - 1
        offset_x, shift_x = rs.last_context_layout(c_idx, log2_width)
        offset_y, shift_y = rs.last_context_layout(c_idx, log2_height)
        # bin 0 of the y prefix is held in a register, never read ahead
        for prefix in range(max_x):
            one = cx.LAST_X + offset_x + ((prefix + 1) >> shift_x) if prefix + 1 < max_x else None
            steps.add("last x prefix", ("last x prefix", "last y prefix"), (None, one))
        for prefix in range(max_y):
            one = cx.LAST_Y + offset_y + ((prefix + 1) >> shift_y) if prefix + 1 < max_y else None
            steps.add("last y prefix", ("last y prefix",), (None, one))


def group_steps(steps, c_idx, width, height, group_x, group_y):
    def position(n):
        return (group_x << 2) + LOCAL_SCAN[n][0], (group_y << 2) + LOCAL_SCAN[n][1]

    # coded-group flag
    x15, y15 = position(15)
    if group_x + group_y > 0:
        steps.product("sb_coded", ("sig",), [None], sig_contexts(c_idx, x15, y15, width, height) | {None})

    for n in range(16):
        x, y = position(n)
        gt1 = {cx.GTX + increment for increment in gtx_increments(c_idx, x, y, width, height)}
        following = {None}
        if n > 0:
            nx, ny = position(n - 1)
            following |= sig_contexts(c_idx, nx, ny, width, height)

        # sig, then gt1 of the same coefficient or the next sig
        steps.product("sig", ("gt1", "sig"), gt1, following)
        if n == 1 and group_x + group_y > 0:
            # The DC of a signalled group is inferred when nothing before it was significant.
            dx, dy = position(0)
            own = rs.gtx_increment(c_idx, False, 0, 0, x + y)
            inferred = rs.gtx_increment(c_idx, False, 0, 0, dx + dy)
            steps.add("sig", ("gt1", "gt1 of inferred DC"), (cx.GTX + own, cx.GTX + inferred))

        # gt1, then par or the next sig, and par, then gt3
        increments = gtx_increments(c_idx, x, y, width, height) | {0 if c_idx == 0 else 21}
        for increment in increments:
            steps.product("gt1", ("par", "sig"), [cx.PAR + increment], following)
            steps.add("par", ("gt3",), (cx.GTX + increment + 32, cx.GTX + increment + 32))

        # gt3, then the next sig whose template may hold this coefficient
        if n == 0:
            steps.add("gt3", ("sig",), (None, None))
            continue
        nx, ny = position(n - 1)
        neighbours = rs.template_positions(nx, ny, width, height)
        if (x, y) in neighbours:
            for qstate in QSTATES:
                for parity in (0, 1):
                    for total in sum_range(len(neighbours) - 1):
                        low = cx.SIG + rs.sig_increment(c_idx, qstate, total + 2 + parity, nx + ny)
                        high = cx.SIG + rs.sig_increment(c_idx, qstate, total + 4 + parity, nx + ny)
                        steps.add("gt3", ("sig",), (low, high))
                        steps.add("gt3", ("sig",), (None, None))
        else:
            for ctx in sig_contexts(c_idx, nx, ny, width, height) | {None}:
                steps.add("gt3", ("sig",), (ctx, ctx))


# -----------------------------------------------------------------------------
# Transform-skip residual coding
# -----------------------------------------------------------------------------

def sign_contexts(x, y, bdpcm):
    result = set()
    signs = (-1, 0, 1)
    for left in signs if x > 0 else (0,):
        for above in signs if y > 0 else (0,):
            result.add(cx.SIGN + rs.sign_increment(left, above, bdpcm))
    return result


def skip_steps(steps):
    gt3 = cx.GTX + 68
    for width, height in region_positions():
        for group_y in range(height >> 2):
            for group_x in range(width >> 2):
                def position(n):
                    return (group_x << 2) + LOCAL_SCAN[n][0], (group_y << 2) + LOCAL_SCAN[n][1]

                x0, y0 = position(0)
                ts_sig0 = {cx.SIG + 60 + count for count in range((x0 > 0) + (y0 > 0) + 1)}
                steps.product("ts sb_coded", ("ts sig",), [None], ts_sig0 | {None})
                # Where every group so far is uncoded and the next one is the
                # last, outcome 0 leads to the sig at position 0 of that group,
                # which is coded by inference. Both neighbourhoods are empty.
                steps.add("ts sb_coded", ("ts sig", "ts sig of an inferred group"), (cx.SIG + 60, cx.SIG + 60))
                for bdpcm in (False, True):
                    for n in range(16):
                        x, y = position(n)
                        signs = sign_contexts(x, y, bdpcm)
                        if bdpcm:
                            gt1 = {cx.GTX + 67}
                        else:
                            gt1 = {cx.GTX + 64 + count for count in range((x > 0) + (y > 0) + 1)}
                        if n < 15:
                            nx, ny = position(n + 1)
                            following = {cx.SIG + 60 + count for count in range((nx > 0) + (ny > 0) + 1)}
                        else:
                            following = {gt3}
                        following = following | {None}

                        # sig, then its sign or the next position
                        steps.product("ts sig", ("ts sign", "ts sig", "ts gt3"), signs, following)
                        if n == 14:
                            # With the last sig inferred, both sign contexts see empty neighbours.
                            inferred = cx.SIGN + rs.sign_increment(0, 0, bdpcm)
                            steps.add("ts sig", ("ts sign", "ts sign"), (inferred, inferred))

                        # sign, then gt1
                        for ctx in gt1:
                            steps.add("ts sign", ("ts gt1",), (ctx, ctx))

                        # gt1, then par or the next position
                        steps.product("ts gt1", ("ts par", "ts sig", "ts gt3"), [cx.PAR + 32], following)

                        # par, then the next position
                        for ctx in following:
                            steps.add("ts par", ("ts sig", "ts gt3"), (ctx, ctx))

    # greater-than flags of pass 2
    for j in range(1, 5):
        kind = "ts gt%d" % (2 * j + 1)
        for zero in (gt3, None):
            one = cx.GTX + 68 + j if j < 4 else zero
            steps.add(kind, ("ts gt%d" % (2 * j + 3) if j < 4 else "ts gt3", "ts gt3"), (zero, one))


def enumerate_steps():
    steps = Steps()
    regular_steps(steps)
    skip_steps(steps)
    return steps


# -----------------------------------------------------------------------------
# Table output
# -----------------------------------------------------------------------------

def ranges(values):
    values = sorted(values)
    parts = []
    start = previous = None
    for value in values:
        if start is None:
            start = previous = value
        elif value == previous + 1:
            previous = value
        else:
            parts.append((start, previous))
            start = previous = value
    if start is not None:
        parts.append((start, previous))
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in parts) or "none"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return ["   " + line for line in lines]


IDLE_NOTES = {
    "gt3": "gt3 at scan position 1 or 15 of a group, where the coefficient lies in the template of the "
           "next one, with par_level_flag 0 and the other template positions of the next one at zero",
    "ts sig": "sig at scan position 15 of a group in which an earlier gt1 is 1 and the budget allows "
              "pass 2 (sign of position 15 against the first gt3)",
    "ts gt1": "gt1 at scan position 15 of a group in which an earlier gt1 is 1 and the budget allows "
              "pass 2 (par against the first gt3)",
    "ts gt5": "gt5 when a later coefficient of the group has gt1 at 1 (gt7 against the next gt3)",
    "ts gt7": "gt7 when a later coefficient of the group has gt1 at 1 (gt9 against the next gt3)",
}

ORDER = ["last x prefix", "last y prefix", "sb_coded", "sig", "gt1", "par", "gt3",
         "ts sb_coded", "ts sig", "ts sign", "ts gt1", "ts par", "ts gt3", "ts gt5", "ts gt7", "ts gt9"]


def write_document(steps, path):
    summary = []
    idle_rows = []
    for kind in ORDER:
        sets = steps.sets.get(kind, set())
        memory_a = set()
        memory_b = set()
        idle_sets = []
        for candidates in sets:
            for ctx in candidates:
                (memory_a if cx.memory_of(ctx) == "A" else memory_b).add(ctx)
            if idles(candidates):
                idle_sets.append(tuple(sorted(candidates)))
        summary.append((kind, ", ".join(sorted(steps.targets[kind])), ranges(memory_a), ranges(memory_b),
                        len(sets), len(idle_sets), "yes" if idle_sets else "no"))
        for candidates in sorted(idle_sets):
            memory = "A" if all(cx.memory_of(ctx) == "A" for ctx in candidates) else "B"
            words = ", ".join(str(cx.word_of(ctx)) for ctx in candidates)
            idle_rows.append((kind, memory, ", ".join(str(ctx) for ctx in candidates), words))

    title = "Read-ahead steps"
    lines = [
        ".. generated by model/steps.py, do not edit",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "A step is a pair of consecutive context-coded bins t and t+1 of one coefficient group (or of the",
        "last position). The context of bin t+1 is read while bin t is still undecided, so the candidates",
        "are the contexts that bin t+1 uses for either outcome of bin t. An outcome that leads to a bypass",
        "bin, to another group or to the end of the block gives no candidate, and neither does bin 0 of",
        "last_sig_coeff_y_prefix, whose context is held in a register. One outcome to another group does",
        "give a candidate: a transform-skip coded-group flag of 0 after which the last group is coded by",
        "inference leads to the sig at position 0 of that group. Every group before it is uncoded, so its",
        "context is 60, as is that of the coded outcome. A step takes one idle cycle when two of its",
        "candidates lie in different words of one context memory. Context indices and words follow the",
        "context map of the interface specification (section 4). The sets below are enumerated over every",
        "block size, component, quantizer state and template value, so a few of them may not occur in a",
        "real block.",
        "",
        "1 Steps by kind",
        "===============",
        "",
        "The table gives, for each kind of bin t, the elements that bin t+1 can be, the contexts that",
        "occur as candidates in each memory, the number of distinct candidate sets and how many of",
        "them idle.",
        "",
        ".. table:: Step kinds",
        "",
    ]
    lines += rst_table(("Bin t", "Bin t+1", "Memory A", "Memory B", "Sets", "Idle sets", "Idles"), summary)
    lines += [
        "",
        "2 Idle steps",
        "============",
        "",
        "The kinds of step that can idle are described below. Any other step decodes its bin in the",
        "cycle after the previous one.",
        "",
        ".. table:: Idle step kinds",
        "",
    ]
    notes = [(kind, IDLE_NOTES.get(kind, "")) for kind in ORDER if any(row[0] == kind for row in idle_rows)]
    lines += rst_table(("Bin t", "Condition"), notes)
    lines += [
        "",
        "Every candidate set that needs two words of one memory is listed below with its context",
        "indices and their words.",
        "",
        ".. table:: Candidate sets that take an idle cycle",
        "",
    ]
    lines += rst_table(("Bin t", "Memory", "Candidates", "Words"), idle_rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return summary, idle_rows


def main():
    parser = argparse.ArgumentParser()
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "readahead_steps.rst")
    parser.add_argument("--out", default=default)
    arguments = parser.parse_args()
    steps = enumerate_steps()
    summary, idle_rows = write_document(steps, arguments.out)
    for row in summary:
        print("%-14s sets %5d  idle sets %4d" % (row[0], row[4], row[5]))
    print("idle candidate sets: %d" % len(idle_rows))


if __name__ == "__main__":
    main()

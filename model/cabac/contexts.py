# -----------------------------------------------------------------------------
# contexts.py : context map, init table and initialization
# -----------------------------------------------------------------------------

import random

# Context map (base, count) per syntax element
SIG = 0
LAST_X = 63
LAST_Y = 86
SB_CODED = 109
GTX = 128
PAR = 200
SIGN = 233

CONTEXT_MAP = [
    ("sig_coeff_flag",          SIG,      63),
    ("last_sig_coeff_x_prefix", LAST_X,   23),
    ("last_sig_coeff_y_prefix", LAST_Y,   23),
    ("sb_coded_flag",           SB_CODED, 7),
    ("abs_level_gtx_flag",      GTX,      72),
    ("par_level_flag",          PAR,      33),
    ("coeff_sign_flag",         SIGN,     6),
]

CONTEXT_COUNT = 256
INIT_TYPES = 3


def used_indices():
    used = set()
    for _, base, count in CONTEXT_MAP:
        used.update(range(base, base + count))
    return used


USED = frozenset(used_indices())


def memory_of(index):
    return "A" if index < 128 else "B"


def word_of(index):
    return (index % 128) >> 1


def element_of(index):
    for name, base, count in CONTEXT_MAP:
        if base <= index < base + count:
            return name, index - base
    return "unused", 0


# -----------------------------------------------------------------------------
# Initialization
# -----------------------------------------------------------------------------

def init_state(init_value, shift_idx, slice_qp):
    slope = init_value >> 3
    offset = init_value & 7
    pre = (((slope - 4) * (slice_qp - 16)) >> 1) + offset * 18 + 1
    pre = min(max(pre, 1), 127)
    return [pre << 3, pre << 7, shift_idx]


def init_contexts(table, slice_qp, init_type):
    contexts = []
    for index in range(CONTEXT_COUNT):
        if index in USED:
            init_value, shift_idx = table[index][init_type]
        else:
            init_value, shift_idx = 0, 0
        contexts.append(init_state(init_value, shift_idx, slice_qp))
    return contexts


# -----------------------------------------------------------------------------
# Init table
# -----------------------------------------------------------------------------

EDGE_ENTRIES = [(0, 0), (63, 15), (7, 0), (56, 15), (35, 4), (28, 9), (0, 15), (63, 0)]


def make_init_table(seed=0x7AB0):
    generator = random.Random(seed)
    table = []
    for index in range(CONTEXT_COUNT):
        entry = []
        for init_type in range(INIT_TYPES):
            edge = (index * INIT_TYPES + init_type) % 41
            if edge < len(EDGE_ENTRIES):
                entry.append(EDGE_ENTRIES[edge])
            else:
                entry.append((generator.randrange(64), generator.randrange(16)))
        table.append(entry)
    return table


def table_word(entry):
    word = 0
    for init_type, (init_value, shift_idx) in enumerate(entry):
        word |= ((shift_idx << 6) | init_value) << (10 * init_type)
    return word

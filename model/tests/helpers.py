# -----------------------------------------------------------------------------
# helpers.py : random blocks for the model tests
# -----------------------------------------------------------------------------

import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from cabac import arith                      # noqa: E402
from cabac import contexts as cx             # noqa: E402
from cabac import residual as rs             # noqa: E402

TABLE = cx.make_init_table()


def random_params(generator, **fixed):
    values = {
        "c_idx": generator.randrange(3),
        "log2_width": generator.randrange(2, 7),
        "log2_height": generator.randrange(2, 7),
        "transform_skip": generator.random() < 0.35,
        "bdpcm": generator.random() < 0.5,
        "sbt_mts": generator.random() < 0.2,
        "dep_quant": generator.random() < 0.5,
        "sign_hiding": generator.random() < 0.5,
        "ts_disabled": generator.random() < 0.1,
    }
    values.update(fixed)
    return rs.BlockParams(**values)


def hide_signs(params, levels):
    for group_y in range(params.region_height >> 2):
        for group_x in range(params.region_width >> 2):
            positions = [((group_x << 2) + x, (group_y << 2) + y) for x, y in rs.SCAN_4X4]
            nonzero = [n for n, (x, y) in enumerate(positions) if levels[y][x] != 0]
            if nonzero and max(nonzero) - min(nonzero) > 3:
                total = sum(abs(levels[y][x]) for x, y in positions)
                x, y = positions[min(nonzero)]
                levels[y][x] = -abs(levels[y][x]) if total % 2 else abs(levels[y][x])


def random_levels(generator, params, density, large=0.0):
    width = params.region_width
    height = params.region_height
    levels = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            chance = density if params.ts_path else density * (0.92 ** (x + y))
            if generator.random() < chance:
                magnitude = 1 + int(generator.expovariate(0.6))
                if generator.random() < large:
                    magnitude = generator.randrange(1, 5000)
                levels[y][x] = magnitude if generator.random() < 0.5 else -magnitude
    if all(value == 0 for row in levels for value in row):
        levels[generator.randrange(height)][generator.randrange(width)] = -2
    if params.sign_hiding and not params.dep_quant and not params.ts_path:
        hide_signs(params, levels)
    return levels


def fresh_contexts(qp=30, init_type=1):
    return cx.init_contexts(TABLE, qp, init_type)


def encode_stream(params_list, levels_list, qp=30, init_type=1):
    encoder = arith.ArithEncoder()
    contexts = fresh_contexts(qp, init_type)
    results = [rs.encode_block(encoder, contexts, params, levels)
               for params, levels in zip(params_list, levels_list)]
    bits = encoder.flush() + [0] * 256
    return bits, results, contexts


def decode_stream(bits, params_list, qp=30, init_type=1):
    decoder = arith.ArithDecoder(bits, 0)
    contexts = fresh_contexts(qp, init_type)
    results = [rs.decode_block(decoder, contexts, params) for params in params_list]
    return results, contexts, decoder


def dequantized_levels(params, levels):
    # levels with dependent quantization
    if not params.dep_quant or params.ts_path:
        return copy.deepcopy(levels)
    width = params.region_width
    height = params.region_height
    groups = rs.group_scan(width >> 2, height >> 2)
    order = [((gx << 2) + x, (gy << 2) + y) for gx, gy in groups for x, y in rs.SCAN_4X4]
    last = max(index for index, (x, y) in enumerate(order) if levels[y][x] != 0)
    result = [[0] * width for _ in range(height)]
    qstate = 0
    for index in range(last, -1, -1):
        x, y = order[index]
        value = levels[y][x]
        if value:
            magnitude = 2 * abs(value) - (1 if qstate > 1 else 0)
            result[y][x] = magnitude if value > 0 else -magnitude
        qstate = rs.QSTATE_NEXT[qstate][abs(value) & 1]
    return result


def seeded(seed):
    return random.Random(seed)

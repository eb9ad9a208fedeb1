# -----------------------------------------------------------------------------
# test_residual.py : residual coding round trip and syntax details
# -----------------------------------------------------------------------------

import copy
import unittest

from helpers import (arith, cx, rs, decode_stream, dequantized_levels, encode_stream, fresh_contexts,
                     random_levels, random_params, seeded)


class RoundTripTest(unittest.TestCase):
    def check(self, params_list, levels_list):
        bits, encoded, encoder_contexts = encode_stream(params_list, levels_list)
        decoded, decoder_contexts, _ = decode_stream(bits, params_list)
        for params, levels, source, result in zip(params_list, levels_list, encoded, decoded):
            self.assertEqual(result.error, 0)
            self.assertEqual(result.levels, source.levels)
            self.assertEqual(result.levels, dequantized_levels(params, levels))
            self.assertEqual([(item.kind, item.ctx, item.value) for item in result.bins],
                             [(item.kind, item.ctx, item.value) for item in source.bins])
        self.assertEqual(decoder_contexts, encoder_contexts)
        return decoded

    def test_every_size_and_component(self):
        generator = seeded(11)
        for log2_width in range(2, 7):
            for log2_height in range(2, 7):
                for c_idx in range(3):
                    params_list = [random_params(generator, c_idx=c_idx, log2_width=log2_width,
                                                 log2_height=log2_height) for _ in range(3)]
                    levels_list = [random_levels(generator, params, generator.choice([0.05, 0.4, 0.9]), 0.05)
                                   for params in params_list]
                    with self.subTest(size=(log2_width, log2_height), c_idx=c_idx):
                        self.check(params_list, levels_list)

    def test_tool_combinations(self):
        generator = seeded(12)
        for transform_skip in (False, True):
            for bdpcm in (False, True):
                for dep_quant in (False, True):
                    for sign_hiding in (False, True):
                        for sbt_mts in (False, True):
                            fixed = dict(transform_skip=transform_skip, bdpcm=bdpcm, dep_quant=dep_quant,
                                         sign_hiding=sign_hiding, sbt_mts=sbt_mts, ts_disabled=False)
                            params_list = [random_params(generator, **fixed) for _ in range(4)]
                            levels_list = [random_levels(generator, params, 0.5, 0.1) for params in params_list]
                            with self.subTest(**fixed):
                                self.check(params_list, levels_list)

    def test_transform_skip_with_regular_coding(self):
        generator = seeded(13)
        params_list = [random_params(generator, transform_skip=True, ts_disabled=True) for _ in range(20)]
        levels_list = [random_levels(generator, params, 0.4) for params in params_list]
        for result in self.check(params_list, levels_list):
            self.assertIn("last_sig_coeff_x_prefix", {item.element for item in result.bins})

    def test_budget_runs_out(self):
        generator = seeded(14)
        for transform_skip in (False, True):
            params = rs.BlockParams(0, 3, 3, transform_skip=transform_skip)
            levels = [[generator.choice([-9, 7, 12, -20]) for _ in range(8)] for _ in range(8)]
            result = self.check([params], [levels])[0]
            regular = sum(1 for item in result.bins if item.kind == "R")
            self.assertLessEqual(regular, 112 + 2 * 8)
            elements = {(item.kind, item.element) for item in result.bins}
            if transform_skip:
                self.assertIn(("B", "coeff_sign_flag"), elements)
            else:
                self.assertIn(("B", "dec_abs_level"), elements)

    def test_sign_hiding_drops_sign_bins(self):
        levels = [[0] * 4 for _ in range(4)]
        for x, y in rs.SCAN_4X4[0:6]:
            levels[y][x] = 1
        params = rs.BlockParams(0, 2, 2, sign_hiding=True)
        hidden = self.check([params], [copy.deepcopy(levels)])[0]
        shown = self.check([rs.BlockParams(0, 2, 2)], [levels])[0]
        count = [sum(1 for item in result.bins if item.element == "coeff_sign_flag") for result in (hidden, shown)]
        self.assertEqual(count, [5, 6])

    def test_large_levels_use_escape(self):
        levels = [[0] * 4 for _ in range(4)]
        levels[0][0] = 32767
        levels[1][2] = -20000
        self.check([rs.BlockParams(1, 2, 2)], [levels])

    def test_level_overflow_ends_block(self):
        levels = [[0] * 4 for _ in range(4)]
        levels[0][1] = 40000
        levels[2][2] = 3
        params = rs.BlockParams(0, 2, 2)
        bits, _, _ = encode_stream([params], [levels])
        result = decode_stream(bits, [params])[0][0]
        self.assertEqual(result.error, rs.ERROR_OVERFLOW)

    def test_transform_skip_predictor_above_4095(self):
        levels = [[0] * 8 for _ in range(8)]
        levels[3][3] = 4096
        levels[3][4] = 4096
        levels[0][3] = 6000
        levels[0][4] = -4999
        params = rs.BlockParams(0, 3, 3, transform_skip=True)
        self.check([params], [copy.deepcopy(levels)])
        coder = rs.BinCoder(arith.ArithEncoder(), fresh_contexts(), True)
        walk = rs.SkipWalk(coder, params, levels)
        self.assertEqual(walk.mapped_target(4, 3), 1)
        self.assertEqual(walk.mapped_target(4, 0), 5000)

    def test_level_overflow_above_17_bits(self):
        levels = [[0] * 8 for _ in range(8)]
        levels[0][1] = 25
        levels[1][0] = 25
        levels[1][1] = 1
        levels[0][0] = 131138
        for dep_quant in (False, True):
            params = rs.BlockParams(0, 3, 3, dep_quant=dep_quant)
            bits, _, _ = encode_stream([params], [levels])
            result = decode_stream(bits, [params])[0][0]
            remainders = [item.value for item in result.bins if item.element == "abs_remainder"]
            with self.subTest(dep_quant=dep_quant):
                self.assertEqual(remainders[-32:], [1] * 32)
                self.assertEqual(result.error, rs.ERROR_OVERFLOW)

    def test_corrupted_bit_is_detected(self):
        generator = seeded(15)
        params = rs.BlockParams(0, 4, 4)
        levels = random_levels(generator, params, 0.6)
        bits, encoded, _ = encode_stream([params], [levels])
        damaged = list(bits)
        damaged[len(bits) // 3] ^= 1
        result = decode_stream(damaged, [params])[0][0]
        self.assertNotEqual(result.levels, encoded[0].levels)


class LevelLimitTest(unittest.TestCase):
    # The escape of abs_remainder is limited to 11 prefix extension bins and
    # a 15-bit suffix (log2TransformRange 15), so at Rice parameter 3 the
    # largest remainder is 48 + (2047 << 4) + 32767.
    def test_longest_remainder(self):
        coder = rs.BinCoder(arith.ArithEncoder(), [], True)
        coder.abs_level("abs_remainder", 0, ("rem", 0, 0), 3, 65567)
        self.assertEqual([(item.kind, item.value) for item in coder.bins], [("B", 1)] * 32)
        bits = coder.engine.flush() + [0] * 64
        decoder = rs.BinCoder(arith.ArithDecoder(bits, 0), [], False)
        self.assertEqual(decoder.abs_level("abs_remainder", 0, ("rem", 0, 0), 3, 0), 65567)
        self.assertEqual(len(decoder.bins), 32)
        with self.assertRaises(ValueError):
            rs.BinCoder(arith.ArithEncoder(), [], True).abs_level("abs_remainder", 0, ("rem", 0, 0), 3, 65568)

    def dc_block(self, level, state_two):
        # DC beside five neighbours that give Rice parameter 3, and quantizer
        # state 2 at DC when the last of them is odd
        levels = [[0] * 8 for _ in range(8)]
        levels[0][0] = level
        for x, y in ((1, 0), (2, 0), (1, 1), (0, 1)):
            levels[y][x] = 10
        levels[2][0] = 11 if state_two else 10
        return levels

    def test_dependent_quantization_limit(self):
        params = rs.BlockParams(0, 3, 3, dep_quant=True)
        for level, state_two, error in ((131138, True, rs.ERROR_OVERFLOW), (16384, True, 0),
                                        (16384, False, rs.ERROR_OVERFLOW)):
            with self.subTest(level=level, state_two=state_two):
                bits, encoded, _ = encode_stream([params], [self.dc_block(level, state_two)])
                result = decode_stream(bits, [params])[0][0]
                self.assertEqual((encoded[0].error, result.error), (error, error))
                if not error:
                    self.assertEqual(result.levels[0][0], 32767)
        result = decode_stream(encode_stream([params], [self.dc_block(131138, True)])[0], [params])[0][0]
        self.assertEqual([item.value for item in result.bins[-32:]], [1] * 32)
        self.assertEqual({item.element for item in result.bins[-32:]}, {"abs_remainder"})


class CandidateTest(unittest.TestCase):
    # the candidate recorded for the taken outcome must be the context of the next bin
    def test_candidates_match_next_bin(self):
        generator = seeded(16)
        for _ in range(150):
            params = random_params(generator)
            levels = random_levels(generator, params, generator.choice([0.05, 0.4, 0.9]))
            result = rs.encode_block(arith.ArithEncoder(), copy.deepcopy(rs_contexts()), params, levels)
            bins = result.bins
            for index, item in enumerate(bins):
                if item.kind != "R":
                    continue
                following = bins[index + 1] if index + 1 < len(bins) else None
                expected = None
                if following is not None and following.kind == "R" and following.group == item.group:
                    expected = following.ctx
                    # bin 0 of the y prefix is held in a register
                    if following.element == "last_sig_coeff_y_prefix" and item.element == "last_sig_coeff_x_prefix":
                        expected = None
                self.assertEqual(item.candidates[item.value], expected)


def rs_contexts():
    return cx.init_contexts(cx.make_init_table(), 30, 0)


class ScanTest(unittest.TestCase):
    def test_diagonal_scan(self):
        self.assertEqual(rs.SCAN_4X4[:6], [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0)])
        self.assertEqual(rs.SCAN_4X4[-1], (3, 3))
        self.assertEqual(rs.diagonal_scan(2, 1), [(0, 0), (1, 0)])

    def test_last_prefix(self):
        self.assertEqual([rs.position_prefix(value) for value in (0, 3, 4, 5, 6, 8, 12, 16, 24, 31)],
                         [0, 3, 4, 4, 5, 6, 7, 8, 9, 9])
        self.assertEqual(rs.last_context_layout(0, 6), (15, 1))
        self.assertEqual(rs.last_context_layout(0, 5), (10, 1))
        self.assertEqual(rs.last_context_layout(2, 4), (20, 2))


if __name__ == "__main__":
    unittest.main()

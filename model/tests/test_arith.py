# -----------------------------------------------------------------------------
# test_arith.py : arithmetic engine, rates and initialization
# -----------------------------------------------------------------------------

import unittest

from helpers import arith, cx, seeded


class InitTest(unittest.TestCase):
    # values worked out by hand from the slope and offset rule
    def test_spot_values(self):
        cases = [
            (0, 0, 26, 8, 128),
            (63, 15, 32, 1016, 16256),
            (35, 4, 10, 440, 7040),
            (20, 9, 22, 536, 8576),
            (9, 1, 0, 344, 5504),
            (26, 3, 17, 288, 4608),
        ]
        for init_value, shift_idx, qp, short, long in cases:
            with self.subTest(init_value=init_value, qp=qp):
                self.assertEqual(cx.init_state(init_value, shift_idx, qp), [short, long, shift_idx])

    def test_unused_contexts_use_init_value_zero(self):
        table = [[(63, 15)] * 3 for _ in range(cx.CONTEXT_COUNT)]
        contexts = cx.init_contexts(table, 40, 2)
        self.assertEqual(contexts[120], cx.init_state(0, 0, 40))
        self.assertEqual(contexts[250], cx.init_state(0, 0, 40))
        self.assertEqual(contexts[0], cx.init_state(63, 15, 40))

    def test_context_map_counts(self):
        counts = {name: count for name, _, count in cx.CONTEXT_MAP}
        self.assertEqual(counts["sig_coeff_flag"], 63)
        self.assertEqual(counts["abs_level_gtx_flag"], 72)
        self.assertEqual(counts["par_level_flag"], 33)
        self.assertEqual(len(cx.USED), 227)
        self.assertTrue(all(cx.memory_of(index) == "A" for index in range(0, 116)))
        self.assertTrue(all(cx.memory_of(index) == "B" for index in range(128, 239)))


class ProbabilityTest(unittest.TestCase):
    def test_rates(self):
        self.assertEqual(arith.rates(0), (2, 5))
        self.assertEqual(arith.rates(6), (3, 8))
        self.assertEqual(arith.rates(15), (5, 11))

    def test_update(self):
        context = [512, 8192, 0]
        arith.update(context, 1)
        self.assertEqual(context, [639, 8447, 0])
        context = [512, 8192, 0]
        arith.update(context, 0)
        self.assertEqual(context, [384, 7936, 0])

    def test_lps_range(self):
        self.assertEqual(arith.lps_range([512, 8192, 0], 510), (1, 236))
        self.assertEqual(arith.lps_range([8, 128, 0], 256), (0, 4))


class CoderTest(unittest.TestCase):
    def round_trip(self, seed, count):
        generator = seeded(seed)
        table = [[generator.randrange(64), generator.randrange(1024) * 16, generator.randrange(16)] for _ in range(8)]
        for context in table:
            context[1] = min(context[1], 16383)
            context[0] = min(context[0] * 16, 1023)
        plan = []
        for _ in range(count):
            if generator.random() < 0.3:
                plan.append((None, generator.randrange(2)))
            else:
                index = generator.randrange(len(table))
                skew = 0.1 + 0.8 * (index / len(table))
                plan.append((index, int(generator.random() < skew)))
        encoder = arith.ArithEncoder()
        encoding = [list(context) for context in table]
        for index, value in plan:
            if index is None:
                encoder.bypass(value)
            else:
                encoder.regular(encoding[index], value)
        bits = encoder.flush() + [0] * 64
        decoder = arith.ArithDecoder(bits, 0)
        decoding = [list(context) for context in table]
        decoded = []
        for index, _ in plan:
            decoded.append(decoder.bypass() if index is None else decoder.regular(decoding[index]))
        return [value for _, value in plan], decoded, encoding, decoding

    def test_round_trip(self):
        for seed in range(6):
            sent, received, encoding, decoding = self.round_trip(seed, 4000)
            self.assertEqual(sent, received)
            self.assertEqual(encoding, decoding)

    def test_range_stays_in_nine_bits(self):
        decoder = arith.ArithDecoder([1, 0] * 2000, 0)
        context = [600, 9000, 5]
        for _ in range(1000):
            decoder.regular(context)
            self.assertTrue(256 <= decoder.range <= 510)
            self.assertTrue(decoder.offset < decoder.range)


if __name__ == "__main__":
    unittest.main()

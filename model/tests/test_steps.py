# -----------------------------------------------------------------------------
# test_steps.py : read-ahead step enumeration
# -----------------------------------------------------------------------------

import copy
import os
import sys
import unittest

from helpers import arith, cx, rs, random_levels, random_params, seeded

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import steps as st                           # noqa: E402

STEPS = st.enumerate_steps()
IDLE_KINDS = {"gt3", "ts sig", "ts gt1", "ts gt5", "ts gt7"}


def idle_sets(kind):
    return [candidates for candidates in STEPS.sets[kind] if st.idles(candidates)]


class PassOneTest(unittest.TestCase):
    def test_named_steps_never_idle(self):
        for kind in ("sig", "gt1", "par"):
            with self.subTest(kind=kind):
                self.assertEqual(idle_sets(kind), [])

    def test_sig_and_gt1_split_over_memories(self):
        for kind in ("sig", "gt1"):
            for candidates in STEPS.sets[kind]:
                memories = sorted(cx.memory_of(ctx) for ctx in candidates)
                self.assertIn(memories, ([], ["A"], ["B"], ["A", "B"]))

    def test_gt3_idles_only_on_template_neighbours(self):
        for candidates in idle_sets("gt3"):
            low, high = sorted(candidates)
            self.assertEqual(high, low + 1)
            self.assertEqual(low % 2, 1)
            self.assertTrue(all(cx.element_of(ctx)[0] == "sig_coeff_flag" for ctx in candidates))

    def test_idle_kinds(self):
        kinds = {kind for kind in STEPS.sets if idle_sets(kind)}
        self.assertEqual(kinds, IDLE_KINDS)

    def test_idle_check_can_fail(self):
        self.assertTrue(st.idles({cx.SIG + 1, cx.SIG + 2}))
        self.assertFalse(st.idles({cx.SIG + 2, cx.SIG + 3}))
        self.assertFalse(st.idles({cx.SIG + 2, cx.GTX + 5}))


class ObservedStepTest(unittest.TestCase):
    # every step met while coding random blocks lies in the enumeration
    def test_observed_steps_are_enumerated(self):
        generator = seeded(21)
        contexts = cx.init_contexts(cx.make_init_table(), 30, 0)
        seen = 0
        for _ in range(200):
            params = random_params(generator)
            levels = random_levels(generator, params, generator.choice([0.05, 0.4, 0.9]))
            result = rs.encode_block(arith.ArithEncoder(), copy.deepcopy(contexts), params, levels)
            for item in result.bins:
                if item.kind != "R":
                    continue
                kind = st.step_kind(item.ctx)
                key = frozenset(ctx for ctx in item.candidates if ctx is not None)
                self.assertIn(key, STEPS.sets[kind], (kind, sorted(key)))
                seen += 1
        self.assertGreater(seen, 10000)


if __name__ == "__main__":
    unittest.main()

# -----------------------------------------------------------------------------
# test_snapshot.py : row starts, save and restore rules
# -----------------------------------------------------------------------------

import unittest

from helpers import cx

from cabac import engine as en

CONTEXTS = cx.init_contexts(cx.make_init_table(), 30, 0)


class RowStartTest(unittest.TestCase):
    def test_nothing_started_after_reset(self):
        rows = en.RowStarts()
        self.assertFalse(rows.has_started(0))
        self.assertFalse(rows.has_started(255))

    def test_first_start_counts_rows_below(self):
        rows = en.RowStarts()
        rows.start(40)
        self.assertTrue(rows.has_started(39))
        self.assertTrue(rows.has_started(40))
        self.assertFalse(rows.has_started(41))

    def test_numbers_wrap(self):
        rows = en.RowStarts()
        rows.start(254)
        rows.start(255)
        rows.start(1)
        self.assertTrue(rows.has_started(255))
        self.assertFalse(rows.has_started(0))
        self.assertTrue(rows.has_started(1))
        rows.start(0)
        self.assertEqual(rows.lowest, 2)

    def test_start_beyond_the_window_is_refused(self):
        rows = en.RowStarts()
        rows.start(10)
        with self.assertRaises(ValueError):
            rows.start(10 + 1 + en.ROW_WINDOW)


class SaveRestoreTest(unittest.TestCase):
    def test_save_waits_for_the_row_above(self):
        front = en.SnapshotFront()
        front.rows.start(3)
        front.rows.start(5)
        self.assertFalse(front.save_ready(5))
        front.rows.start(4)
        self.assertTrue(front.save_ready(5))

    def test_save_after_the_next_row_started_writes_nothing(self):
        front = en.SnapshotFront()
        front.rows.start(4)
        front.rows.start(5)
        front.save(4, CONTEXTS)
        self.assertFalse(front.stores[0].full)
        self.assertEqual(front.skipped_saves, 1)

    def test_restore_takes_the_snapshot_of_the_row_above(self):
        front = en.SnapshotFront()
        front.rows.start(7)
        front.save(7, CONTEXTS)
        self.assertFalse(front.restore_ready(7))
        self.assertTrue(front.restore_ready(8))
        self.assertEqual(front.restore(8), CONTEXTS)
        self.assertFalse(front.stores[1].full)
        self.assertTrue(front.rows.has_started(8))

    def test_slice_start_row_overwrites_an_unrestored_snapshot(self):
        # row 4 saves, row 5 starts a slice, row 6 restores row 5 and saves
        front = en.SnapshotFront()
        front.rows.start(4)
        front.save(4, CONTEXTS)
        front.rows.start(5)
        front.save(5, [[0, 0, 0]])
        front.restore(6)
        self.assertTrue(front.save_ready(6))
        front.save(6, CONTEXTS)
        self.assertEqual(front.stores[0].tag, 6)

    def test_picture_boundary(self):
        # row 34 starts the next picture and saves before row 32 does
        front = en.SnapshotFront()
        for row in (30, 31, 32):
            front.rows.start(row)
        front.rows.start(34)
        self.assertFalse(front.save_ready(34))
        front.save(32, CONTEXTS)
        front.restore(33)
        self.assertTrue(front.save_ready(34))
        front.save(34, [[1, 1, 1]])
        self.assertEqual(front.stores[0].tag, 34)


class LinkOrderTest(unittest.TestCase):
    def test_simulation_detects_a_deadlock(self):
        packets = [[en.init_packet(1), en.restore_packet(3)], []]
        simulation = en.Simulation(packets, cx.make_init_table(), False)
        with self.assertRaises(RuntimeError):
            simulation.run()


if __name__ == "__main__":
    unittest.main()

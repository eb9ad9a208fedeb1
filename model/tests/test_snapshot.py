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

    def test_rows_below_the_first_start_stay_open(self):
        rows = en.RowStarts()
        rows.start(40)
        self.assertFalse(rows.has_started(39))
        self.assertFalse(rows.has_started(25))
        self.assertTrue(rows.has_started(24))
        self.assertTrue(rows.has_started(40 - 127))
        self.assertFalse(rows.has_started(40 - 128))
        self.assertFalse(rows.has_started(41))

    def test_numbers_wrap(self):
        rows = en.RowStarts()
        rows.start(254)
        rows.start(1)
        self.assertFalse(rows.has_started(255))
        self.assertFalse(rows.has_started(0))
        self.assertTrue(rows.has_started(1))
        self.assertTrue(rows.has_started(254))
        rows.start(255)
        self.assertTrue(rows.has_started(255))
        self.assertEqual(rows.highest, 1)

    def test_rows_leave_the_record_as_started(self):
        rows = en.RowStarts()
        rows.start(10)
        rows.start(26)
        self.assertTrue(rows.has_started(10))
        self.assertTrue(rows.has_started(9))
        self.assertFalse(rows.has_started(11))


class SaveRestoreTest(unittest.TestCase):
    def test_save_after_the_next_row_started_writes_nothing(self):
        front = en.SnapshotFront()
        front.start(5)
        front.start(4)
        self.assertTrue(front.save_ready(4))
        front.save(4, CONTEXTS)
        self.assertFalse(any(store.full for store in front.stores))
        self.assertEqual(front.skipped_saves, 1)

    def test_restore_takes_the_snapshot_of_the_row_above(self):
        front = en.SnapshotFront()
        front.start(7)
        front.save(7, CONTEXTS)
        self.assertFalse(front.restore_ready(7))
        self.assertTrue(front.restore_ready(8))
        self.assertEqual(front.restore(8), CONTEXTS)
        self.assertFalse(any(store.full for store in front.stores))
        self.assertTrue(front.rows.has_started(8))

    def test_initialization_of_the_next_row_empties_the_store(self):
        front = en.SnapshotFront()
        front.start(4)
        front.save(4, CONTEXTS)
        front.start(5)
        self.assertFalse(any(store.full for store in front.stores))
        for row in range(6, 4 + 257):
            front.start(row)
        self.assertFalse(front.restore_ready(4 + 257))

    def test_first_start_after_reset_leaves_lower_rows_open(self):
        # row s + 2 starts first, then row s saves for row s + 1
        front = en.SnapshotFront()
        front.start(12)
        front.start(10)
        front.start(9)
        front.save(10, CONTEXTS)
        self.assertTrue(front.restore_ready(11))

    def test_a_kept_snapshot_is_not_overwritten(self):
        # rows s + 2 to s + 4 start a slice before row s + 1 restores
        front = en.SnapshotFront()
        front.start(10)
        front.save(10, CONTEXTS)
        for row in (12, 13, 14):
            front.start(row)
        self.assertTrue(front.save_ready(14))
        front.save(14, [[1, 1, 1]])
        self.assertEqual(front.restore(11), CONTEXTS)
        self.assertEqual(front.restore(15), [[1, 1, 1]])

    def test_a_late_save_takes_the_other_store(self):
        front = en.SnapshotFront()
        for row in (12, 13, 14):
            front.start(row)
        front.save(14, [[1, 1, 1]])
        front.start(10)
        front.save(10, CONTEXTS)
        self.assertEqual(front.restore(11), CONTEXTS)
        self.assertEqual(front.restore(15), [[1, 1, 1]])

    def test_save_waits_while_both_stores_are_kept(self):
        front = en.SnapshotFront()
        for row in (10, 12, 14):
            front.start(row)
        front.save(10, CONTEXTS)
        front.save(12, CONTEXTS)
        self.assertFalse(front.save_ready(14))
        front.start(13)
        self.assertTrue(front.save_ready(14))

    def test_a_second_save_replaces_the_first(self):
        for row in (126, 127):
            front = en.SnapshotFront()
            front.start(row)
            front.save(row, CONTEXTS)
            front.save(row, [[2, 2, 2]])
            self.assertEqual(sum(store.full for store in front.stores), 1)
            self.assertEqual(front.restore(row + 1), [[2, 2, 2]])
            self.assertFalse(any(store.full for store in front.stores))

    def test_a_save_of_a_kept_row_goes_while_both_stores_are_kept(self):
        front = en.SnapshotFront()
        for row in (10, 12):
            front.start(row)
            front.save(row, CONTEXTS)
        self.assertFalse(front.save_ready(14))
        self.assertTrue(front.save_ready(12))
        front.save(12, [[3, 3, 3]])
        self.assertEqual(front.restore(13), [[3, 3, 3]])
        self.assertEqual(front.restore(11), CONTEXTS)


class LinkOrderTest(unittest.TestCase):
    def test_simulation_detects_a_deadlock(self):
        packets = [[en.init_packet(1), en.restore_packet(3)], []]
        simulation = en.Simulation(packets, cx.make_init_table(), False)
        with self.assertRaises(RuntimeError):
            simulation.run()


if __name__ == "__main__":
    unittest.main()

# -----------------------------------------------------------------------------
# test_flags.py : LFNST and MTS flags, coded region with SBT
# -----------------------------------------------------------------------------

import unittest

from helpers import decode_stream, encode_stream, rs

DC_ONLY = rs.FLAG_LFNST_DC_ONLY
ZERO_OUT = rs.FLAG_LFNST_ZERO_OUT
MTS_DC = rs.FLAG_MTS_DC_ONLY
MTS_ZERO = rs.FLAG_MTS_ZERO_OUT


def levels_with(params, points):
    levels = [[0] * params.region_width for _ in range(params.region_height)]
    for x, y, value in points:
        levels[y][x] = value
    return levels


def flags_of(params, points):
    levels = levels_with(params, points)
    bits, encoded, _ = encode_stream([params], [levels])
    decoded = decode_stream(bits, [params])[0][0]
    assert decoded.flags == encoded[0].flags
    return decoded.flags


class LastPositionFlagTest(unittest.TestCase):
    def test_dc_only_block_clears_nothing(self):
        self.assertEqual(flags_of(rs.BlockParams(0, 3, 3), [(0, 0, 2)]), 0)

    def test_last_at_scan_position_3(self):
        self.assertEqual(rs.SCAN_4X4[3], (0, 2))
        self.assertEqual(flags_of(rs.BlockParams(0, 2, 2), [(0, 2, 1)]), DC_ONLY | MTS_DC)

    def test_scan_position_7_and_8(self):
        self.assertEqual(rs.SCAN_4X4[7], (1, 2))
        self.assertEqual(rs.SCAN_4X4[8], (2, 1))
        self.assertEqual(flags_of(rs.BlockParams(0, 2, 2), [(1, 2, 1)]), DC_ONLY | MTS_DC)
        self.assertEqual(flags_of(rs.BlockParams(0, 2, 2), [(2, 1, 1)]), DC_ONLY | ZERO_OUT | MTS_DC)
        self.assertEqual(flags_of(rs.BlockParams(0, 3, 3), [(2, 1, 1)]), DC_ONLY | ZERO_OUT | MTS_DC)

    def test_position_8_of_a_rectangle_keeps_zero_out(self):
        self.assertEqual(flags_of(rs.BlockParams(0, 3, 2), [(2, 1, 1)]), DC_ONLY | MTS_DC)
        self.assertEqual(flags_of(rs.BlockParams(0, 4, 4), [(2, 1, 1)]), DC_ONLY | MTS_DC)

    def test_last_outside_the_first_group(self):
        self.assertEqual(flags_of(rs.BlockParams(0, 3, 3), [(4, 0, 1)]), ZERO_OUT | MTS_DC)

    def test_chroma_leaves_mts(self):
        self.assertEqual(flags_of(rs.BlockParams(1, 2, 2), [(3, 0, 1)]), DC_ONLY | ZERO_OUT)
        self.assertEqual(flags_of(rs.BlockParams(2, 5, 5), [(20, 3, 1)]), ZERO_OUT)

    def test_transform_skip_with_regular_coding(self):
        params = rs.BlockParams(0, 3, 3, transform_skip=True, ts_disabled=True)
        self.assertEqual(flags_of(params, [(1, 2, 1)]), MTS_DC)

    def test_transform_skip_coding_gives_no_flag(self):
        params = rs.BlockParams(0, 3, 3, transform_skip=True)
        self.assertEqual(flags_of(params, [(7, 7, 1), (0, 0, 3)]), 0)


class CodedGroupFlagTest(unittest.TestCase):
    def test_last_group_at_x4(self):
        self.assertEqual(flags_of(rs.BlockParams(0, 5, 5), [(16, 0, 1)]), ZERO_OUT | MTS_DC | MTS_ZERO)

    def test_coded_group_at_x4_before_the_last(self):
        points = [(13, 13, 1), (17, 2, 2)]
        self.assertEqual(flags_of(rs.BlockParams(0, 5, 5), points), ZERO_OUT | MTS_DC | MTS_ZERO)

    def test_coded_group_at_y4(self):
        points = [(13, 13, 1), (2, 17, 2)]
        self.assertEqual(flags_of(rs.BlockParams(0, 5, 5), points), ZERO_OUT | MTS_DC | MTS_ZERO)

    def test_groups_below_4_only(self):
        points = [(15, 15, 1), (3, 3, 2)]
        self.assertEqual(flags_of(rs.BlockParams(0, 5, 5), points), ZERO_OUT | MTS_DC)

    def test_error_clears_flags(self):
        params = rs.BlockParams(0, 5, 5)
        levels = levels_with(params, [(16, 0, 1), (0, 0, 40000)])
        bits, _, _ = encode_stream([params], [levels])
        result = decode_stream(bits, [params])[0][0]
        self.assertEqual(result.error, rs.ERROR_OVERFLOW)
        self.assertEqual(result.flags, 0)


class CodedRegionTest(unittest.TestCase):
    def region(self, c_idx, log2_width, log2_height, sbt_mts, transform_skip=False, ts_disabled=False):
        params = rs.BlockParams(c_idx, log2_width, log2_height, transform_skip, sbt_mts=sbt_mts,
                                ts_disabled=ts_disabled)
        return params.region_width, params.region_height

    def test_sbt_reduces_a_luma_side_of_32(self):
        self.assertEqual(self.region(0, 5, 4, True), (16, 16))
        self.assertEqual(self.region(0, 5, 5, True), (16, 16))
        self.assertEqual(self.region(0, 3, 5, True), (8, 16))

    def test_sbt_leaves_chroma_and_64(self):
        self.assertEqual(self.region(1, 4, 5, True), (16, 32))
        self.assertEqual(self.region(0, 6, 5, True), (32, 32))
        self.assertEqual(self.region(0, 5, 6, True), (32, 32))

    def test_transform_skip_syntax_has_no_zero_out(self):
        self.assertEqual(self.region(0, 5, 3, True, transform_skip=True), (32, 8))
        self.assertEqual(self.region(0, 2, 5, True, transform_skip=True), (4, 32))
        # with ts_residual_coding_disabled the block takes the regular syntax
        self.assertEqual(self.region(0, 5, 3, True, transform_skip=True, ts_disabled=True), (16, 8))

    def test_without_sbt(self):
        self.assertEqual(self.region(0, 5, 4, False), (32, 16))
        self.assertEqual(self.region(0, 6, 6, False), (32, 32))

    def test_last_prefix_follows_the_region(self):
        params = rs.BlockParams(0, 5, 4, sbt_mts=True)
        levels = levels_with(params, [(15, 15, 1)])
        bits, encoded, _ = encode_stream([params], [levels])
        prefixes = [item for item in encoded[0].bins if item.element == "last_sig_coeff_x_prefix"]
        self.assertEqual(len(prefixes), 7)
        self.assertEqual(decode_stream(bits, [params])[0][0].levels, levels)


if __name__ == "__main__":
    unittest.main()

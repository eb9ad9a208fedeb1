# -----------------------------------------------------------------------------
# residual.py : H.266 residual coding, regular and transform skip
# -----------------------------------------------------------------------------

from . import contexts as cx

QSTATE_NEXT = ((0, 2), (2, 0), (1, 3), (3, 1))
RICE_TABLE = (0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 2,
              2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3)
PREFIX_ONES = 6
MAX_PREFIX_EXTENSION = 11
TRANSFORM_RANGE = 15
LEVEL_LIMIT = 32767
LAST_SUFFIX_RUN = ("last",)

ERROR_NONE = 0
ERROR_DESCRIPTOR = 1
ERROR_OVERFLOW = 3

# State word flags, bit 27 upwards
FLAG_LFNST_DC_ONLY = 1
FLAG_LFNST_ZERO_OUT = 2
FLAG_MTS_DC_ONLY = 4
FLAG_MTS_ZERO_OUT = 8


class LevelOverflow(Exception):
    pass


# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------

def diagonal_scan(width, height):
    order = []
    x = 0
    y = 0
    while len(order) < width * height:
        while y >= 0:
            if x < width and y < height:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


SCAN_4X4 = diagonal_scan(4, 4)
_GROUP_SCANS = {}


def group_scan(groups_wide, groups_high):
    key = (groups_wide, groups_high)
    if key not in _GROUP_SCANS:
        _GROUP_SCANS[key] = diagonal_scan(groups_wide, groups_high)
    return _GROUP_SCANS[key]


# -----------------------------------------------------------------------------
# Block parameters
# -----------------------------------------------------------------------------

class BlockParams:
    def __init__(self, c_idx=0, log2_width=3, log2_height=3, transform_skip=False,
                 bdpcm=False, sbt_mts=False, dep_quant=False, sign_hiding=False,
                 ts_disabled=False):
        self.c_idx = c_idx
        self.log2_width = log2_width
        self.log2_height = log2_height
        self.transform_skip = transform_skip
        self.bdpcm_bit = bdpcm
        self.bdpcm = bdpcm and transform_skip
        self.sbt_mts = sbt_mts
        self.dep_quant = dep_quant
        self.sign_hiding = sign_hiding
        self.ts_disabled = ts_disabled

    @property
    def ts_path(self):
        return self.transform_skip and not self.ts_disabled

    # log2ZoTbWidth and log2ZoTbHeight of H.266. The transform skip residual
    # syntax codes the whole block, so the SBT zero-out leaves it alone.
    @property
    def sbt_zero_out(self):
        return self.sbt_mts and self.c_idx == 0 and not self.ts_path

    @property
    def region_log2_width(self):
        if self.sbt_zero_out and self.log2_width == 5 and self.log2_height < 6:
            return 4
        return min(self.log2_width, 5)

    @property
    def region_log2_height(self):
        if self.sbt_zero_out and self.log2_height == 5 and self.log2_width < 6:
            return 4
        return min(self.log2_height, 5)

    @property
    def region_width(self):
        return 1 << self.region_log2_width

    @property
    def region_height(self):
        return 1 << self.region_log2_height

    def legal(self):
        return self.c_idx in (0, 1, 2) and 2 <= self.log2_width <= 6 and 2 <= self.log2_height <= 6


# -----------------------------------------------------------------------------
# Bin coder front end shared by encoding and decoding
# -----------------------------------------------------------------------------

class Bin:
    __slots__ = ("kind", "ctx", "value", "element", "group", "run", "candidates")

    def __init__(self, kind, ctx, value, element, group, run, candidates):
        self.kind = kind
        self.ctx = ctx
        self.value = value
        self.element = element
        self.group = group
        self.run = run
        self.candidates = candidates


class BinCoder:
    def __init__(self, engine, contexts, encoding):
        self.engine = engine
        self.contexts = contexts
        self.encoding = encoding
        self.bins = []

    def regular(self, ctx, element, group, value, candidates):
        decoded = self.engine.regular(self.contexts[ctx], value if self.encoding else None)
        self.bins.append(Bin("R", ctx, decoded, element, group, None, candidates))
        return decoded

    def bypass(self, element, group, run, value):
        decoded = self.engine.bypass(value if self.encoding else None)
        self.bins.append(Bin("B", None, decoded, element, group, run, None))
        return decoded

    def bypass_bits(self, element, group, run, count, value):
        result = 0
        for position in range(count - 1, -1, -1):
            bit = (value >> position) & 1 if self.encoding else None
            result = (result << 1) | self.bypass(element, group, run, bit)
        return result

    def abs_level(self, element, group, run, rice, value):
        limit = PREFIX_ONES << rice
        if self.encoding:
            if value < limit:
                ones = value >> rice
                for _ in range(ones):
                    self.bypass(element, group, run, 1)
                self.bypass(element, group, run, 0)
                self.bypass_bits(element, group, run, rice, value & ((1 << rice) - 1))
            else:
                for _ in range(PREFIX_ONES):
                    self.bypass(element, group, run, 1)
                self.exp_golomb(element, group, run, rice + 1, value - limit)
            return value
        ones = 0
        while ones < PREFIX_ONES and self.bypass(element, group, run, None):
            ones += 1
        if ones < PREFIX_ONES:
            return (ones << rice) + self.bypass_bits(element, group, run, rice, 0)
        return limit + self.exp_golomb(element, group, run, rice + 1, 0)

    def exp_golomb(self, element, group, run, k, value):
        if self.encoding:
            extension = 0
            while extension < MAX_PREFIX_EXTENSION and value >= (((1 << (extension + 1)) - 1) << k):
                extension += 1
            for _ in range(extension):
                self.bypass(element, group, run, 1)
            if extension == MAX_PREFIX_EXTENSION:
                length = TRANSFORM_RANGE
            else:
                self.bypass(element, group, run, 0)
                length = extension + k
            rest = value - (((1 << extension) - 1) << k)
            if rest >= (1 << length):
                raise ValueError("level not representable")
            self.bypass_bits(element, group, run, length, rest)
            return value
        extension = 0
        while extension < MAX_PREFIX_EXTENSION and self.bypass(element, group, run, None):
            extension += 1
        if extension == MAX_PREFIX_EXTENSION:
            length = TRANSFORM_RANGE
        else:
            length = extension + k
        rest = self.bypass_bits(element, group, run, length, 0)
        return rest + (((1 << extension) - 1) << k)


# -----------------------------------------------------------------------------
# Last position binarization
# -----------------------------------------------------------------------------

def prefix_minimum(prefix):
    if prefix < 4:
        return prefix
    return (1 << ((prefix >> 1) - 1)) * (2 + (prefix & 1))


def position_prefix(position):
    prefix = 0
    while prefix_minimum(prefix + 1) <= position:
        prefix += 1
    return prefix


LAST_LUMA_OFFSET = {2: 0, 3: 3, 4: 6, 5: 10, 6: 15}


def last_context_layout(c_idx, log2_size):
    if c_idx == 0:
        return LAST_LUMA_OFFSET[log2_size], (log2_size + 1) >> 2
    return 20, min((1 << log2_size) >> 3, 2)


# -----------------------------------------------------------------------------
# Context increments
# -----------------------------------------------------------------------------

def template_positions(x, y, width, height):
    result = []
    if x + 1 < width:
        result.append((x + 1, y))
        if x + 2 < width:
            result.append((x + 2, y))
        if y + 1 < height:
            result.append((x + 1, y + 1))
    if y + 1 < height:
        result.append((x, y + 1))
        if y + 2 < height:
            result.append((x, y + 2))
    return result


def sig_increment(c_idx, qstate, sum_pass1, diagonal):
    if c_idx == 0:
        return (12 * max(0, qstate - 1) + min((sum_pass1 + 1) >> 1, 3)
                + (8 if diagonal < 2 else (4 if diagonal < 5 else 0)))
    return 36 + 8 * max(0, qstate - 1) + min((sum_pass1 + 1) >> 1, 3) + (4 if diagonal < 2 else 0)


def gtx_increment(c_idx, is_last, sum_pass1, num_sig, diagonal):
    if is_last:
        return 0 if c_idx == 0 else 21
    offset = min(sum_pass1 - num_sig, 4)
    if c_idx == 0:
        return 1 + offset + (15 if diagonal == 0 else (10 if diagonal < 3 else (5 if diagonal < 10 else 0)))
    return 22 + offset + (5 if diagonal == 0 else 0)


def sign_increment(left, above, bdpcm):
    if left == -above:
        increment = 0
    elif left >= 0 and above >= 0:
        increment = 1
    else:
        increment = 2
    return increment + (3 if bdpcm else 0)


def rice_parameter(sum_abs, base_level):
    return RICE_TABLE[min(max(sum_abs - 5 * base_level, 0), 31)]


# -----------------------------------------------------------------------------
# Result of one block
# -----------------------------------------------------------------------------

class BlockResult:
    def __init__(self, params):
        self.params = params
        self.width = params.region_width
        self.height = params.region_height
        self.levels = [[0] * self.width for _ in range(self.height)]
        self.coded_groups = [[0] * (self.width >> 2) for _ in range(self.height >> 2)]
        self.bins = []
        self.error = ERROR_NONE
        self.flags = 0


# -----------------------------------------------------------------------------
# Regular residual coding
# -----------------------------------------------------------------------------

class RegularWalk:
    def __init__(self, coder, params, targets):
        self.coder = coder
        self.params = params
        self.targets = targets
        self.encoding = targets is not None
        self.c_idx = params.c_idx
        self.width = params.region_width
        self.height = params.region_height
        self.result = BlockResult(params)
        self.pass1 = [[0] * self.width for _ in range(self.height)]
        self.absolute = [[0] * self.width for _ in range(self.height)]
        self.qstate = 0
        self.remaining = (self.width * self.height * 7) >> 2

    def target_abs(self, x, y):
        return abs(self.targets[y][x]) if self.encoding else 0

    def pass1_sums(self, x, y, own=None):
        total = 0
        count = 0
        for nx, ny in template_positions(x, y, self.width, self.height):
            value = self.pass1[ny][nx]
            if own is not None and (nx, ny) == own[0]:
                value = own[1]
            total += value
            count += 1 if value else 0
        return total, count

    def sig_ctx(self, x, y, qstate, own=None):
        total, _ = self.pass1_sums(x, y, own)
        return cx.SIG + sig_increment(self.c_idx, qstate, total, x + y)

    def gtx_inc(self, x, y):
        total, count = self.pass1_sums(x, y)
        is_last = (x, y) == (self.last_x, self.last_y)
        return gtx_increment(self.c_idx, is_last, total, count, x + y)

    def position(self, group_x, group_y, n):
        local_x, local_y = SCAN_4X4[n]
        return (group_x << 2) + local_x, (group_y << 2) + local_y

    def next_sig(self, group_x, group_y, n, pass1_value, remaining, infer_dc):
        # next context after coefficient n
        if n - 1 < 0 or remaining < 4:
            return None
        qstate = self.qstate
        if self.params.dep_quant:
            qstate = QSTATE_NEXT[qstate][pass1_value & 1]
        x, y = self.position(group_x, group_y, n)
        nx, ny = self.position(group_x, group_y, n - 1)
        if n - 1 == 0 and infer_dc:
            total, count = self.pass1_sums(nx, ny)
            return cx.GTX + gtx_increment(self.c_idx, False, total, count, nx + ny)
        return self.sig_ctx(nx, ny, qstate, ((x, y), pass1_value))

    def run(self):
        self.last_position()
        try:
            self.groups()
        except LevelOverflow:
            self.result.error = ERROR_OVERFLOW
            self.result.flags = 0
        self.result.bins = self.coder.bins
        return self.result

    def last_position(self):
        params = self.params
        coder = self.coder
        log2_w = params.region_log2_width
        log2_h = params.region_log2_height
        groups_wide = self.width >> 2
        groups_high = self.height >> 2
        self.group_order = group_scan(groups_wide, groups_high)
        if self.encoding:
            last = None
            for index, (gx, gy) in enumerate(self.group_order):
                for n in range(16):
                    x, y = self.position(gx, gy, n)
                    if self.targets[y][x] != 0:
                        last = (x, y)
            if last is None:
                raise ValueError("block without a nonzero level")
            want_x = position_prefix(last[0])
            want_y = position_prefix(last[1])
        else:
            last = (0, 0)
            want_x = want_y = 0
        max_x = (log2_w << 1) - 1
        max_y = (log2_h << 1) - 1
        offset_x, shift_x = last_context_layout(self.c_idx, params.log2_width)
        offset_y, shift_y = last_context_layout(self.c_idx, params.log2_height)
        prefix_x = 0
        while prefix_x < max_x:
            ctx = cx.LAST_X + offset_x + (prefix_x >> shift_x)
            # Bin 0 of the y prefix is held in a register, never read ahead.
            one = cx.LAST_X + offset_x + ((prefix_x + 1) >> shift_x) if prefix_x + 1 < max_x else None
            candidates = (None, one)
            bit = coder.regular(ctx, "last_sig_coeff_x_prefix", -1, int(prefix_x < want_x), candidates)
            if not bit:
                break
            prefix_x += 1
        prefix_y = 0
        while prefix_y < max_y:
            ctx = cx.LAST_Y + offset_y + (prefix_y >> shift_y)
            one = cx.LAST_Y + offset_y + ((prefix_y + 1) >> shift_y) if prefix_y + 1 < max_y else None
            bit = coder.regular(ctx, "last_sig_coeff_y_prefix", -1, int(prefix_y < want_y), (None, one))
            if not bit:
                break
            prefix_y += 1
        suffix_x = last[0] - prefix_minimum(prefix_x)
        suffix_y = last[1] - prefix_minimum(prefix_y)
        if prefix_x > 3:
            suffix_x = coder.bypass_bits("last_sig_coeff_x_suffix", -1, LAST_SUFFIX_RUN, (prefix_x >> 1) - 1, suffix_x)
        if prefix_y > 3:
            suffix_y = coder.bypass_bits("last_sig_coeff_y_suffix", -1, LAST_SUFFIX_RUN, (prefix_y >> 1) - 1, suffix_y)
        self.last_x = prefix_minimum(prefix_x) + (suffix_x if prefix_x > 3 else 0)
        self.last_y = prefix_minimum(prefix_y) + (suffix_y if prefix_y > 3 else 0)
        self.last_group = None
        for index, (gx, gy) in enumerate(self.group_order):
            if gx == self.last_x >> 2 and gy == self.last_y >> 2:
                self.last_group = index
                for n in range(16):
                    if self.position(gx, gy, n) == (self.last_x, self.last_y):
                        self.last_scan = n
        self.last_flags(log2_w, log2_h)

    # LfnstDcOnly, LfnstZeroOutSigCoeffFlag and MtsDcOnly as residual_coding
    # of H.266, clause 7.3.11.11, clears them after the last position
    def last_flags(self, log2_w, log2_h):
        last_group = self.last_group
        last_scan = self.last_scan
        flags = 0
        if last_group == 0 and not self.params.transform_skip and last_scan > 0:
            flags |= FLAG_LFNST_DC_ONLY
        if last_group > 0 or (last_scan > 7 and log2_w in (2, 3) and log2_w == log2_h):
            flags |= FLAG_LFNST_ZERO_OUT
        if (last_group > 0 or last_scan > 0) and self.c_idx == 0:
            flags |= FLAG_MTS_DC_ONLY
        self.result.flags = flags

    def groups(self):
        coder = self.coder
        result = self.result
        groups_wide = self.width >> 2
        groups_high = self.height >> 2
        for group in range(self.last_group, -1, -1):
            gx, gy = self.group_order[group]
            start_qstate = self.qstate
            infer_dc = False
            if 0 < group < self.last_group:
                right = result.coded_groups[gy][gx + 1] if gx + 1 < groups_wide else 0
                below = result.coded_groups[gy + 1][gx] if gy + 1 < groups_high else 0
                ctx = cx.SB_CODED + min(right + below, 1) + (2 if self.c_idx else 0)
                want = 0
                if self.encoding:
                    want = int(any(self.targets[y][x] != 0
                                   for x, y in (self.position(gx, gy, n) for n in range(16))))
                first = None
                if self.remaining >= 4:
                    x15, y15 = self.position(gx, gy, 15)
                    first = self.sig_ctx(x15, y15, self.qstate)
                coded = coder.regular(ctx, "sb_coded_flag", group, want, (None, first))
                infer_dc = True
            else:
                coded = 1
            result.coded_groups[gy][gx] = coded
            if not coded:
                continue
            # MtsZeroOutSigCoeffFlag, for signalled and inferred coded groups
            if (gx > 3 or gy > 3) and self.c_idx == 0:
                result.flags |= FLAG_MTS_ZERO_OUT
            self.group(group, gx, gy, start_qstate, infer_dc)

    def group(self, group, gx, gy, start_qstate, infer_dc):
        params = self.params
        coder = self.coder
        first_sig = 16
        last_sig = -1
        first_mode0 = self.last_scan if group == self.last_group else 15
        first_mode1 = first_mode0
        gt3 = [0] * 16
        qstates = [0] * 16
        n = first_mode0
        while n >= 0 and self.remaining >= 4:
            x, y = self.position(gx, gy, n)
            is_last = (x, y) == (self.last_x, self.last_y)
            want = self.target_abs(x, y)
            if (n > 0 or not infer_dc) and not is_last:
                gt1_ctx = cx.GTX + self.gtx_inc(x, y)
                zero = self.next_sig(gx, gy, n, 0, self.remaining - 1, infer_dc)
                sig = coder.regular(self.sig_ctx(x, y, self.qstate), "sig_coeff_flag", group,
                                    int(want > 0), (zero, gt1_ctx))
                self.remaining -= 1
                if sig:
                    infer_dc = False
            else:
                sig = 1
            gt1 = par = 0
            if sig:
                increment = self.gtx_inc(x, y)
                zero = self.next_sig(gx, gy, n, 1, self.remaining - 1, False)
                gt1 = coder.regular(cx.GTX + increment, "abs_level_gtx_flag", group, int(want > 1),
                                    (zero, cx.PAR + increment))
                self.remaining -= 1
                if gt1:
                    par_target = want & 1
                    gt3_ctx = cx.GTX + increment + 32
                    par = coder.regular(cx.PAR + increment, "par_level_flag", group, par_target,
                                        (gt3_ctx, gt3_ctx))
                    self.remaining -= 1
                    candidates = (self.next_sig(gx, gy, n, 2 + par, self.remaining - 1, False),
                                  self.next_sig(gx, gy, n, 4 + par, self.remaining - 1, False))
                    gt3[n] = coder.regular(gt3_ctx, "abs_level_gtx_flag", group, int(want >= 4), candidates)
                    self.remaining -= 1
                if last_sig == -1:
                    last_sig = n
                first_sig = n
            value = sig + par + gt1 + 2 * gt3[n]
            self.pass1[y][x] = value
            qstates[n] = self.qstate
            if params.dep_quant:
                self.qstate = QSTATE_NEXT[self.qstate][value & 1]
            first_mode1 = n - 1
            n -= 1

        # remainders of pass 1 coefficients
        for n in range(first_mode0, first_mode1, -1):
            x, y = self.position(gx, gy, n)
            level = self.pass1[y][x]
            if gt3[n]:
                rice = rice_parameter(self.template_sum(x, y), 4)
                want = (self.target_abs(x, y) - level) >> 1
                level += 2 * coder.abs_level("abs_remainder", group, ("rem", group, n), rice, want)
            self.absolute[y][x] = level
            self.check_level(level, qstates[n])

        # bypass coded levels
        for n in range(first_mode1, -1, -1):
            x, y = self.position(gx, gy, n)
            rice = rice_parameter(self.template_sum(x, y), 0)
            zero_pos = (1 if self.qstate < 2 else 2) << rice
            want = 0
            if self.encoding:
                target = self.target_abs(x, y)
                if target == 0:
                    want = zero_pos
                elif target <= zero_pos:
                    want = target - 1
                else:
                    want = target
            coded = coder.abs_level("dec_abs_level", group, ("rem", group, n), rice, want)
            if coded == zero_pos:
                level = 0
            elif coded < zero_pos:
                level = coded + 1
            else:
                level = coded
            self.absolute[y][x] = level
            qstates[n] = self.qstate
            self.check_level(level, self.qstate)
            if level > 0:
                if last_sig == -1:
                    last_sig = n
                first_sig = n
            if params.dep_quant:
                self.qstate = QSTATE_NEXT[self.qstate][level & 1]

        # signs
        hidden = (not params.dep_quant) and params.sign_hiding and (last_sig - first_sig > 3)
        signs = [0] * 16
        for n in range(15, -1, -1):
            x, y = self.position(gx, gy, n)
            if self.absolute[y][x] > 0 and (not hidden or n != first_sig):
                want = int(self.targets[y][x] < 0) if self.encoding else 0
                signs[n] = coder.bypass("coeff_sign_flag", group, ("sign", group), want)

        # levels
        qstate = start_qstate
        total = 0
        for n in range(15, -1, -1):
            x, y = self.position(gx, gy, n)
            level = self.absolute[y][x]
            if level > 0:
                if params.dep_quant:
                    value = (2 * level - (1 if qstate > 1 else 0)) * (1 - 2 * signs[n])
                else:
                    value = level * (1 - 2 * signs[n])
                    if hidden:
                        total += level
                        if n == first_sig and total % 2 == 1:
                            value = -value
                self.result.levels[y][x] = value
            if params.dep_quant:
                qstate = QSTATE_NEXT[qstate][level & 1]

    def template_sum(self, x, y):
        return sum(self.absolute[ny][nx] for nx, ny in template_positions(x, y, self.width, self.height))

    def check_level(self, level, qstate):
        magnitude = 2 * level - (1 if qstate > 1 else 0) if self.params.dep_quant else level
        if magnitude > LEVEL_LIMIT:
            raise LevelOverflow()


# -----------------------------------------------------------------------------
# Transform-skip residual coding
# -----------------------------------------------------------------------------

class SkipWalk:
    def __init__(self, coder, params, targets):
        self.coder = coder
        self.params = params
        self.targets = targets
        self.encoding = targets is not None
        self.width = params.region_width
        self.height = params.region_height
        self.result = BlockResult(params)
        self.sig = [[0] * self.width for _ in range(self.height)]
        self.sign = [[0] * self.width for _ in range(self.height)]
        self.absolute = [[0] * self.width for _ in range(self.height)]
        self.remaining = (self.width * self.height * 7) >> 2

    def position(self, group_x, group_y, n):
        local_x, local_y = SCAN_4X4[n]
        return (group_x << 2) + local_x, (group_y << 2) + local_y

    def left_above(self, array, x, y):
        left = array[y][x - 1] if x > 0 else 0
        above = array[y - 1][x] if y > 0 else 0
        return left, above

    def sig_ctx(self, x, y):
        left, above = self.left_above(self.sig, x, y)
        return cx.SIG + 60 + left + above

    def sign_ctx(self, x, y):
        left, above = self.left_above(self.sign, x, y)
        return cx.SIGN + sign_increment(left, above, self.params.bdpcm)

    def gt1_ctx(self, x, y):
        if self.params.bdpcm:
            return cx.GTX + 67
        left, above = self.left_above(self.sig, x, y)
        return cx.GTX + 64 + left + above

    def mapped_target(self, x, y):
        # coded level before the predictor mapping
        final = abs(self.targets[y][x])
        if self.params.bdpcm or final == 0:
            return final
        left = abs(self.targets[y][x - 1]) if x > 0 else 0
        above = abs(self.targets[y - 1][x]) if y > 0 else 0
        predictor = max(left, above)
        if final == predictor:
            return 1
        if final < predictor:
            return final + 1
        return final

    def next_after(self, gx, gy, n, sig_value, gt1_flags, remaining, infer_sig, coded):
        # next context after pass 1 of coefficient n
        if remaining < 4:
            return None
        if n == 15:
            for m in range(16):
                if gt1_flags[m]:
                    return cx.GTX + 68
            return None
        x, y = self.position(gx, gy, n)
        nx, ny = self.position(gx, gy, n + 1)
        saved = self.sig[y][x]
        self.sig[y][x] = sig_value
        if n + 1 == 15 and infer_sig and sig_value == 0 and coded:
            result = self.sign_ctx(nx, ny)
        else:
            result = self.sig_ctx(nx, ny)
        self.sig[y][x] = saved
        return result

    def next_pass2(self, n, gt1_flags, remaining):
        if remaining < 4:
            return None
        for m in range(n + 1, 16):
            if gt1_flags[m]:
                return cx.GTX + 68
        return None

    def run(self):
        try:
            self.groups()
        except LevelOverflow:
            self.result.error = ERROR_OVERFLOW
        self.result.bins = self.coder.bins
        return self.result

    def groups(self):
        coder = self.coder
        result = self.result
        groups_wide = self.width >> 2
        groups_high = self.height >> 2
        order = group_scan(groups_wide, groups_high)
        last_group = len(order) - 1
        infer_coded = True
        for group, (gx, gy) in enumerate(order):
            if group != last_group or not infer_coded:
                left = result.coded_groups[gy][gx - 1] if gx > 0 else 0
                above = result.coded_groups[gy - 1][gx] if gy > 0 else 0
                want = 0
                if self.encoding:
                    want = int(any(self.targets[y][x] != 0
                                   for x, y in (self.position(gx, gy, n) for n in range(16))))
                first = None
                if self.remaining >= 4:
                    first = self.sig_ctx(*self.position(gx, gy, 0))
                coded = coder.regular(cx.SB_CODED + 4 + left + above, "sb_coded_flag", group, want,
                                      (None, first))
            else:
                coded = 1
            result.coded_groups[gy][gx] = coded
            if coded and group < last_group:
                infer_coded = False
            self.group(group, gx, gy, coded)

    def group(self, group, gx, gy, coded):
        params = self.params
        coder = self.coder
        infer_sig = True
        last_pass1 = -1
        gt1_flags = [0] * 16
        pass1 = [0] * 16
        coded_value = [0] * 16

        # pass 1
        n = 0
        while n < 16 and self.remaining >= 4:
            x, y = self.position(gx, gy, n)
            last_pass1 = n
            if self.encoding:
                coded_value[n] = self.mapped_target(x, y)
            want = coded_value[n]
            if coded and (n != 15 or not infer_sig):
                zero = self.next_after(gx, gy, n, 0, gt1_flags, self.remaining - 1, infer_sig, coded)
                sig = coder.regular(self.sig_ctx(x, y), "sig_coeff_flag", group, int(want > 0),
                                    (zero, self.sign_ctx(x, y)))
                self.remaining -= 1
                if sig:
                    infer_sig = False
            else:
                sig = 1 if (n == 15 and infer_sig and coded) else 0
            self.sig[y][x] = sig
            self.sign[y][x] = 0
            gt1 = par = 0
            if sig:
                sign_target = int(self.targets[y][x] < 0) if self.encoding else 0
                gt1_ctx = self.gt1_ctx(x, y)
                negative = coder.regular(self.sign_ctx(x, y), "coeff_sign_flag", group, sign_target,
                                         (gt1_ctx, gt1_ctx))
                self.remaining -= 1
                self.sign[y][x] = -1 if negative else 1
                zero = self.next_after(gx, gy, n, 1, gt1_flags, self.remaining - 1, False, coded)
                gt1 = coder.regular(gt1_ctx, "abs_level_gtx_flag", group, int(want > 1),
                                    (zero, cx.PAR + 32))
                self.remaining -= 1
                if gt1:
                    gt1_flags[n] = 1
                    after = self.next_after(gx, gy, n, 1, gt1_flags, self.remaining - 1, False, coded)
                    par = coder.regular(cx.PAR + 32, "par_level_flag", group, (want - 2) & 1, (after, after))
                    self.remaining -= 1
            pass1[n] = sig + par + gt1
            n += 1

        # pass 2
        last_pass2 = -1
        pass2 = list(pass1)
        n = 0
        while n < 16 and self.remaining >= 4:
            previous = gt1_flags[n]
            for j in range(1, 5):
                if not previous:
                    break
                ctx = cx.GTX + 67 + j
                zero = self.next_pass2(n, gt1_flags, self.remaining - 1)
                one = ctx + 1 if j < 4 else zero
                previous = coder.regular(ctx, "abs_level_gtx_flag", group, int(coded_value[n] >= 2 * j + 2),
                                         (zero, one))
                self.remaining -= 1
                pass2[n] += 2 * previous
            last_pass2 = n
            n += 1

        # remainders, mapping and bypass signs
        for n in range(16):
            x, y = self.position(gx, gy, n)
            need = ((n <= last_pass2 and pass2[n] >= 10)
                    or (last_pass2 < n <= last_pass1 and pass1[n] >= 2)
                    or (n > last_pass1 and coded))
            remainder = 0
            if need:
                if n <= last_pass2:
                    want = (coded_value[n] - pass2[n]) >> 1
                elif n <= last_pass1:
                    want = (coded_value[n] - pass1[n]) >> 1
                else:
                    want = abs(self.targets[y][x]) if self.encoding else 0
                remainder = coder.abs_level("abs_remainder", group, ("rem", group, n), 1, want)
            if n <= last_pass2:
                level = pass2[n] + 2 * remainder
            elif n <= last_pass1:
                level = pass1[n] + 2 * remainder
            else:
                level = remainder
                if level > 0:
                    want = int(self.targets[y][x] < 0) if self.encoding else 0
                    negative = coder.bypass("coeff_sign_flag", group, ("sign", group), want)
                    self.sign[y][x] = -1 if negative else 1
            if not params.bdpcm and n <= last_pass1 and level > 0:
                left, above = self.left_above(self.absolute, x, y)
                predictor = max(left, above)
                if level == 1 and predictor > 0:
                    level = predictor
                elif level <= predictor:
                    level -= 1
            self.absolute[y][x] = level
            if level > LEVEL_LIMIT:
                raise LevelOverflow()
            self.result.levels[y][x] = self.sign[y][x] * level


# -----------------------------------------------------------------------------
# Entry points
# -----------------------------------------------------------------------------

def code_block(engine, contexts, params, targets=None):
    coder = BinCoder(engine, contexts, targets is not None)
    if params.ts_path:
        walk = SkipWalk(coder, params, targets)
    else:
        walk = RegularWalk(coder, params, targets)
    result = walk.run()
    result.state = (engine.range, getattr(engine, "offset", None), getattr(engine, "position", None))
    return result


def encode_block(encoder, contexts, params, targets):
    return code_block(encoder, contexts, params, targets)


def decode_block(decoder, contexts, params):
    return code_block(decoder, contexts, params, None)

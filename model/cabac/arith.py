# -----------------------------------------------------------------------------
# arith.py : H.266 arithmetic decoding and encoding engines
# -----------------------------------------------------------------------------

PROB_SHORT_MAX = 1023
PROB_LONG_MAX = 16383


# -----------------------------------------------------------------------------
# Context state
# -----------------------------------------------------------------------------

def rates(shift_idx):
    shift0 = (shift_idx >> 2) + 2
    shift1 = (shift_idx & 3) + 3 + shift0
    return shift0, shift1


def lps_range(context, range_value):
    p0, p1, _ = context
    state = p1 + 16 * p0
    mps = state >> 14
    probability = (32767 - state) if mps else state
    return mps, ((range_value >> 5) * (probability >> 9) >> 1) + 4


def update(context, bin_value):
    p0, p1, shift_idx = context
    shift0, shift1 = rates(shift_idx)
    context[0] = p0 - (p0 >> shift0) + ((PROB_SHORT_MAX * bin_value) >> shift0)
    context[1] = p1 - (p1 >> shift1) + ((PROB_LONG_MAX * bin_value) >> shift1)


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

class ArithDecoder:
    def __init__(self, bits, position, range_value=510, offset=None):
        self.bits = bits
        self.position = position
        self.range = range_value
        if offset is None:
            offset = self.read_bits(9)
        self.offset = offset

    def read_bit(self):
        if self.position < len(self.bits):
            bit = self.bits[self.position]
        else:
            bit = 0
        self.position += 1
        return bit

    def read_bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.read_bit()
        return value

    def regular(self, context, bin_value=None):
        mps, lps = lps_range(context, self.range)
        self.range -= lps
        if self.offset >= self.range:
            decoded = 1 - mps
            self.offset -= self.range
            self.range = lps
        else:
            decoded = mps
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        update(context, decoded)
        return decoded

    def bypass(self, bin_value=None):
        self.offset = (self.offset << 1) | self.read_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------

class ArithEncoder:
    def __init__(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0
        self.bits = []

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding > 0:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def regular(self, context, bin_value):
        mps, lps = lps_range(context, self.range)
        self.range -= lps
        if bin_value != mps:
            self.low += self.range
            self.range = lps
        self.renormalize()
        update(context, bin_value)
        return bin_value

    def bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1
        return bin_value

    def flush(self):
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        value = ((self.low >> 7) & 3) | 1
        self.bits.append(value >> 1)
        self.bits.append(value & 1)
        return self.bits

from .context_tables import init_state


class Context:
    __slots__ = ("p0", "p1", "shift0", "shift1")

    def __init__(self, p0=0, p1=0, shift0=2, shift1=5):
        self.p0 = p0
        self.p1 = p1
        self.shift0 = shift0
        self.shift1 = shift1

    @classmethod
    def from_init(cls, init_value, shift_idx, slice_qp):
        return cls(*init_state(init_value, shift_idx, slice_qp))

    def state(self):
        return (self.p0, self.p1, self.shift0, self.shift1)

    def load(self, state):
        self.p0, self.p1, self.shift0, self.shift1 = state

    def lps_range(self, ivl_range):
        p = self.p1 + 16 * self.p0
        mps = p >> 14
        q = ivl_range >> 5
        lps = ((q * ((32767 - p if mps else p) >> 9)) >> 1) + 4
        return mps, lps

    def update(self, bin_value):
        self.p0 = self.p0 - (self.p0 >> self.shift0) + ((1023 * bin_value) >> self.shift0)
        self.p1 = self.p1 - (self.p1 >> self.shift1) + ((16383 * bin_value) >> self.shift1)


class BitReader:
    def __init__(self, bits, pos=0):
        self.bits = bits
        self.pos = pos

    def read(self):
        # Reads past the end return 0, so the caller must pad the stream.
        bit = self.bits[self.pos] if self.pos < len(self.bits) else 0
        self.pos += 1
        return bit


class ArithmeticDecoder:
    def __init__(self, bits, pos, ivl_range=None, ivl_offset=None):
        self.reader = BitReader(bits, pos)
        if ivl_range is None:
            self.range = 510
            self.offset = 0
            for _ in range(9):
                self.offset = (self.offset << 1) | self.reader.read()
        else:
            self.range = ivl_range
            self.offset = ivl_offset

    @property
    def pos(self):
        return self.reader.pos

    def decode_bin(self, ctx):
        mps, lps = ctx.lps_range(self.range)
        self.range -= lps
        if self.offset >= self.range:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = lps
        else:
            bin_value = mps
        ctx.update(bin_value)
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.reader.read()
        return bin_value

    def decode_bypass(self):
        self.offset = (self.offset << 1) | self.reader.read()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def decode_terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.reader.read()
        return 0


class ArithmeticEncoder:
    def __init__(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0
        self.bits = []

    def _put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def _renorm(self):
        while self.range < 256:
            if self.low < 256:
                self._put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self._put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def encode_bin(self, ctx, bin_value):
        mps, lps = ctx.lps_range(self.range)
        self.range -= lps
        if bin_value != mps:
            self.low += self.range
            self.range = lps
        ctx.update(bin_value)
        self._renorm()

    def encode_bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self._put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self._put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def encode_terminate(self, bin_value):
        self.range -= 2
        if bin_value:
            self.low += self.range
            self._flush()
        else:
            self._renorm()

    def _flush(self):
        self.range = 2
        self._renorm()
        self._put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)

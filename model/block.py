from .bubbles import BubbleCount
from .cabac import ArithmeticDecoder, Context
from .context_tables import INIT_VALUE, NUM_CONTEXTS, SHIFT_IDX
from .dequant import COEFF_MAX, COEFF_MIN, dequantize, joint_expand, scaling_qp
from .residual import BlockParams, DecodeIO, UnitFlags, code_block

# DESCRIPTOR FIELDS

CMD_UNIT = 0
CMD_INIT = 1
CMD_SAVE = 2
CMD_RESTORE = 3

UNIT_FIELDS = (             # name, lsb, width
    ("command", 0, 3),
    ("log2_width", 3, 3),
    ("log2_height", 6, 3),
    ("cbf_y", 9, 1),
    ("cbf_cb", 10, 1),
    ("cbf_cr", 11, 1),
    ("ts_y", 12, 1),
    ("ts_cb", 13, 1),
    ("ts_cr", 14, 1),
    ("joint", 15, 1),
    ("jcc_mode", 16, 2),
    ("jcc_sign", 18, 1),
    ("dep_quant", 19, 1),
    ("sign_hiding", 20, 1),
    ("ts_rc_off", 21, 1),
    ("qp_y", 22, 7),
    ("qp_cb", 29, 7),
    ("qp_cr", 36, 7),
    ("qp_ts_min", 43, 6),
    ("luma", 49, 1),
    ("chroma", 50, 1),
    ("part", 51, 2),
    ("group_end", 53, 1),
    ("reserved", 54, 10),
)


def pack_unit(**fields):
    word = 0
    for name, lsb, width in UNIT_FIELDS:
        value = fields.get(name, 0)
        if value < 0 or value >= (1 << width):
            raise ValueError("%s = %d does not fit" % (name, value))
        word |= value << lsb
    return word


def unpack_unit(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in UNIT_FIELDS}


def pack_command(code, slice_qp=0, init_type=0, extra=0):
    return code | (slice_qp << 3) | (init_type << 9) | (extra << 11)


def make_info(comp, xs, ys, log2w, log2h, first, last, unit_last, ts, joint, sequence):
    return (comp | (xs << 2) | (ys << 6) | (log2w << 10) | (log2h << 13) | (first << 16) | (last << 17)
            | (unit_last << 18) | (ts << 19) | (joint << 20) | ((sequence & 7) << 21))


def info_fields(info):
    return {
        "comp": info & 3, "xs": (info >> 2) & 15, "ys": (info >> 6) & 15,
        "log2w": (info >> 10) & 7, "log2h": (info >> 13) & 7,
        "first": (info >> 16) & 1, "last": (info >> 17) & 1, "unit_last": (info >> 18) & 1,
        "ts": (info >> 19) & 1, "joint": (info >> 20) & 1, "sequence": (info >> 21) & 7,
    }


def malformed_reason(fields, group_open):
    for name in ("log2_width", "log2_height"):
        if not 2 <= fields[name] <= 6:
            return "size"
    if fields["chroma"] and (fields["log2_width"] < 3 or fields["log2_height"] < 3):
        return "chroma size"
    if (fields["cbf_cb"] or fields["cbf_cr"]) and not fields["chroma"]:
        return "chroma cbf"
    if fields["cbf_y"] and not fields["luma"]:
        return "luma cbf"
    if fields["joint"] and fields["jcc_mode"] == 0:
        return "jcc mode"
    if fields["part"] != 0 and not group_open:
        return "part"
    return None


# UNIT RESULTS

class CodedBlock:
    def __init__(self, comp, log2w, log2h, coded, ts_present, qp):
        self.comp = comp
        self.log2w = log2w
        self.log2h = log2h
        self.coded = coded
        self.ts_present = ts_present
        self.qp = qp
        self.ts = False
        self.result = None
        self.ctx_bins = 0
        self.coefficients = [[0] * (1 << log2w) for _ in range(1 << log2h)]
        self.residual = None
        self.params = None
        self.rec_ts = None            # transform-skip bit of a derived joint block


class UnitOutput:
    def __init__(self):
        self.range = 0
        self.offset = 0
        self.bitpos = 0           # bits consumed from the start position
        self.flags = 0
        self.error = None
        self.blocks = []
        self.coef_words = []      # (info, 16 samples)
        self.rec_words = []
        self.ctx_bins = 0
        self.bypass_bins = 0
        self.bubbles = BubbleCount()


def block_words(samples, comp, log2w, log2h, ts, joint, sequence):
    words = []
    cols = (1 << log2w) >> 2
    rows = (1 << log2h) >> 2
    for ys in range(rows):
        for xs in range(cols):
            data = [samples[4 * ys + k // 4][4 * xs + k % 4] for k in range(16)]
            first = int(xs == 0 and ys == 0)
            last = int(xs == cols - 1 and ys == rows - 1)
            words.append([make_info(comp, xs, ys, log2w, log2h, first, last, 0, ts, joint, sequence), data])
    return words


def mark_unit_last(words):
    if words:
        words[-1][0] |= 1 << 18


def joint_mode(fields):
    return bool(fields["joint"] and fields["chroma"]), fields["jcc_mode"]


def unit_layout(fields):
    log2w = fields["log2_width"]
    log2h = fields["log2_height"]
    joint, mode = joint_mode(fields)
    blocks = []
    if fields["luma"]:
        blocks.append(CodedBlock(0, log2w, log2h, fields["cbf_y"], fields["ts_y"], fields["qp_y"]))
    if fields["chroma"]:
        if joint:
            coded_cb = mode in (1, 2)
            coded_cr = mode == 3
        else:
            coded_cb = fields["cbf_cb"]
            coded_cr = fields["cbf_cr"]
        blocks.append(CodedBlock(1, log2w - 1, log2h - 1, coded_cb, fields["ts_cb"], fields["qp_cb"]))
        blocks.append(CodedBlock(2, log2w - 1, log2h - 1, coded_cr, fields["ts_cr"],
                                 fields["qp_cb"] if joint else fields["qp_cr"]))
    return blocks


def block_params(block, fields):
    return BlockParams(block.log2w, block.log2h, block.comp, ts_rc_off=bool(fields["ts_rc_off"]),
                       dep_quant=bool(fields["dep_quant"]), sign_hiding=bool(fields["sign_hiding"]))


def unit_flags(flags, blocks):
    value = flags.lfnst_dc_only | (flags.lfnst_zero_out << 1) | (flags.mts_dc_only << 2) | (flags.mts_zero_out << 3)
    for block in blocks:
        if block.ts:
            value |= 1 << (4 + block.comp)
    return value


# BLOCK MODEL

class Block:
    def __init__(self):
        self.contexts = [Context() for _ in range(NUM_CONTEXTS)]
        self.snapshot = [context.state() for context in self.contexts]
        self.sequence = 0
        self.group_open = False
        self.error_bits = 0

    def command(self, word):
        code = word & 7
        if code == CMD_INIT:
            slice_qp = (word >> 3) & 63
            init_type = (word >> 9) & 3
            if init_type > 2:
                self.error_bits |= 1
                return
            for k, context in enumerate(self.contexts):
                context.load(Context.from_init(INIT_VALUE[init_type][k], SHIFT_IDX[k], slice_qp).state())
        elif code == CMD_SAVE:
            self.snapshot = [context.state() for context in self.contexts]
        elif code == CMD_RESTORE:
            for context, state in zip(self.contexts, self.snapshot):
                context.load(state)
        elif code >= 4:
            self.error_bits |= 1
        else:
            raise ValueError("a unit descriptor is not a command")

    def unit(self, word, bits, pos, ivl_range, ivl_offset):
        fields = unpack_unit(word)
        out = UnitOutput()
        out.error = malformed_reason(fields, self.group_open)
        if out.error:
            self.error_bits |= 2
            out.range = ivl_range
            out.offset = ivl_offset
            out.bitpos = 0
            out.flags = 0x80
            return out

        sequence = self.sequence
        self.sequence += 1
        self.group_open = not fields["group_end"]

        joint, mode = joint_mode(fields)
        out.blocks = unit_layout(fields)

        # entropy decoding
        decoder = ArithmeticDecoder(bits, pos, ivl_range, ivl_offset)
        io = DecodeIO(decoder, self.contexts)
        flags = UnitFlags()
        for block in out.blocks:
            if not block.coded:
                continue
            params = block_params(block, fields)
            before = io.ctx_bins
            block.ts, block.result = code_block(io, params, flags, block.ts_present)
            block.ctx_bins = io.ctx_bins - before
            block.params = params
            if any(not COEFF_MIN <= level <= COEFF_MAX for row in block.result.level for level in row):
                out.error = "decode"
        out.range = decoder.range
        out.offset = decoder.offset
        out.bitpos = decoder.pos - pos
        out.ctx_bins = io.ctx_bins
        out.bypass_bins = io.bypass_bins
        out.bubbles = io.bubbles

        # A unit with a TransCoeffLevel outside 16 bits is decoded to its end and sends no word.
        if out.error:
            self.error_bits |= 4
            out.flags = 0x80 | unit_flags(flags, out.blocks)
            return out

        # dequantization
        for block in out.blocks:
            if not block.coded:
                continue
            levels = block.result.level
            qp = scaling_qp(block.qp, block.ts, fields["qp_ts_min"])
            scaled = dequantize(levels, block.log2w, block.log2h, qp, block.ts, block.params.dq_applied)
            for y, row in enumerate(scaled):
                block.coefficients[y][:len(row)] = row

        out.flags = unit_flags(flags, out.blocks)

        # coefficient words
        coded_chroma = 2 if (joint and mode == 3) else 1
        for block in out.blocks:
            if block.ts:
                continue
            if joint and block.comp != 0 and block.comp != coded_chroma:
                continue
            out.coef_words += block_words(block.coefficients, block.comp, block.log2w, block.log2h, 0,
                                          int(joint and block.comp != 0), sequence)
        mark_unit_last(out.coef_words)

        # residuals through the identity transform
        for block in out.blocks:
            block.residual = block.coefficients
        if joint:
            source = out.blocks[-2] if coded_chroma == 1 else out.blocks[-1]
            target = out.blocks[-1] if coded_chroma == 1 else out.blocks[-2]
            target.residual = joint_expand(source.residual, mode, fields["jcc_sign"])
            target.rec_ts = source.ts
        for block in out.blocks:
            ts = int(block.ts if block.rec_ts is None else block.rec_ts)
            out.rec_words += block_words(block.residual, block.comp, block.log2w, block.log2h, ts,
                                         int(joint and block.comp != 0), sequence)
        mark_unit_last(out.rec_words)
        return out

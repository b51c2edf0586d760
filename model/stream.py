import random

from .block import (CMD_INIT, CMD_RESTORE, CMD_SAVE, Block, block_params, malformed_reason, unit_layout,
                    unpack_unit)
from .cabac import ArithmeticDecoder, ArithmeticEncoder, Context
from .context_tables import INIT_VALUE, NUM_CONTEXTS, SHIFT_IDX
from .residual import EncodeIO, UnitFlags, code_block

# Parser syntax around the units uses contexts of its own, so the block never sees them.
PARSER_CONTEXTS = ((35, 4), (20, 5), (50, 8), (5, 1))
WORD_BITS = 128


def parser_contexts():
    return [Context.from_init(value, shift, 32) for value, shift in PARSER_CONTEXTS]


class StreamBuilder:
    """Encodes a descriptor sequence into one arithmetic-coded stream with parser bins between units."""

    def __init__(self, seed, parser_bins=(1, 6)):
        self.seed = seed
        self.rng = random.Random(seed)
        self.encoder = ArithmeticEncoder()
        self.contexts = [Context() for _ in range(NUM_CONTEXTS)]
        self.snapshot = [context.state() for context in self.contexts]
        self.parser = parser_contexts()
        self.parser_bins = parser_bins
        self.group_open = False
        self.items = []
        self.finished = False

    def _gap(self):
        bins = []
        for _ in range(self.rng.randint(*self.parser_bins)):
            if self.rng.random() < 0.6:
                index = self.rng.randrange(len(self.parser))
                value = int(self.rng.random() < 0.3)
                self.encoder.encode_bin(self.parser[index], value)
            else:
                index = None
                value = self.rng.randrange(2)
                self.encoder.encode_bypass(value)
            bins.append((index, value))
        return bins

    def command(self, word):
        code = word & 7
        if code == CMD_INIT:
            slice_qp = (word >> 3) & 63
            init_type = (word >> 9) & 3
            if init_type > 2:
                self.items.append(("command", word))
                return
            for k, context in enumerate(self.contexts):
                context.load(Context.from_init(INIT_VALUE[init_type][k], SHIFT_IDX[k], slice_qp).state())
        elif code == CMD_SAVE:
            self.snapshot = [context.state() for context in self.contexts]
        elif code == CMD_RESTORE:
            for context, state in zip(self.contexts, self.snapshot):
                context.load(state)
        self.items.append(("command", word))

    def unit(self, word, targets=None):
        """targets maps a component to (abs, sign, ts) at the coded size; coded blocks need one each."""
        fields = unpack_unit(word)
        gap = self._gap()
        if malformed_reason(fields, self.group_open):
            self.items.append(("unit", word, gap, None))
            return
        self.group_open = not fields["group_end"]
        io = EncodeIO(self.encoder, self.contexts)
        flags = UnitFlags()
        for block in unit_layout(fields):
            if not block.coded:
                continue
            abs_level, sign, ts = targets[block.comp]
            if ts and not block.ts_present:
                raise ValueError("transform skip requested without its presence bit")
            params = block_params(block, fields)
            code_block(io, params, flags, block.ts_present, (abs_level, sign), ts)
        self.items.append(("unit", word, gap, targets))

    def finish(self):
        gap = self._gap()
        self.encoder.encode_terminate(1)
        bits = list(self.encoder.bits)
        bits += [self.rng.randrange(2) for _ in range((-len(bits)) % WORD_BITS + 6 * WORD_BITS)]
        self.bits = bits
        self.final_gap = gap
        self.finished = True
        return bits


class UnitRecord:
    def __init__(self, word, start, range_in, offset_in, output, first_word, word_count):
        self.word = word
        self.range_in = range_in
        self.offset_in = offset_in
        self.start = start
        self.output = output
        self.first_word = first_word
        self.word_count = word_count


class CaseRun:
    def __init__(self):
        self.descriptors = []
        self.units = []
        self.coef_words = []
        self.rec_words = []
        self.bs_words = []
        self.error_bits = 0


def bits_to_word(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def run_stream(builder, check=True, block=None):
    """Play the parser's part: decode the parser bins, hand each unit to the block model, resume from its return."""
    if not builder.finished:
        builder.finish()
    bits = builder.bits
    rng = random.Random(builder.seed + 1)
    block = block or Block()
    decoder = ArithmeticDecoder(bits, 0)
    contexts = parser_contexts()
    run = CaseRun()

    def parser_gap(gap):
        for index, value in gap:
            got = decoder.decode_bypass() if index is None else decoder.decode_bin(contexts[index])
            if check and got != value:
                raise AssertionError("parser bin mismatch")

    for item in builder.items:
        run.descriptors.append(item[1])
        if item[0] == "command":
            block.command(item[1])
            continue
        _, word, gap, targets = item
        parser_gap(gap)
        start = decoder.pos
        range_in = decoder.range
        offset_in = decoder.offset
        output = block.unit(word, bits, start, range_in, offset_in)
        first_word = start // WORD_BITS
        if output.error and output.error != "decode":
            count = 3
        else:
            end = start + output.bitpos
            last_word = (end - 1) // WORD_BITS if end > start else first_word
            count = last_word - first_word + 1 + 2 + rng.randrange(2)
            decoder.range = output.range
            decoder.offset = output.offset
            decoder.reader.pos = end
            if check:
                _check_levels(output, targets)
        if (first_word + count) * WORD_BITS > len(bits):
            raise AssertionError("stream padding too short")
        for k in range(first_word, first_word + count):
            run.bs_words.append(bits_to_word(bits[k * WORD_BITS:(k + 1) * WORD_BITS]))
        run.units.append(UnitRecord(word, start, range_in, offset_in, output, first_word, count))
        run.coef_words += output.coef_words
        run.rec_words += output.rec_words
    parser_gap(builder.final_gap)
    if check and decoder.decode_terminate() != 1:
        raise AssertionError("terminating bin not found")
    run.error_bits = block.error_bits
    return run


def _check_levels(output, targets):
    for block in output.blocks:
        if not block.coded:
            continue
        abs_level, sign, ts = targets[block.comp]
        if block.ts != bool(ts):
            raise AssertionError("transform_skip_flag of component %d differs" % block.comp)
        if block.result.abs_level != abs_level:
            raise AssertionError("levels of component %d differ" % block.comp)
        for y, row in enumerate(abs_level):
            for x, a in enumerate(row):
                if a and block.result.sign[y][x] != sign[y][x]:
                    raise AssertionError("sign of component %d differs at (%d, %d)" % (block.comp, x, y))

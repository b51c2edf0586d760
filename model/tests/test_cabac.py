import random

from model.cabac import ArithmeticDecoder, ArithmeticEncoder, Context


def test_random_bins_round_trip():
    rng = random.Random(5)
    for trial in range(20):
        contexts = [Context.from_init(rng.randrange(64), rng.randrange(16), rng.randrange(64)) for _ in range(6)]
        mirror = [Context(*c.state()) for c in contexts]
        encoder = ArithmeticEncoder()
        bins = []
        for _ in range(2000):
            kind = rng.random()
            if kind < 0.6:
                k = rng.randrange(6)
                value = int(rng.random() < (0.1 if k < 3 else 0.7))
                encoder.encode_bin(contexts[k], value)
            else:
                k = None
                value = rng.randrange(2)
                encoder.encode_bypass(value)
            bins.append((k, value))
        encoder.encode_terminate(1)
        bits = encoder.bits + [0] * 64
        decoder = ArithmeticDecoder(bits, 0)
        for k, value in bins:
            got = decoder.decode_bypass() if k is None else decoder.decode_bin(mirror[k])
            assert got == value
        assert decoder.decode_terminate() == 1


def test_state_update_and_lps_range():
    context = Context.from_init(25, 1, 32)
    assert context.state() == (88, 1408, 2, 6)
    # pState = 1408 + 16 * 88 = 2816, MPS 0; qRangeIdx 15 gives ((15 * (2816 >> 9)) >> 1) + 4 = 41
    assert context.lps_range(510) == (0, 41)
    context.update(1)
    assert context.p0 == 88 - 22 + (1023 >> 2)
    assert context.p1 == 1408 - 22 + (16383 >> 6)


def test_decoder_resumes_from_handover_state():
    rng = random.Random(9)
    encoder = ArithmeticEncoder()
    context = Context.from_init(30, 5, 26)
    values = [int(rng.random() < 0.3) for _ in range(500)]
    for value in values:
        encoder.encode_bin(context, value)
    encoder.encode_terminate(1)
    bits = encoder.bits + [0] * 64
    first = ArithmeticDecoder(bits, 0)
    replay = Context.from_init(30, 5, 26)
    for value in values[:200]:
        first.decode_bin(replay)
    second = ArithmeticDecoder(bits, first.pos, first.range, first.offset)
    for value in values[200:]:
        assert second.decode_bin(replay) == value

import random

from model.block import CMD_INIT, info_fields, pack_command, pack_unit, unpack_unit
from model.gen_cases import build_case, luma_unit
from model.levels import sparse_levels, unit_targets
from model.stream import StreamBuilder, run_stream


def level_fn(rng, comp, log2w, log2h):
    return sparse_levels(rng, log2w, log2h, 5, 2.0)


def single(fields, seed=3, ts=None):
    rng = random.Random(seed)
    builder = StreamBuilder(seed)
    builder.command(pack_command(CMD_INIT, 32, 0))
    word = pack_unit(**fields)
    builder.unit(word, unit_targets(rng, unpack_unit(word), level_fn, ts))
    return run_stream(builder)


def test_64x64_unit_word_order():
    run = single(dict(log2_width=6, log2_height=6, luma=1, chroma=1, cbf_y=1, cbf_cb=0, cbf_cr=1, group_end=1))
    assert len(run.coef_words) == 384
    assert len(run.rec_words) == 384
    infos = [info_fields(info) for info, _ in run.coef_words]
    assert [i["comp"] for i in infos] == [0] * 256 + [1] * 64 + [2] * 64
    assert (infos[0]["xs"], infos[0]["ys"], infos[0]["first"]) == (0, 0, 1)
    assert (infos[17]["xs"], infos[17]["ys"]) == (1, 1)
    assert infos[255]["last"] == 1 and infos[256]["first"] == 1
    assert sum(i["unit_last"] for i in infos) == 1 and infos[-1]["unit_last"] == 1
    # the zero-out region and the uncoded Cb block are sent as zeros
    assert all(not any(data) for info, data in run.coef_words if info_fields(info)["xs"] >= 8 and
               info_fields(info)["comp"] == 0)
    assert all(not any(data) for info, data in run.coef_words[256:320])


def test_joint_unit_sends_the_coded_block_only():
    for mode, coded in ((1, 1), (2, 1), (3, 2)):
        run = single(dict(log2_width=4, log2_height=4, luma=1, chroma=1, cbf_y=1, joint=1, jcc_mode=mode,
                          cbf_cb=int(mode < 3), cbf_cr=int(mode > 1), jcc_sign=1, group_end=1))
        comps = [info_fields(info)["comp"] for info, _ in run.coef_words]
        assert comps == [0] * 16 + [coded] * 4
        rec = [info_fields(info) for info, _ in run.rec_words]
        assert [i["comp"] for i in rec] == [0] * 16 + [1] * 4 + [2] * 4
        assert all(i["joint"] == (i["comp"] != 0) for i in rec)


def test_transform_skip_block_bypasses_the_transform():
    run = single(dict(log2_width=3, log2_height=3, luma=1, chroma=1, cbf_y=1, cbf_cb=1, cbf_cr=1, ts_y=1,
                      group_end=1), ts={0: 1})
    assert [info_fields(info)["comp"] for info, _ in run.coef_words] == [1, 2]
    rec = [info_fields(info) for info, _ in run.rec_words]
    assert [i["ts"] for i in rec] == [1] * 4 + [0, 0]
    assert run.units[0].output.flags & 0x10


def test_malformed_units():
    _, run, flags = build_case("malformed")
    assert flags == 1
    bad = [u for u in run.units if u.output.error and u.output.error != "decode"]
    assert len(bad) == 7
    for u in bad:
        assert u.output.flags == 0x80 and u.output.bitpos == 0
        assert (u.output.range, u.output.offset) == (u.range_in, u.offset_in)
    good = [u for u in run.units if not u.output.error]
    sequences = [info_fields(u.output.rec_words[0][0])["sequence"] for u in good]
    assert sequences == [k % 8 for k in range(len(good))]
    assert run.error_bits == 7


def test_decode_errors_close_the_malformed_case():
    _, run, _ = build_case("malformed")
    assert [u.output.error for u in run.units[-2:]] == ["decode", "decode"]
    assert [u.output.flags for u in run.units[-2:]] == [0x8A, 0x8F]
    assert sum(u.output.error == "decode" for u in run.units) == 2


def test_isp_group():
    _, run, _ = build_case("isp")
    parts = [unpack_unit(u.word) for u in run.units]
    assert [p["group_end"] for p in parts] == [0, 0, 0, 1, 1]
    assert not any(u.output.error for u in run.units)


# UNITS WITH GIVEN LEVELS

def given(fields, levels, ts=False):
    builder = StreamBuilder(5)
    builder.command(pack_command(CMD_INIT, 32, 0))
    luma_unit(builder, dict(dict(luma=1, cbf_y=1, group_end=1, qp_y=32, qp_ts_min=4), **fields), levels, ts)
    return run_stream(builder).units[0].output


def test_transform_skip_residual_is_the_dequantized_coefficient():
    out = given(dict(log2_width=2, log2_height=2, ts_y=1, qp_y=40), {(0, 0): 600}, ts=True)
    assert out.flags & 0x10 and not out.coef_words
    assert out.rec_words[0][1][0] == 32767
    out = given(dict(log2_width=4, log2_height=4, ts_y=1, qp_y=5), {(0, 0): 2, (3, 0): -2}, ts=True)
    assert out.rec_words[0][1][:4] == [2, 0, 0, -2]


def test_level_range_in_every_residual_syntax():
    plain = dict(log2_width=2, log2_height=2)
    assert not given(plain, {(0, 0): -32768}).error
    assert given(plain, {(0, 0): 32768}).error == "decode"

    # the hidden sign follows the parity of the subblock's sum
    hiding = dict(log2_width=3, log2_height=3, sign_hiding=1)
    assert not given(hiding, {(0, 0): -32768, (2, 1): 1, (3, 2): 2}).error
    assert given(hiding, {(0, 0): 32768, (2, 1): 2, (3, 2): 2}).error == "decode"

    # 2 * AbsLevel - (QState > 1): an odd level at scan position 1 takes QState to 2 at the DC
    dependent = dict(log2_width=3, log2_height=3, dep_quant=1)
    assert not given(dependent, {(0, 0): 16384, (0, 1): 1}).error
    assert given(dependent, {(0, 0): 16385, (0, 1): 1}).error == "decode"
    assert given(dependent, {(0, 0): 16384}).error == "decode"

    skipped = dict(log2_width=2, log2_height=2, ts_y=1)
    assert not given(skipped, {(0, 0): -32768}, ts=True).error
    assert given(skipped, {(0, 0): 32768}, ts=True).error == "decode"


def test_decode_error_unit_sends_nothing_and_takes_a_sequence_number():
    rng = random.Random(4)
    builder = StreamBuilder(4)
    builder.command(pack_command(CMD_INIT, 32, 0))
    fields = dict(log2_width=3, log2_height=3, luma=1, cbf_y=1, group_end=1, qp_y=32)
    for levels in ({(0, 0): 3}, {(0, 0): 17000, (1, 0): 1}, {(0, 0): 3}):
        luma_unit(builder, dict(fields, dep_quant=1), levels)
    word = pack_unit(**fields)
    builder.unit(word, unit_targets(rng, unpack_unit(word), level_fn))
    units = [u.output for u in run_stream(builder).units]
    assert units[1].error == "decode" and units[1].flags == 0x8A and units[1].bitpos > 0
    assert not units[1].coef_words and not units[1].rec_words
    assert [info_fields(units[k].rec_words[0][0])["sequence"] for k in (0, 2, 3)] == [0, 2, 3]

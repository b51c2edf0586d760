import random

from model.block import CMD_INIT, info_fields, pack_command, pack_unit, unpack_unit
from model.gen_cases import build_case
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
    bad = [u for u in run.units if u.output.error]
    assert len(bad) == 7
    for u in bad:
        assert u.output.flags == 0x80 and u.output.bitpos == 0
        assert (u.output.range, u.output.offset) == (u.range_in, u.offset_in)
    good = [u for u in run.units if not u.output.error]
    sequences = [info_fields(u.output.rec_words[0][0])["sequence"] for u in good]
    assert sequences == [k % 8 for k in range(len(good))]
    assert run.error_bits == 3


def test_isp_group():
    _, run, _ = build_case("isp")
    parts = [unpack_unit(u.word) for u in run.units]
    assert [p["group_end"] for p in parts] == [0, 0, 0, 1, 1]
    assert not any(u.output.error for u in run.units)

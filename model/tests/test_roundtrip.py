import random

import pytest

from model.block import CMD_INIT, CMD_RESTORE, CMD_SAVE, pack_command, pack_unit, unpack_unit
from model.levels import dense_levels, sparse_levels, uniform_levels, unit_targets
from model.stream import StreamBuilder, run_stream


def random_fields(rng, log2w, log2h, chroma):
    joint = int(chroma and rng.random() < 0.3)
    mode = rng.randint(1, 3) if joint else 0
    if joint:
        cbf_cb, cbf_cr = int(mode in (1, 2)), int(mode in (2, 3))
    elif chroma:
        cbf_cb, cbf_cr = rng.randrange(2), rng.randrange(2)
    else:
        cbf_cb = cbf_cr = 0
    dep_quant = rng.randrange(2)
    return dict(log2_width=log2w, log2_height=log2h, luma=1, chroma=int(chroma), cbf_y=int(rng.random() < 0.9),
                cbf_cb=cbf_cb, cbf_cr=cbf_cr, joint=joint, jcc_mode=mode, jcc_sign=rng.randrange(2),
                dep_quant=dep_quant, sign_hiding=int(not dep_quant and rng.random() < 0.6),
                ts_y=int(log2w <= 5 and log2h <= 5 and rng.random() < 0.3), ts_cb=int(rng.random() < 0.3),
                ts_cr=int(rng.random() < 0.3), ts_rc_off=int(rng.random() < 0.3), qp_y=rng.randrange(64),
                qp_cb=rng.randrange(64), qp_cr=rng.randrange(64), qp_ts_min=rng.randrange(30), group_end=1)


def random_levels(rng, comp, log2w, log2h):
    kind = rng.random()
    if kind < 0.1:
        return dense_levels(rng, log2w, log2h, 1, 30, escape=0.02)
    if kind < 0.5:
        return sparse_levels(rng, log2w, log2h, rng.randint(1, 40), rng.choice((1, 3, 8)), large=0.1, escape=0.01)
    return uniform_levels(rng, log2w, log2h, rng.choice((0.02, 0.1, 0.5, 0.9)), large=0.1, escape=0.01)


def build(seed, units):
    rng = random.Random(seed)
    builder = StreamBuilder(seed)
    builder.command(pack_command(CMD_INIT, rng.randrange(64), rng.randrange(3)))
    for fields in units(rng):
        word = pack_unit(**fields)
        builder.unit(word, unit_targets(rng, unpack_unit(word), random_levels))
    return builder


@pytest.mark.parametrize("log2w", range(2, 7))
def test_every_size(log2w):
    def units(rng):
        for log2h in range(2, 7):
            for chroma in (False, True):
                if chroma and (log2w < 3 or log2h < 3):
                    continue
                for _ in range(2):
                    yield random_fields(rng, log2w, log2h, chroma)
    run = run_stream(build(10 + log2w, units))
    assert len(run.units) >= 10


TOOLS = ["ts", "ts_rc_off", "dep_quant", "sign_hiding", "joint", "escape"]


@pytest.mark.parametrize("tool", TOOLS)
def test_each_tool(tool):
    def units(rng):
        for k in range(12):
            log2w = rng.randint(3, 5)
            log2h = rng.randint(3, 5)
            fields = random_fields(rng, log2w, log2h, True)
            fields.update(ts_y=0, ts_cb=0, ts_cr=0, ts_rc_off=0, dep_quant=0, sign_hiding=0, joint=0, jcc_mode=0)
            fields.update(cbf_y=1, cbf_cb=1, cbf_cr=1)
            if tool in ("ts", "ts_rc_off"):
                fields.update(ts_y=1, ts_cb=1, ts_cr=1, ts_rc_off=int(tool == "ts_rc_off"),
                              dep_quant=k & 1, sign_hiding=int(not k & 1 and (k >> 1) & 1))
            elif tool in ("dep_quant", "sign_hiding"):
                fields[tool] = 1
            elif tool == "joint":
                mode = 1 + k % 3
                fields.update(joint=1, jcc_mode=mode, jcc_sign=(k // 3) & 1, cbf_cb=int(mode in (1, 2)),
                              cbf_cr=int(mode in (2, 3)), ts_cb=k & 1, ts_cr=k & 1)
            elif tool == "escape":
                fields.update(dep_quant=k & 1, sign_hiding=1 - (k & 1), qp_y=0)
            yield fields
    builder = build(200 + TOOLS.index(tool), units)
    if tool == "escape":
        rng = random.Random(1)
        word = pack_unit(log2_width=4, log2_height=4, luma=1, cbf_y=1, group_end=1, dep_quant=1)
        builder.unit(word, unit_targets(rng, unpack_unit(word),
                                        lambda r, c, w, h: uniform_levels(r, w, h, 0.5, escape=0.5)))
    run_stream(builder)


def test_long_stream_with_commands():
    rng = random.Random(77)
    builder = StreamBuilder(77)
    builder.command(pack_command(CMD_INIT, 40, 1))
    for k in range(40):
        if rng.random() < 0.15:
            builder.command(pack_command(rng.choice((CMD_SAVE, CMD_RESTORE, CMD_INIT)), rng.randrange(64),
                                         rng.randrange(3)))
        fields = random_fields(rng, rng.randint(2, 6), rng.randint(2, 6), False)
        word = pack_unit(**fields)
        builder.unit(word, unit_targets(rng, unpack_unit(word), random_levels))
    run_stream(builder)

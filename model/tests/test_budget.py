import random

import pytest

from model.block import CMD_INIT, pack_command, pack_unit, unpack_unit
from model.levels import dense_levels, unit_targets
from model.residual import REM_CUTOFF
import model.residual as residual
from model.stream import StreamBuilder, run_stream


def dense_run(log2w, log2h, seed, ts=False):
    rng = random.Random(seed)
    builder = StreamBuilder(seed)
    builder.command(pack_command(CMD_INIT, 30, 0))
    word = pack_unit(log2_width=log2w, log2_height=log2h, luma=1, cbf_y=1, ts_y=int(ts), group_end=1)
    builder.unit(word, unit_targets(rng, unpack_unit(word), lambda r, c, w, h: dense_levels(r, w, h, 4, 50),
                                    ts={0: int(ts)}))
    return run_stream(builder)


@pytest.mark.parametrize("log2w,log2h", [(2, 2), (3, 2), (4, 4), (5, 3), (5, 5), (6, 6), (6, 4)])
def test_regular_budget_runs_out(log2w, log2h):
    run = dense_run(log2w, log2h, 300 + 8 * log2w + log2h)
    zo_w, zo_h = min(log2w, 5), min(log2h, 5)
    budget = ((1 << (zo_w + zo_h)) * 7) >> 2
    subblocks = 1 << (zo_w + zo_h - 4)
    c_max = (zo_w << 1) - 1 + (zo_h << 1) - 1
    sb_flags = max(subblocks - 2, 0)
    used = run.units[0].output.ctx_bins
    # Every coefficient is at least 4, so each takes 4 bins in pass 1 (3 at the last position).
    expected_pass1 = 3 + 4 * ((budget - 3) // 4)
    assert used == expected_pass1 + c_max + sb_flags


def test_dense_32x32_uses_pass_3(monkeypatch):
    calls = []
    original = residual.code_rem_abs

    def spy(io, rice, value=None):
        if not io.encoding:
            calls.append(rice)
        return original(io, rice, value)

    monkeypatch.setattr(residual, "code_rem_abs", spy)
    run = dense_run(5, 5, 42)
    # 448 coefficients reach abs_remainder, the other 576 are coded with dec_abs_level
    assert len(calls) == 1024
    assert run.units[0].output.ctx_bins == 1871


def test_transform_skip_budget_runs_out():
    run = dense_run(4, 4, 7, ts=True)
    assert run.units[0].output.ctx_bins <= ((256 * 7) >> 2) + 16
    assert REM_CUTOFF == 5

from model.dequant import dequantize, joint_expand, scaling_qp


def one(level, log2w, log2h, qp, ts=False, dep_quant=False):
    return dequantize([[level]], log2w, log2h, qp, ts, dep_quant)[0][0]


def test_square_blocks():
    # 8x8 at QP 32: ls = (16 * 51) << 5 = 26112, bdShift = 10 + 3 - 5 = 8
    assert one(1, 3, 3, 32) == 102
    assert one(-3, 3, 3, 32) == -306
    # 4x4 at QP 4: ls = 16 * 64 = 1024, bdShift = 7, (1024 + 64) >> 7 = 8
    assert one(1, 2, 2, 4) == 8
    # 32x32 at QP 22: ls = (16 * 64) << 3 = 8192, bdShift = 10, 7 * 8 = 56
    assert one(7, 5, 5, 22) == 56


def test_rectangular_and_dependent_quantization():
    # 16x8 at QP 30: rectNonTsFlag, ls = (16 * 57) << 5 = 29184, bdShift = 10 + 1 + 3 - 5 = 9, 57 per level
    assert one(2, 4, 3, 30) == 114
    # dependent quantization: qP + 1 = 31, ls = (16 * 45) << 5 = 23040, bdShift = 9, 45 per level
    assert one(3, 3, 3, 30, dep_quant=True) == 135


def test_transform_skip_scaling():
    # rectNonTsFlag 0 and bdShift 10 at every size: 16x8 at QP 30 gives ((16 * 40) << 5 + 512) >> 10 = 20
    assert one(1, 4, 3, 30, ts=True) == 20
    assert one(1, 2, 2, 30, ts=True) == 20
    # no dependent-quantization term, so qP stays 30 and bdShift 10
    assert one(3, 3, 3, 30, ts=True, dep_quant=True) == 60
    # 4x4 at QP 40: 600 * (1024 << 6) >> 10 = 38400, clipped once
    assert one(600, 2, 2, 40, ts=True) == 32767
    assert one(-600, 2, 2, 40, ts=True) == -32768
    # 16x16 at QP 5: (2 * 1152 + 512) >> 10 = 2
    assert one(2, 4, 4, 5, ts=True) == 2


def test_rounding_and_clipping():
    # (-1 * 1024 + 64) >> 7 = -8 (floor of -7.5)
    assert one(-1, 2, 2, 4) == -8
    assert one(30000, 3, 3, 40) == 32767
    assert one(-30000, 3, 3, 40) == -32768
    assert scaling_qp(10, True, 22) == 22
    assert scaling_qp(30, True, 22) == 30
    assert scaling_qp(10, False, 22) == 10


def test_joint_expansion():
    assert joint_expand([[-7, 6, -32768]], 1, 0) == [[-4, 3, -16384]]
    assert joint_expand([[-7, 6, -32768]], 2, 1) == [[7, -6, 32767]]
    assert joint_expand([[-7, 6]], 3, 1) == [[3, -3]]

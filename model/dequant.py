LEVEL_SCALE = ((40, 45, 51, 57, 64, 72), (57, 64, 72, 80, 90, 102))
BIT_DEPTH = 10
COEFF_MIN = -(1 << 15)
COEFF_MAX = (1 << 15) - 1


def clip16(value):
    return min(max(value, COEFF_MIN), COEFF_MAX)


def scaling_qp(qp, ts, qp_ts_min):
    return max(qp_ts_min, qp) if ts else qp


def dequantize(levels, log2w, log2h, qp, ts, dep_quant):
    """Scaling process with flat m = 16; qp is the value after the transform-skip minimum."""
    rect = 1 if ((log2w + log2h) & 1) and not ts else 0
    dq = 1 if dep_quant and not ts else 0
    bd_shift = 10 if ts else BIT_DEPTH + rect + ((log2w + log2h) >> 1) - 5 + dq
    bd_offset = (1 << bd_shift) >> 1
    qp_scale = qp + dq
    scale = (16 * LEVEL_SCALE[rect][qp_scale % 6]) << (qp_scale // 6)
    return [[clip16((level * scale + bd_offset) >> bd_shift) for level in row] for row in levels]


def joint_expand(residual, mode, sign):
    """Return the residual of the other chroma component in a joint Cb-Cr unit."""
    c_sign = 1 - 2 * sign
    if mode == 2:
        return [[clip16(c_sign * r) for r in row] for row in residual]
    return [[clip16((c_sign * r) >> 1) for r in row] for row in residual]

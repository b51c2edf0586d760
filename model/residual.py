from functools import lru_cache

from .bubbles import BubbleCount
from .context_tables import BASE

# CONSTANTS

QSTATE_NEXT = ((0, 2), (2, 0), (1, 3), (3, 1))
RICE_FROM_SUM = (0,) * 7 + (1,) * 7 + (2,) * 14 + (3,) * 4
REM_CUTOFF = 5
REM_MAX_PREFIX = 17
LOG2_TRANSFORM_RANGE = 15
TS_RICE = 1
LAST_OFFSET_LUMA = (0, 0, 3, 6, 10, 15)

CTX_TS_FLAG = BASE["transform_skip_flag"]
CTX_LAST_X = BASE["last_sig_coeff_x_prefix"]
CTX_LAST_Y = BASE["last_sig_coeff_y_prefix"]
CTX_SB = BASE["sb_coded_flag"]
CTX_SIG = BASE["sig_coeff_flag"]
CTX_PAR = BASE["par_level_flag"]
CTX_GTX = BASE["abs_level_gtx_flag"]
CTX_SIGN = BASE["coeff_sign_flag"]


@lru_cache(maxsize=None)
def diag_scan(width, height):
    order = []
    x = y = 0
    while len(order) < width * height:
        while y >= 0:
            if x < width and y < height:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return tuple(order)


def last_prefix_ctx(log2_size, luma):
    """ctxInc of last_sig_coeff_x/y_prefix as (offset, shift)."""
    if luma:
        return LAST_OFFSET_LUMA[log2_size - 1], (log2_size + 1) >> 2
    return 20, min(max((1 << log2_size) >> 3, 0), 2)


def last_prefix_index(base, ctx_inc):
    return base + ctx_inc


# BIN INTERFACES

class DecodeIO:
    encoding = False

    def __init__(self, decoder, contexts):
        self.coder = decoder
        self.contexts = contexts
        self.ctx_bins = 0
        self.bypass_bins = 0
        self.mps = 0
        self.bubbles = BubbleCount()

    def bin(self, index, value=None):
        self.ctx_bins += 1
        self.mps = self.contexts[index].lps_range(self.coder.range)[0]
        return self.coder.decode_bin(self.contexts[index])

    def pair(self, kind, zero_index, one_index, value):
        """Candidates of the step after the last bin, for a bin of 0 and of 1."""
        self.bubbles.pair(kind, zero_index, one_index, value, self.mps)

    def bypass(self, value=None):
        self.bypass_bins += 1
        return self.coder.decode_bypass()


class EncodeIO:
    encoding = True

    def __init__(self, encoder, contexts):
        self.coder = encoder
        self.contexts = contexts
        self.ctx_bins = 0
        self.bypass_bins = 0
        self.mps = 0
        self.bubbles = BubbleCount()

    def bin(self, index, value=None):
        value = int(bool(value))
        self.ctx_bins += 1
        self.mps = self.contexts[index].lps_range(self.coder.range)[0]
        self.coder.encode_bin(self.contexts[index], value)
        return value

    def pair(self, kind, zero_index, one_index, value):
        self.bubbles.pair(kind, zero_index, one_index, value, self.mps)

    def bypass(self, value=None):
        value = int(bool(value))
        self.bypass_bins += 1
        self.coder.encode_bypass(value)
        return value


# BINARIZATIONS

def code_fixed(io, length, value=None):
    result = 0
    for bit in range(length - 1, -1, -1):
        want = (value >> bit) & 1 if io.encoding else None
        result = (result << 1) | io.bypass(want)
    return result


def code_rem_abs(io, rice, value=None):
    if io.encoding:
        if value < (REM_CUTOFF << rice):
            for _ in range(value >> rice):
                io.bypass(1)
            io.bypass(0)
            code_fixed(io, rice, value & ((1 << rice) - 1))
            return value
        max_ext = REM_MAX_PREFIX - REM_CUTOFF
        code_value = (value >> rice) - REM_CUTOFF
        if code_value >= (1 << max_ext) - 1:
            ext = max_ext
            length = LOG2_TRANSFORM_RANGE
        else:
            ext = 0
            while code_value > (2 << ext) - 2:
                ext += 1
            length = ext + 1 + rice
        for _ in range(REM_CUTOFF + ext):
            io.bypass(1)
        suffix = ((code_value - ((1 << ext) - 1)) << rice) | (value & ((1 << rice) - 1))
        if suffix >= (1 << length):
            raise ValueError("abs_remainder %d out of range" % value)
        code_fixed(io, length, suffix)
        return value

    prefix = 0
    while prefix < REM_MAX_PREFIX:
        if not io.bypass():
            break
        prefix += 1
    if prefix < REM_CUTOFF:
        return (prefix << rice) + code_fixed(io, rice)
    ext = prefix - REM_CUTOFF
    length = LOG2_TRANSFORM_RANGE if prefix == REM_MAX_PREFIX else ext + rice
    return (((1 << ext) + REM_CUTOFF - 1) << rice) + code_fixed(io, length)


def code_last(io, log2_size, log2_zo, luma, base, value=None):
    c_max = (log2_zo << 1) - 1
    offset, shift = last_prefix_ctx(log2_size, luma)
    if io.encoding:
        if value < 4:
            prefix = value
        else:
            prefix = 4
            while prefix + 1 <= c_max and _last_base(prefix + 1) <= value:
                prefix += 1
    prefix_value = 0
    while prefix_value < c_max:
        want = prefix > prefix_value if io.encoding else None
        if not io.bin(last_prefix_index(base, offset + (prefix_value >> shift)), want):
            break
        prefix_value += 1
    return prefix_value


def _last_base(prefix):
    return (1 << ((prefix >> 1) - 1)) * (2 + (prefix & 1))


def code_last_suffix(io, prefix, value=None):
    if prefix <= 3:
        return prefix
    length = (prefix >> 1) - 1
    want = value - _last_base(prefix) if io.encoding else None
    return _last_base(prefix) + code_fixed(io, length, want)


# BLOCK PARAMETERS

class BlockParams:
    def __init__(self, log2w, log2h, cidx, ts=False, ts_rc_off=False, dep_quant=False, sign_hiding=False):
        self.log2w = log2w
        self.log2h = log2h
        self.cidx = cidx
        self.ts = ts
        self.ts_rc_off = ts_rc_off
        self.dep_quant = dep_quant
        self.sign_hiding = sign_hiding

    @property
    def ts_coding(self):
        return self.ts and not self.ts_rc_off

    @property
    def dq_applied(self):
        # Dependent quantization follows the residual_coding syntax, so it never applies to residual_ts_coding.
        return self.dep_quant and not self.ts_coding

    @property
    def coded_size(self):
        if self.ts_coding:
            return self.log2w, self.log2h
        return min(self.log2w, 5), min(self.log2h, 5)


class BlockResult:
    def __init__(self, width, height):
        self.abs_level = [[0] * width for _ in range(height)]
        self.sign = [[0] * width for _ in range(height)]
        self.level = [[0] * width for _ in range(height)]


class UnitFlags:
    def __init__(self):
        self.lfnst_dc_only = 1
        self.lfnst_zero_out = 1
        self.mts_dc_only = 1
        self.mts_zero_out = 1


# REGULAR RESIDUAL CODING

def _template(values, x, y, width, height):
    total = 0
    count = 0
    for dx, dy in ((1, 0), (2, 0), (1, 1), (0, 1), (0, 2)):
        xn = x + dx
        yn = y + dy
        if xn < width and yn < height:
            value = values[yn][xn]
            total += value
            count += value != 0
    return total, count


def _gtx_offset(is_last, sum_minus_count, diag, luma):
    if is_last:
        return 0 if luma else 21
    offset = min(sum_minus_count, 4)
    if luma:
        return 1 + offset + (15 if diag == 0 else 10 if diag < 3 else 5 if diag < 10 else 0)
    return 22 + offset + (5 if diag == 0 else 0)


def _sig_index(total, diag, qstate, luma):
    if luma:
        ctx_inc = 12 * max(0, qstate - 1) + min((total + 1) >> 1, 3) + (8 if diag < 2 else 4 if diag < 5 else 0)
    else:
        ctx_inc = 36 + 8 * max(0, qstate - 1) + min((total + 1) >> 1, 3) + (4 if diag < 2 else 0)
    return CTX_SIG + ctx_inc


def _rice(abs_level, x, y, width, height, base_level):
    total, _ = _template(abs_level, x, y, width, height)
    return RICE_FROM_SUM[min(max(total - 5 * base_level, 0), 31)]


def residual_coding(io, params, flags, target=None):
    """Decode or encode one block with residual_coding; target is (abs, sign) when encoding."""
    log2w, log2h = params.coded_size
    width = 1 << log2w
    height = 1 << log2h
    luma = params.cidx == 0
    sb_scan = diag_scan(width >> 2, height >> 2)
    pos_scan = diag_scan(4, 4)
    result = BlockResult(width, height)
    abs_level = result.abs_level
    pass1 = [[0] * width for _ in range(height)]
    sb_coded = [[0] * (width >> 2) for _ in range(height >> 2)]
    dep_quant = params.dep_quant

    # last significant position
    if io.encoding:
        target_abs, target_sign = target
        last = None
        for xs, ys in sb_scan:
            for xp, yp in pos_scan:
                if target_abs[4 * ys + yp][4 * xs + xp]:
                    last = (4 * xs + xp, 4 * ys + yp)
        if last is None:
            raise ValueError("coded block without a significant coefficient")
    else:
        last = (None, None)
    prefix_x = code_last(io, params.log2w, log2w, luma, CTX_LAST_X, last[0])
    prefix_y = code_last(io, params.log2h, log2h, luma, CTX_LAST_Y, last[1])
    last_x = code_last_suffix(io, prefix_x, last[0])
    last_y = code_last_suffix(io, prefix_y, last[1])
    if last_x >= width or last_y >= height:
        raise ValueError("last position outside the block")

    last_sub = last_pos = None
    for i, (xs, ys) in enumerate(sb_scan):
        for n, (xp, yp) in enumerate(pos_scan):
            if 4 * xs + xp == last_x and 4 * ys + yp == last_y:
                last_sub, last_pos = i, n

    # LFNST and MTS conditions
    if last_sub == 0 and not params.ts and last_pos > 0:
        flags.lfnst_dc_only = 0
    if last_sub > 0 or (last_pos > 7 and log2w in (2, 3) and log2w == log2h):
        flags.lfnst_zero_out = 0
    if (last_sub > 0 or last_pos > 0) and luma:
        flags.mts_dc_only = 0

    rem_bins = ((1 << (log2w + log2h)) * 7) >> 2
    qstate = 0
    sb_cols = width >> 2
    sb_rows = height >> 2

    for i in range(last_sub, -1, -1):
        xs, ys = sb_scan[i]
        x0 = 4 * xs
        y0 = 4 * ys
        start_qstate = qstate
        infer_dc = False

        # sb_coded_flag
        if 0 < i < last_sub:
            right = sb_coded[ys][xs + 1] if xs + 1 < sb_cols else 0
            below = sb_coded[ys + 1][xs] if ys + 1 < sb_rows else 0
            ctx_inc = min(right + below, 1) + (0 if luma else 2)
            want = None
            if io.encoding:
                want = any(target_abs[y0 + yp][x0 + xp] for xp, yp in pos_scan)
            sb_coded[ys][xs] = io.bin(CTX_SB + ctx_inc, want)
            infer_dc = True
        else:
            sb_coded[ys][xs] = 1
        coded = sb_coded[ys][xs]
        if coded and (xs > 3 or ys > 3) and luma:
            flags.mts_zero_out = 0

        first_sig = 16
        last_sig = -1
        first_mode0 = last_pos if i == last_sub else 15
        first_mode1 = first_mode0
        gt3 = [0] * 16

        # pass 1: sig, gt1, par, gt3
        n = first_mode0
        while n >= 0 and rem_bins >= 4:
            xp, yp = pos_scan[n]
            x = x0 + xp
            y = y0 + yp
            is_last = x == last_x and y == last_y
            want_abs = target_abs[y][x] if io.encoding else 0
            total, count = _template(pass1, x, y, width, height)
            diag = x + y
            if coded and (n > 0 or not infer_dc) and not is_last:
                dc_inferable = infer_dc and n == 1
                sig = io.bin(_sig_index(total, diag, qstate, luma), want_abs != 0)
                rem_bins -= 1
                if sig:
                    infer_dc = False

                # candidates after this flag, greater-than-1 here or at the inferred DC
                if dc_inferable and rem_bins >= 4:
                    dc_total, dc_count = _template(pass1, x0, y0, width, height)
                    io.pair(2, CTX_GTX + _gtx_offset(False, dc_total - dc_count, x0 + y0, luma),
                            CTX_GTX + _gtx_offset(False, total - count, diag, luma), sig)
            else:
                sig = 1 if is_last or (infer_dc and n == 0 and coded) else 0
                if io.encoding and sig != (want_abs != 0):
                    raise ValueError("target level conflicts with an inferred sig_coeff_flag")
            value = 0
            if sig:
                offset = _gtx_offset(is_last, total - count, diag, luma)
                gt1 = io.bin(CTX_GTX + offset, want_abs > 1)
                rem_bins -= 1
                par = 0
                if gt1:
                    par = io.bin(CTX_PAR + offset, want_abs & 1)
                    rem_bins -= 1
                    gt3[n] = io.bin(CTX_GTX + 32 + offset, want_abs >= 4)
                    rem_bins -= 1

                    # candidates after this flag, significance of the next position
                    if n > 0 and rem_bins >= 4:
                        next_x = x0 + pos_scan[n - 1][0]
                        next_y = y0 + pos_scan[n - 1][1]
                        next_qstate = QSTATE_NEXT[qstate][(1 + par + gt1) & 1] if dep_quant else qstate
                        candidates = []
                        for flag in (0, 1):
                            pass1[y][x] = 1 + par + gt1 + 2 * flag
                            next_total, _ = _template(pass1, next_x, next_y, width, height)
                            candidates.append(_sig_index(next_total, next_x + next_y, next_qstate, luma))
                        pass1[y][x] = 0
                        io.pair(1, candidates[0], candidates[1], gt3[n])
                value = 1 + par + gt1 + 2 * gt3[n]
                if last_sig == -1:
                    last_sig = n
                first_sig = n
            pass1[y][x] = value
            abs_level[y][x] = value
            if dep_quant:
                qstate = QSTATE_NEXT[qstate][value & 1]
            first_mode1 = n - 1
            n -= 1

        # pass 2: abs_remainder
        for n in range(first_mode0, first_mode1, -1):
            xp, yp = pos_scan[n]
            x = x0 + xp
            y = y0 + yp
            if gt3[n]:
                rice = _rice(abs_level, x, y, width, height, 4)
                want = (target_abs[y][x] - pass1[y][x]) >> 1 if io.encoding else None
                abs_level[y][x] = pass1[y][x] + 2 * code_rem_abs(io, rice, want)
            elif io.encoding and target_abs[y][x] != pass1[y][x]:
                raise ValueError("pass 1 does not reach the target level")

        # pass 3: dec_abs_level
        for n in range(first_mode1, -1, -1):
            xp, yp = pos_scan[n]
            x = x0 + xp
            y = y0 + yp
            value = 0
            if coded:
                rice = _rice(abs_level, x, y, width, height, 0)
                zero_pos = (1 if qstate < 2 else 2) << rice
                want = None
                if io.encoding:
                    a = target_abs[y][x]
                    want = zero_pos if a == 0 else a - 1 if a <= zero_pos else a
                code = code_rem_abs(io, rice, want)
                value = 0 if code == zero_pos else code + 1 if code < zero_pos else code
            abs_level[y][x] = value
            if value:
                if last_sig == -1:
                    last_sig = n
                first_sig = n
            if dep_quant:
                qstate = QSTATE_NEXT[qstate][value & 1]

        # signs
        sign_hidden = (not dep_quant) and params.sign_hiding and last_sig - first_sig > 3
        for n in range(15, -1, -1):
            xp, yp = pos_scan[n]
            x = x0 + xp
            y = y0 + yp
            if abs_level[y][x] and (not sign_hidden or n != first_sig):
                want = target_sign[y][x] if io.encoding else None
                result.sign[y][x] = io.bypass(want)

        # levels
        if params.dq_applied:
            q = start_qstate
            for n in range(15, -1, -1):
                xp, yp = pos_scan[n]
                x = x0 + xp
                y = y0 + yp
                a = abs_level[y][x]
                if a:
                    result.level[y][x] = (2 * a - (1 if q > 1 else 0)) * (1 - 2 * result.sign[y][x])
                q = QSTATE_NEXT[q][a & 1]
        else:
            sum_abs = 0
            for n in range(15, -1, -1):
                xp, yp = pos_scan[n]
                x = x0 + xp
                y = y0 + yp
                a = abs_level[y][x]
                if a:
                    result.level[y][x] = a * (1 - 2 * result.sign[y][x])
                    if sign_hidden:
                        sum_abs += a
                        if n == first_sig and sum_abs % 2 == 1:
                            result.level[y][x] = -result.level[y][x]
                            result.sign[y][x] = 1
            if io.encoding and sign_hidden:
                xp, yp = pos_scan[first_sig]
                if target_sign[y0 + yp][x0 + xp] != result.sign[y0 + yp][x0 + xp]:
                    raise ValueError("target sign conflicts with sign data hiding")

    if io.encoding:
        for y in range(height):
            for x in range(width):
                if abs_level[y][x] != target_abs[y][x]:
                    raise ValueError("encoder reproduced a different level at (%d, %d)" % (x, y))
    return result


# TRANSFORM-SKIP RESIDUAL CODING

def _ts_map(value, pred):
    if value == 1 and pred > 0:
        return pred
    if 0 < value <= pred:
        return value - 1
    return value


def _ts_unmap(level, pred):
    if level == 0:
        return 0
    if level == pred:
        return 1
    if level < pred:
        return level + 1
    return level


def _ts_sign_inc(sign_level, x, y):
    left_sign = sign_level[y][x - 1] if x > 0 else 0
    above_sign = sign_level[y - 1][x] if y > 0 else 0
    if (left_sign == 0 and above_sign == 0) or left_sign * above_sign < 0:
        return 0
    if left_sign >= 0 and above_sign >= 0:
        return 1
    return 2


def residual_ts_coding(io, params, target=None):
    log2w, log2h = params.log2w, params.log2h
    width = 1 << log2w
    height = 1 << log2h
    sb_scan = diag_scan(width >> 2, height >> 2)
    pos_scan = diag_scan(4, 4)
    result = BlockResult(width, height)
    abs_level = result.abs_level
    sig = [[0] * width for _ in range(height)]
    sign_level = [[0] * width for _ in range(height)]
    sb_coded = [[0] * (width >> 2) for _ in range(height >> 2)]
    if io.encoding:
        target_abs, target_sign = target

    last_sub = len(sb_scan) - 1
    infer_sb = True
    rem_bins = ((1 << (log2w + log2h)) * 7) >> 2

    for i in range(last_sub + 1):
        xs, ys = sb_scan[i]
        x0 = 4 * xs
        y0 = 4 * ys
        if i != last_sub or not infer_sb:
            left = sb_coded[ys][xs - 1] if xs > 0 else 0
            above = sb_coded[ys - 1][xs] if ys > 0 else 0
            want = None
            if io.encoding:
                want = any(target_abs[y0 + yp][x0 + xp] for xp, yp in pos_scan)
            sb_coded[ys][xs] = io.bin(CTX_SB + 4 + left + above, want)
        else:
            sb_coded[ys][xs] = 1
        coded = sb_coded[ys][xs]
        if coded and i < last_sub:
            infer_sb = False

        syntax_value = [0] * 16
        pass1 = [0] * 16
        pass2 = [0] * 16
        gt1 = [0] * 16

        # pass 1: sig, sign, gt1, par
        infer_sig = True
        last_pass1 = -1
        n = 0
        while n <= 15 and rem_bins >= 4:
            xp, yp = pos_scan[n]
            x = x0 + xp
            y = y0 + yp
            if io.encoding:
                left_abs = target_abs[y][x - 1] if x > 0 else 0
                above_abs = target_abs[y - 1][x] if y > 0 else 0
                syntax_value[n] = _ts_unmap(target_abs[y][x], max(left_abs, above_abs))
            want = syntax_value[n]
            left_sig = sig[y][x - 1] if x > 0 else 0
            above_sig = sig[y - 1][x] if y > 0 else 0
            if coded and (n != 15 or not infer_sig):
                last_inferable = infer_sig and n == 14
                s = io.bin(CTX_SIG + 60 + left_sig + above_sig, want != 0)
                rem_bins -= 1
                if s:
                    infer_sig = False

                # candidates after this flag, sign here or at the inferred position 15
                if last_inferable and rem_bins >= 4:
                    io.pair(3, CTX_SIGN + _ts_sign_inc(sign_level, x0 + 3, y0 + 3),
                            CTX_SIGN + _ts_sign_inc(sign_level, x, y), s)
            else:
                s = 1 if (coded and n == 15 and infer_sig) else 0
                if io.encoding and s != (want != 0):
                    raise ValueError("target level conflicts with an inferred sig_coeff_flag")
            sig[y][x] = s
            par = 0
            if s:
                sign_bin = io.bin(CTX_SIGN + _ts_sign_inc(sign_level, x, y), target_sign[y][x] if io.encoding else None)
                rem_bins -= 1
                result.sign[y][x] = sign_bin
                sign_level[y][x] = -1 if sign_bin else 1
                gt1[n] = io.bin(CTX_GTX + 64 + left_sig + above_sig, want > 1)
                rem_bins -= 1
                if gt1[n]:
                    par = io.bin(CTX_PAR + 32, want & 1)
                    rem_bins -= 1
            pass1[n] = s + par + gt1[n]
            last_pass1 = n
            n += 1

        # pass 2: greater than 3, 5, 7, 9
        last_pass2 = -1
        n = 0
        while n <= 15 and rem_bins >= 4:
            pass2[n] = pass1[n]
            previous = gt1[n]
            for j in range(1, 5):
                if not previous:
                    break
                previous = io.bin(CTX_GTX + 66 + j, syntax_value[n] >= pass1[n] + 2 * j)
                rem_bins -= 1
                pass2[n] += 2 * previous
            last_pass2 = n
            n += 1

        # pass 3: abs_remainder, bypass levels and level mapping
        for n in range(16):
            xp, yp = pos_scan[n]
            x = x0 + xp
            y = y0 + yp
            if n <= last_pass2:
                base = pass2[n]
                has_remainder = base >= 10
            elif n <= last_pass1:
                base = pass1[n]
                has_remainder = base >= 2
            else:
                base = 0
                has_remainder = bool(coded)
            remainder = 0
            if has_remainder:
                want = None
                if io.encoding:
                    want = target_abs[y][x] if n > last_pass1 else (syntax_value[n] - base) >> 1
                remainder = code_rem_abs(io, TS_RICE, want)
            elif io.encoding and n <= last_pass1 and syntax_value[n] != base:
                raise ValueError("context-coded passes do not reach the target level")
            if n <= last_pass1:
                a = base + 2 * remainder
                left_abs = abs_level[y][x - 1] if x > 0 else 0
                above_abs = abs_level[y - 1][x] if y > 0 else 0
                a = _ts_map(a, max(left_abs, above_abs))
            else:
                a = remainder
                if a:
                    result.sign[y][x] = io.bypass(target_sign[y][x] if io.encoding else None)
            abs_level[y][x] = a
            result.level[y][x] = a * (1 - 2 * result.sign[y][x])

    if io.encoding:
        for y in range(height):
            for x in range(width):
                if abs_level[y][x] != target_abs[y][x]:
                    raise ValueError("encoder reproduced a different level at (%d, %d)" % (x, y))
    return result


# ONE CODED BLOCK

def code_block(io, params, flags, ts_present, target=None, ts_value=False):
    """transform_skip_flag when present, then the residual syntax; returns (ts, BlockResult)."""
    ts = False
    if ts_present:
        ts = bool(io.bin(CTX_TS_FLAG + (0 if params.cidx == 0 else 1), ts_value if io.encoding else None))
    params.ts = ts
    if params.ts_coding:
        return ts, residual_ts_coding(io, params, target)
    return ts, residual_coding(io, params, flags, target)

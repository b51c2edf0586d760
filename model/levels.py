from .residual import diag_scan


def empty(width, height):
    return [[0] * width for _ in range(height)]


def magnitude(rng, large=0.0, escape=0.0):
    roll = rng.random()
    if roll < escape:
        return rng.randint(4200, 16000)
    if roll < escape + large:
        return rng.randint(6, 400)
    roll = rng.random()
    if roll < 0.62:
        return 1
    if roll < 0.84:
        return 2
    if roll < 0.95:
        return rng.randint(3, 5)
    return rng.randint(6, 20)


def sparse_levels(rng, log2w, log2h, count, spread, large=0.0, escape=0.0):
    """Levels clustered at low frequencies, as in a block at moderate QP."""
    width = 1 << log2w
    height = 1 << log2h
    abs_level = empty(width, height)
    sign = empty(width, height)
    for _ in range(max(count, 1)):
        x = min(int(abs(rng.gauss(0, spread * width / max(width, height) + 0.5))), width - 1)
        y = min(int(abs(rng.gauss(0, spread * height / max(width, height) + 0.5))), height - 1)
        abs_level[y][x] = magnitude(rng, large, escape)
        sign[y][x] = rng.randrange(2)
    return abs_level, sign


def uniform_levels(rng, log2w, log2h, density, large=0.0, escape=0.0):
    width = 1 << log2w
    height = 1 << log2h
    abs_level = empty(width, height)
    sign = empty(width, height)
    for y in range(height):
        for x in range(width):
            if rng.random() < density:
                abs_level[y][x] = magnitude(rng, large, escape)
                sign[y][x] = rng.randrange(2)
    if not any(any(row) for row in abs_level):
        abs_level[rng.randrange(height)][rng.randrange(width)] = 1
    return abs_level, sign


def dense_levels(rng, log2w, log2h, low=3, high=60, escape=0.0):
    width = 1 << log2w
    height = 1 << log2h
    abs_level = [[rng.randint(low, high) for _ in range(width)] for _ in range(height)]
    sign = [[rng.randrange(2) for _ in range(width)] for _ in range(height)]
    for y in range(height):
        for x in range(width):
            if rng.random() < escape:
                abs_level[y][x] = rng.randint(4200, 16000)
    return abs_level, sign


def hide_signs(abs_level, sign):
    """Set the hidden sign of every subblock that sign data hiding would hide, to the parity the decoder infers."""
    width = len(abs_level[0])
    height = len(abs_level)
    for xs, ys in diag_scan(width >> 2, height >> 2):
        positions = [(4 * xs + xp, 4 * ys + yp) for xp, yp in diag_scan(4, 4)]
        nonzero = [n for n, (x, y) in enumerate(positions) if abs_level[y][x]]
        if nonzero and nonzero[-1] - nonzero[0] > 3:
            total = sum(abs_level[y][x] for x, y in positions)
            x, y = positions[nonzero[0]]
            sign[y][x] = total & 1
    return abs_level, sign


def limit_for(dq_applied):
    return (1 << 14) - 1 if dq_applied else (1 << 15) - 1


def clamp_levels(abs_level, limit):
    for row in abs_level:
        for x, a in enumerate(row):
            row[x] = min(a, limit)
    return abs_level


def unit_targets(rng, fields, level_fn, ts=None):
    """Targets for every coded block of a unit; level_fn(rng, comp, log2w, log2h) gives (abs, sign)."""
    from .block import block_params, unit_layout

    ts = ts or {}
    targets = {}
    for block in unit_layout(fields):
        if not block.coded:
            continue
        params = block_params(block, fields)
        params.ts = bool(block.ts_present and ts.get(block.comp, rng.randrange(2)))
        log2w, log2h = params.coded_size
        abs_level, sign = level_fn(rng, block.comp, log2w, log2h)
        clamp_levels(abs_level, limit_for(params.dq_applied))
        if params.sign_hiding and not params.dep_quant and not params.ts_coding:
            hide_signs(abs_level, sign)
        targets[block.comp] = (abs_level, sign, params.ts)
    return targets

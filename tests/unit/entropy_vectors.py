#!/usr/bin/env python3
"""Expected dequantization beats of the entropy decoder for one case, from the reference model.

Writes dq.hex: one line per beat in the order the entropy decoder sends them, 80 hex digits:
levels in bits 255:0 (sample k in 16k+15:16k), then unit_end 256, comp 258:257, xs 262:259,
ys 266:263, log2w 269:267, log2h 272:270, qp 279:273, ts 280, dep_quant 281, unit record 305:282.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.block import unpack_unit  # noqa: E402
from model.dequant import scaling_qp  # noqa: E402
from model.gen_cases import build_case  # noqa: E402
from model.residual import diag_scan  # noqa: E402

import entropy_cases  # noqa: E402

entropy_cases.register()


def subblocks(block):
    levels = block.result.level
    height = len(levels)
    width = len(levels[0])
    grid = diag_scan(width >> 2, height >> 2)
    positions = diag_scan(4, 4)

    def nonzero(xs, ys):
        return any(levels[4 * ys + yp][4 * xs + xp] for xp, yp in positions)

    if block.params.ts_coding:
        order = []
        earlier = False
        for i, (xs, ys) in enumerate(grid):
            coded = nonzero(xs, ys) or (i == len(grid) - 1 and not earlier)
            if coded and i < len(grid) - 1:
                earlier = True
            if coded:
                order.append((xs, ys))
        return order
    last = max(i for i, (xs, ys) in enumerate(grid) if nonzero(xs, ys))
    return [(xs, ys) for i, (xs, ys) in reversed(list(enumerate(grid[:last + 1])))
            if i == last or i == 0 or nonzero(xs, ys)]


def beat(levels=None, unit_end=0, comp=0, xs=0, ys=0, log2w=0, log2h=0, qp=0, ts=0, dep=0, record=0):
    value = 0
    for k in range(16):
        value |= ((levels[k] if levels else 0) & 0xFFFF) << (16 * k)
    value |= unit_end << 256
    value |= comp << 257
    value |= xs << 259
    value |= ys << 263
    value |= log2w << 267
    value |= log2h << 270
    value |= qp << 273
    value |= ts << 280
    value |= dep << 281
    value |= record << 282
    return "%080x" % value


def case_beats(name):
    _, run, _ = build_case(name)
    lines = []
    sequence = 0
    for unit in run.units:
        out = unit.output
        # A malformed unit sends nothing; a unit with a decode error sends its beats and the error bit.
        if out.error and out.error != "decode":
            continue
        fields = unpack_unit(unit.word)
        ts_flags = 0
        for block in out.blocks:
            if not block.coded:
                continue
            if block.ts:
                ts_flags |= 1 << block.comp
            qp = scaling_qp(block.qp, block.ts, fields["qp_ts_min"])
            for xs, ys in subblocks(block):
                levels = [block.result.level[4 * ys + k // 4][4 * xs + k % 4] for k in range(16)]
                lines.append(beat(levels, 0, block.comp, xs, ys, block.log2w, block.log2h, qp, int(block.ts),
                                  int(block.params.dq_applied)))
        record = (fields["log2_width"] | (fields["log2_height"] << 3) | (fields["luma"] << 6)
                  | (fields["chroma"] << 7) | (ts_flags << 8) | (fields["joint"] << 11) | (fields["jcc_mode"] << 12)
                  | (fields["jcc_sign"] << 14) | (fields["part"] << 15) | (fields["group_end"] << 17)
                  | (int(out.error == "decode") << 18) | ((sequence & 7) << 19))
        lines.append(beat(unit_end=1, record=record))
        sequence += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case")
    parser.add_argument("output")
    arguments = parser.parse_args()
    lines = case_beats(arguments.case)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d beats" % (arguments.case, len(lines)))


if __name__ == "__main__":
    main()

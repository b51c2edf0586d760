from collections import Counter

from .context_tables import CONTEXTS

# CONTEXT SLOTS
# A slot is {regfile, word[5:0], half}, as in the context map of the entropy decoder.

SLOT_BASE = {
    "sig_coeff_flag": 0,
    "last_sig_coeff_x_prefix": 64,
    "transform_skip_flag": 124,
    "par_level_flag": 160,
    "sb_coded_flag": 193,
    "last_sig_coeff_y_prefix": 200,
    "coeff_sign_flag": 223,
}


def slot_of(name, ctx_inc):
    if name != "abs_level_gtx_flag":
        return SLOT_BASE[name] + ctx_inc
    if ctx_inc < 32:
        return 128 + ctx_inc
    if ctx_inc < 64:
        return 88 + ctx_inc - 32
    if ctx_inc < 67:
        return 121 + ctx_inc - 64
    if ctx_inc == 68:
        return 120
    return 226 + ctx_inc - 69


SLOT = [slot_of(name, ctx_inc) for name, ctx_inc in CONTEXTS]


def regfile_word(index):
    slot = SLOT[index]
    return slot >> 7, (slot >> 1) & 63


# BUBBLE CASES
# The kinds are the rows of the bubble table. Kind 1 is a greater-than-3 flag ahead of two significance
# contexts, kind 2 a significance flag at scan position 1 with the DC inferable, and kind 3 a
# transform-skip significance flag at scan position 14 with position 15 inferable.

KINDS = (1, 2, 3)


class BubbleCount:
    """Read-ahead pairs met at the steps of the bubble table, and the bubbles they cost."""

    def __init__(self):
        self.steps = Counter()         # both candidates context-coded
        self.lps = Counter()           # ... and the bin was the LPS
        self.split = Counter()         # ... candidates in different words of one regfile
        self.bubbles = Counter()       # split and LPS

    def pair(self, kind, zero_index, one_index, value, mps):
        zero = regfile_word(zero_index)
        one = regfile_word(one_index)
        split = zero[0] == one[0] and zero[1] != one[1]
        lps = value != mps
        self.steps[kind] += 1
        self.lps[kind] += lps
        self.split[kind] += split
        self.bubbles[kind] += split and lps

    def add(self, other):
        for name in ("steps", "lps", "split", "bubbles"):
            getattr(self, name).update(getattr(other, name))

    def total(self):
        return sum(self.bubbles.values())

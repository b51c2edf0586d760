from model import context_tables as tables


def test_flat_index_fits_the_table():
    assert tables.NUM_CONTEXTS == 225
    assert tables.NUM_CONTEXTS <= 256
    assert len(set(tables.CONTEXTS)) == tables.NUM_CONTEXTS
    for init_type in range(3):
        assert len(tables.INIT_VALUE[init_type]) == tables.NUM_CONTEXTS
        assert all(0 <= value <= 63 for value in tables.INIT_VALUE[init_type])
    assert all(0 <= shift <= 15 for shift in tables.SHIFT_IDX)


def test_group_sizes():
    counts = {}
    for name, _ in tables.CONTEXTS:
        counts[name] = counts.get(name, 0) + 1
    assert counts == {
        "transform_skip_flag": 2, "last_sig_coeff_x_prefix": 23, "last_sig_coeff_y_prefix": 23,
        "sb_coded_flag": 7, "sig_coeff_flag": 63, "par_level_flag": 33, "abs_level_gtx_flag": 71,
        "coeff_sign_flag": 3,
    }


def test_init_state_hand_values():
    # initValue 25, shiftIdx 1, SliceQpY 32: slope 3, offset 1, preCtxState ((-1 * 16) >> 1) + 19 = 11
    assert tables.init_state(25, 1, 32) == (88, 1408, 2, 6)
    # initValue 63: slope 7, offset 7, m = 3, n = 127; QP 0 gives (3 * -16) >> 1 + 127 = 103
    assert tables.init_state(63, 13, 0) == (103 << 3, 103 << 7, 5, 9)
    # clipping to 1 and the QP clip to 63
    assert tables.init_state(0, 0, 63)[0] == 1 << 3
    assert tables.init_state(0, 0, 80) == tables.init_state(0, 0, 63)
    # initValue 44 at QP 40: m = 1, n = 73, 12 + 73 = 85; shiftIdx 9 gives windows 4 and 8
    assert tables.init_state(44, 9, 40) == (680, 10880, 4, 8)


def test_spot_values_of_the_tables():
    index = tables.ctx_index
    assert tables.INIT_VALUE[0][index("transform_skip_flag", 0)] == 25
    assert tables.INIT_VALUE[2][index("sig_coeff_flag", 0)] == 17
    assert tables.SHIFT_IDX[index("sig_coeff_flag", 0)] == 12
    assert tables.INIT_VALUE[0][index("last_sig_coeff_x_prefix", 20)] == 12
    assert tables.INIT_VALUE[1][index("par_level_flag", 32)] == 3


# Rows of ITU-T H.266 clause 9.3.2.2, in ctxInc order. abs_level_gtx_flag leaves out ctxInc 67 (BDPCM).
H266_ROWS = {
    ("transform_skip_flag", "init", 2): [25, 17],
    ("sig_coeff_flag", "init", 1): [
        17, 41, 42, 29, 25, 49, 43, 37, 33, 58, 51, 30, 19, 38, 38, 46, 34, 54, 54, 39, 6,
        39, 39, 39, 19, 39, 54, 39, 19, 39, 39, 39, 56, 39, 39, 39, 17, 34, 35, 21, 41, 59,
        60, 38, 35, 45, 53, 54, 44, 39, 39, 39, 34, 38, 62, 39, 26, 39, 39, 39, 40, 35, 44],
    ("sig_coeff_flag", "init", 2): [
        17, 41, 49, 36, 1, 49, 50, 37, 48, 51, 58, 45, 26, 45, 53, 46, 49, 54, 61, 39, 35,
        39, 39, 39, 19, 54, 39, 39, 50, 39, 39, 39, 0, 39, 39, 39, 9, 49, 50, 36, 48, 59,
        59, 38, 34, 45, 38, 31, 58, 39, 39, 39, 34, 38, 54, 39, 41, 39, 39, 39, 25, 50, 37],
    ("abs_level_gtx_flag", "init", 0): [
        25, 25, 11, 27, 20, 21, 33, 12, 28, 21, 22, 34, 28, 29, 29, 30, 36, 29, 45, 30, 23, 40, 33, 27,
        28, 21, 37, 36, 37, 45, 38, 46, 25, 1, 40, 25, 33, 11, 17, 25, 25, 18, 4, 17, 33, 26, 19, 13,
        33, 19, 20, 28, 22, 40, 9, 25, 18, 26, 35, 25, 26, 35, 28, 37, 11, 5, 5, 10, 3, 3, 3],
    ("abs_level_gtx_flag", "init", 1): [
        0, 17, 26, 19, 35, 21, 25, 34, 20, 28, 29, 33, 27, 28, 29, 22, 34, 28, 44, 37, 38, 0, 25, 19,
        20, 13, 14, 57, 44, 30, 30, 23, 17, 0, 1, 17, 25, 18, 0, 9, 25, 33, 34, 9, 25, 18, 26, 20,
        25, 18, 19, 27, 29, 17, 9, 25, 10, 18, 4, 17, 33, 19, 20, 29, 18, 11, 4, 2, 10, 3, 3],
    ("abs_level_gtx_flag", "init", 2): [
        0, 0, 33, 34, 35, 21, 25, 34, 35, 28, 29, 40, 42, 43, 29, 30, 49, 36, 37, 45, 38, 0, 40, 34,
        43, 36, 37, 57, 52, 45, 38, 46, 25, 0, 0, 17, 25, 26, 0, 9, 25, 33, 19, 0, 25, 33, 26, 20,
        25, 33, 27, 35, 22, 25, 1, 25, 33, 26, 12, 25, 33, 27, 28, 37, 19, 11, 4, 3, 4, 4, 5],
    ("abs_level_gtx_flag", "shift", None): [
        9, 5, 10, 13, 13, 10, 9, 10, 13, 13, 13, 9, 10, 10, 10, 13, 8, 9, 10, 10, 13, 8, 8, 9,
        12, 12, 10, 5, 9, 9, 9, 13, 1, 5, 9, 9, 9, 6, 5, 9, 10, 10, 9, 9, 9, 9, 9, 9,
        6, 8, 9, 9, 10, 1, 5, 8, 8, 9, 6, 6, 9, 8, 8, 9, 4, 2, 1, 1, 1, 1, 1],
    ("coeff_sign_flag", "init", 1): [5, 10, 53],
    ("coeff_sign_flag", "init", 2): [35, 25, 46],
}


def test_rows_of_the_standard():
    for (name, kind, init_type), expected in H266_ROWS.items():
        incs = [inc for element, inc in tables.CONTEXTS if element == name]
        flat = [tables.ctx_index(name, inc) for inc in incs]
        if kind == "init":
            row = [tables.INIT_VALUE[init_type][k] for k in flat]
        else:
            row = [tables.SHIFT_IDX[k] for k in flat]
        assert row == expected, (name, kind, init_type)


def test_greater_than_one_before_greater_than_three():
    # ctxInc 0 to 31 of abs_level_gtx_flag are the greater-than-1 flag, 32 to 63 the greater-than-3 flag
    index = tables.ctx_index
    assert tables.INIT_VALUE[0][index("abs_level_gtx_flag", 0)] == 25
    assert tables.INIT_VALUE[0][index("abs_level_gtx_flag", 1)] == 25
    assert tables.INIT_VALUE[0][index("abs_level_gtx_flag", 33)] == 1
    assert tables.SHIFT_IDX[index("abs_level_gtx_flag", 0)] == 9
    assert tables.SHIFT_IDX[index("abs_level_gtx_flag", 32)] == 1

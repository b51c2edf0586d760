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
